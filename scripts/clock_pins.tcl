source flow/config.tcl
set_thread_count $threads
set corner $::env(CORNER)
set mode $::env(MODE)

# one corner a session, so no figure mixes the corners
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(ODB)
set slvt_corners {}
source flow/vt.tcl
foreach lib [set slvt_${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/wbp_$mode.sdc

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics extracted $::env(SPEF)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated"
}

# latencies are read without the OCV derates, slews are not derated anyway
unset_timing_derate

# clock network
# walked from each clock source through every cell that passes the clock on. A pin is printed once
# as: clock, kind, slew, rise arrival and the clock gate above it.
proc kind_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin is_register_clock]} {
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
      return macro
    }
    return register
  }
  set library_cell [get_lib_cells -of_objects $cell]
  if {[get_property $library_cell is_buffer]} {
    return buffer
  }
  if {[get_property $library_cell is_inverter]} {
    return inverter
  }
  return gate
}

proc report_pin {clock pin kind gate} {
  puts [format "pin %s %s %s %.2f %.2f %s" $clock [get_full_name $pin] $kind \
    [get_property $pin slew_max] [get_property $pin arrival_max_rise] $gate]
}

set seen {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set frontier {}
  foreach source [get_property $clock sources] {
    report_pin $name $source port -
    set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    lappend frontier [list [get_nets [$port_net getName]] -]
  }
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net gate
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[dict exists $seen [get_full_name $pin]] || ![llength [get_property $pin clocks]]} continue
        dict set seen [get_full_name $pin] 1
        set kind [kind_of $pin]
        report_pin $name $pin $kind $gate
        if {$kind in {register macro}} continue
        set cell [get_cells -of_objects $pin]
        set below $gate
        if {$kind eq "gate"} {
          set below [get_full_name $cell]
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {![llength [get_property $output clocks]]} continue
          report_pin $name $output $kind $below
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne ""} {
            lappend next [list $output_net $below]
          }
        }
      }
    }
    set frontier $next
  }
}

report_clock_skew
puts "clock pins done"
