# with ECO_REROUTE_PINS set (instance/pin names, apart by white space), the nets on those pins
# lose their wires after the incremental global route and are routed again from their guides.
# flow/route_again.sh names the pins on which an incremental detailed route stopped with
# DRT-1231 (a pin without an access point) and runs the stage again: the pins were on base nets
# that the stage had not touched, and the router stopped on them while their wires were kept.
proc remove_wires_of_pins {} {
  if {![info exists ::env(ECO_REROUTE_PINS)] || [string trim $::env(ECO_REROUTE_PINS)] eq ""} {
    return
  }
  set block [ord::get_db_block]
  set removed 0
  # split by hand: a pin name holds backslashes that a Tcl list would read as escapes
  foreach name [regexp -all -inline {\S+} $::env(ECO_REROUTE_PINS)] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
      error "reroute: no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "reroute: no net on the pin $name"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "reroute: wires of $removed nets removed on the pins $::env(ECO_REROUTE_PINS)"
}
