# last-violation stage on the routed database: hold cells out of failing input paths
#
# Run 16 missed setup by 2.3 ps at sign-off on two intake port registers (u_intake.line_data[383]
# and [344]), whose input paths carry hold cells from before the port-clock stage moved their
# leaves' neighbours and stepped up a clock driver upstream. Against the extracted wires of the
# port-clock stage, each register data pin whose setup slack at the slow corner is under
# trim_setup_target loses hold cells (cells named hold* on the single-load chain that feeds it), or
# has them one size down, while its hold slack at the fast corner, in both modes, stays at or
# above trim_hold_target. A removed cell's loads move to its input net; a smaller cell keeps its
# place. Only the nets on changed pins lose their wires, and the router routes them incrementally (flow/route_again.sh runs the stage again after a
# DRT-1231 stop, first with the failing pins' nets rerouted, then with every wire).
source flow/config.tcl
source flow/load.tcl
source flow/reroute.tcl
source flow/reroute_pins.tcl
read_db $::env(ECO_START)
source flow/vt.tcl
set_dont_use $dont_use
bar_slvt
set ::clock_tree_built 1
read_sdc constraints/wbp_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# the flow's extraction read run 16's two misses 13 ps worse than sign-off did (-15.6 against
# -2.3 ps), so the target keeps paths near zero in the list
set trim_setup_target 20.0
set trim_hold_target [expr {$hold_margin + 10.0}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the hold cells on the single-load chain that feeds a data pin, from the pin back
proc hold_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
    if {[string match hold* [$cell getName]]} {
      lappend chain $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return $chain
}

# a cell's delay: the smaller edge at the slow corner (its setup gain), the larger at the fast
# one (its hold cost)
proc arc_delay {cell} {
  set in [get_pins [$cell getName]/A]
  set out [get_pins [$cell getName]/Y]
  set slow {}
  set fast {}
  foreach edge {rise fall} {
    lappend slow [expr {[get_property $out arrival_max_$edge] - [get_property $in arrival_max_$edge]}]
    lappend fast [expr {[get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge]}]
  }
  return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$fast]]
}

# failing and near-failing register data pins, read out before any other query
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $trim_setup_target] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "trim: [llength $ends] endpoints under $trim_setup_target ps of setup slack"

set plans {}
foreach entry $ends {
  lassign $entry name setup
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {[[$iterm getMTerm] getName] ne "D"} continue
  set chain {}
  foreach cell [hold_chain $iterm] {
    lappend chain [list $cell {*}[arc_delay $cell]]
  }
  if {![llength $chain]} continue
  dict set plans $name [list $setup $chain]
}

# hold slack of the planned pins in both modes
set holds {}
foreach sdc {constraints/wbp_func.sdc constraints/wbp_scan.sdc} {
  read_sdc $sdc
  if {[string match *scan* $sdc]} {
    unset_case_analysis [get_ports scan_en]
  }
  dict for {name plan} $plans {
    set slack [get_property [get_pins $name] slack_min]
    if {![dict exists $holds $name] || $slack < [dict get $holds $name]} {
      dict set holds $name $slack
    }
  }
}
read_sdc constraints/wbp_func.sdc

# each step takes, of the actions that keep the hold target, the one that gains the most setup:
# a hold cell out (its whole delay), or a hold cell one size down in its family. A step down is
# taken to save a fifth of the cell's slow delay and to cost a quarter of its fast delay: the
# kit's Liberty gives HB4 to HB3 (and HB3 to HB2, HB2 to HB1) 21 to 35% less delay at the slow
# corner and 21 to 31% less at the fast corner, at a typical load and slew.
set hold_sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set removals {}
set downsizes {}
dict for {name plan} $plans {
  lassign $plan setup chain
  set hold [dict get $holds $name]
  set cells {}
  foreach entry $chain {
    lassign $entry cell delay_slow delay_fast
    dict set cells [$cell getName] [list $cell [[$cell getMaster] getName] $delay_slow $delay_fast]
  }
  set actions {}
  while {$setup < $trim_setup_target} {
    # the actions that keep the hold target; of those that reach the setup target, the one that
    # costs the least hold, else the one that gains the most setup
    set options {}
    dict for {cell_name state} $cells {
      lassign $state cell master delay_slow delay_fast
      if {$hold - $delay_fast >= $trim_hold_target} {
        lappend options [list remove $cell_name $delay_slow $delay_fast]
      }
      if {[lsearch -exact $hold_sizes $master] > 0 && $hold - 0.25 * $delay_fast >= $trim_hold_target} {
        lappend options [list down $cell_name [expr {0.2 * $delay_slow}] [expr {0.25 * $delay_fast}]]
      }
    }
    set reaching [lsort -real -index 3 [lmap option $options {
      expr {$setup + [lindex $option 2] >= $trim_setup_target ? $option : [continue]}
    }]]
    if {[llength $reaching]} {
      set best [lindex $reaching 0]
    } elseif {[llength $options]} {
      set best [lindex [lsort -real -decreasing -index 2 $options] 0]
    } else {
      break
    }
    lassign $best action cell_name gain cost
    lassign [dict get $cells $cell_name] cell master delay_slow delay_fast
    set setup [expr {$setup + $gain}]
    set hold [expr {$hold - $cost}]
    if {$action eq "remove"} {
      dict unset cells $cell_name
    } else {
      set master [lindex $hold_sizes [expr {[lsearch -exact $hold_sizes $master] - 1}]]
      dict set cells $cell_name [list $cell $master [expr {$delay_slow - $gain}] [expr {$delay_fast - $cost}]]
    }
    lappend actions "$action $cell_name"
  }
  dict for {cell_name state} $cells {
    lassign $state cell master
    if {$master ne [[$cell getMaster] getName]} {
      dict set downsizes $cell_name $master
    }
  }
  foreach entry $chain {
    set cell [lindex $entry 0]
    if {![dict exists $cells [$cell getName]]} {
      lappend removals $cell
    }
  }
  puts [format "trim: %s setup %.1f ps, hold %.1f ps: %s; predicted setup %.1f ps, hold %.1f ps" \
    $name [lindex $plan 0] [dict get $holds $name] [expr {[llength $actions] ? [join $actions ", "] : "no step"}] $setup $hold]
}

global_route -start_incremental
set touched {}
foreach cell $removals {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  dict set touched [$input getName] $input
}
set hold_cells_allowed [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells_allowed
dict for {cell_name master} $downsizes {
  set cell [$block findInst $cell_name]
  replace_cell [get_cells $cell_name] $master
  foreach pin {A Y} {
    set net [[$cell findITerm $pin] getNet]
    dict set touched [$net getName] $net
  }
}
set_dont_use $hold_cells_allowed
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trim: [llength $removals] hold cells removed, [dict size $downsizes] one size down, [dict size $touched] nets routed again"
global_route -end_incremental
remove_wires_of_pins
remove_wires_for_reroute

set_thread_count [expr {2 * $threads}]
detailed_route -output_drc $::env(ECO_RESULT)_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set_thread_count $threads
check_antennas -report_file $::env(ECO_RESULT)_antenna.rpt
write_db $::env(ECO_RESULT).odb
