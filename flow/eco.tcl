source flow/config.tcl
source flow/load.tcl
source flow/hold.tcl
source flow/reroute.tcl
read_db $::env(ECO_START)
source flow/vt.tcl
set_dont_use $dont_use
bar_slvt
set ::clock_tree_built 1
read_sdc constraints/wbp_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of their own
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# every cell as routed, to find the new, resized and moved ones after repair
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set routed_nets {}
foreach net [$block getNets] {
  dict set routed_nets [$net getName] [net_pins $net]
}

# repair against the extracted parasitics, at both corners
# the clock tree is left as built. repair_design may move a driver of a long net, which the router
# then reroutes with the rest of the touched nets.
global_route -start_incremental

# scan enable
# the functional constraints hold scan_en constant, so repair_design passes over its nets, and
# in run 10 the routed leaves of its tree reached up to 355 ps of slew at the flip-flops' SE pins
# against 320. Each buffer of the tree whose loads see more than 300 ps steps up a size in
# place, which keeps its nets' routes.
set enable_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set enable_slew 300
unset_case_analysis [get_ports scan_en]
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  set frontier [list [[$block findBTerm scan_en] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend next $output
        set worst 0
        foreach load [$output getITerms] {
          if {![$load isInputSignal]} continue
          set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set index [lsearch -exact $enable_sizes [[$inst getMaster] getName]]
        if {$worst > $enable_slew && $index >= 0 && $index < [llength $enable_sizes] - 1} {
          replace_cell [get_cells [$inst getName]] [lindex $enable_sizes [expr {$index + 1}]]
          incr resized
        }
      }
    }
    set frontier $next
  }
  puts "eco: scan enable round $round, $resized buffers stepped up"
  if {$resized == 0} break
}
read_sdc constraints/wbp_func.sdc

# clock drivers against the extracted wires
# a tree driver whose loads see more than 50 ps once extracted steps up a size in place (limit 60
# ps in the project's clock-slew check); its nets are routed again with the other touched nets.
set block [ord::get_db_block]
source flow/clock_balance.tcl
size_clock_drivers 50 1 none

# the router and the sign-off extraction read up to a picosecond apart (run 11: +0.35 ps by the
# flow's extraction, -0.3 ps at sign-off), so setup repair aims 5 ps past zero
repair_design -slew_margin 5 -cap_margin 5
allow_slvt
repair_timing -setup -setup_margin 5
bar_slvt
repair_hold_both_modes $hold_margin

# only new and resized cells are legalised, the rest are locked in place
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $routed $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed $inst
    continue
  }
  if {$status in {PLACED LOCKED}} {
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {200 40}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins were added, removed, resized or moved lose their wires and are routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
# the scan-enable nets of the flops are routed again with the touched nets. The incremental route
# of run 14 stopped three times with DRT-1231 (a pin without an access point) on a flop's
# scan-enable pin whose net the stage had neither touched nor changed.
set enable_nets 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr enable_nets
  }
}
puts "eco: $enable_nets scan-enable nets routed again"
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets touched, $rewired wires removed"
global_route -end_incremental

remove_wires_for_reroute

# detailed route
set_thread_count [expr {2 * $threads}]
detailed_route -output_drc $::env(ECO_RESULT)_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set_thread_count $threads
check_antennas -report_file $::env(ECO_RESULT)_antenna.rpt
write_db $::env(ECO_RESULT).odb
