# port-register clock stage on the repaired, routed database
#
# The tree builder hung a few port registers of the intake's line register on a branch of long
# wires (runs 12 to 15: 7 port registers up to 119 ps after the mean arrival, against 44.4 ps).
# Their input paths carry the hold cells that such a late clock needs, and one missed setup by
# 67.1 ps (run 15). This stage, against the extracted wires of the stage before it:
#  1. repairs slew with a margin of 12%, so that an ECO's reroute of the base nets stays within
#     the 320 ps limit (ECO 1 of run 15e: net5364 from 313.7 to 341.9 ps after a reroute of every
#     net), and steps up clock drivers whose loads see more than 45 ps (limit 60 ps);
#  2. moves each port register whose clock arrives more than port_late ps after the mean arrival
#     of the port registers to a nearby leaf of the same clock gate or of one of its copies (the
#     copies share the enable and test enable through buffers, which is checked), chosen so that
#     the register then lies near the mean and the hold slack of the paths that it launches
#     stays above the margin;
#  3. takes out of each moved register's input path the hold cells that its earlier clock no
#     longer needs, while its predicted hold slack at the fast corner stays above the margin;
#  4. removes the tree buffers that are left without loads, legalises the new and resized cells
#     with every other cell locked, and routes.
# Predictions come from the timing before the edits, with the extracted wires: a register's
# clock shift is the difference of the mean arrivals of its old and new leaves, and a hold cell's
# delay is its arc at each corner.
source flow/config.tcl
source flow/load.tcl
source flow/reroute.tcl
source flow/reroute_pins.tcl
source flow/reroute_stubs.tcl
source flow/routed.tcl
read_db $::env(ECO_START)
source flow/vt.tcl
set_dont_use $dont_use
bar_slvt
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_balance.tcl
read_routed_timing $::env(ECO_SPEF)

# register targets, ps: the sign-off port-register target is 44.4 ps (5% of the period)
set port_late 30.0
set port_new_late 20.0
set port_new_early 30.0
set leaf_reach_um 40.0
set leaf_load_limit 16
set trim_setup_target 10.0
set trim_hold_target [expr {$hold_margin + 10.0}]

snapshot_routed

# the net behind the buffers that drive a net
proc unbuffered {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
# the clock gate above a clock net, as its enable and test-enable nets behind their buffers and
# its own clock domain, or "free" for a net of the ungated tree
proc gate_key {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list [[unbuffered [[$inst findITerm ENA] getNet]] getName] \
        [[unbuffered [[$inst findITerm SE] getNet]] getName]]
    }
    if {![string match BUF* $master]} {
      return "other [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# port registers: registers whose data pins are reached from an input port, or whose output
# reaches an output port, through combinational cells. Clock and scan ports are left out, and a
# register's scan pins and clock pin don't count.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL)} [$master getName]]}]
}
set port_registers {}
set seen {}
set work {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && ![regexp {^(clk|pclk|scan_)} [$bterm getName]]} {
    lappend work [$bterm getNet]
  }
}
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      if {[[$iterm getMTerm] getName] ni {SE SI CLK}} {
        dict set port_registers [$inst getName] $inst
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend work [$output getNet]
      }
    }
  }
}
set seen {}
set work {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && ![regexp {^scan_} [$bterm getName]]} {
    lappend work [$bterm getNet]
  }
}
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[sequential $inst]} {
    dict set port_registers [$inst getName] $inst
    continue
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend work [$input getNet]
    }
  }
}
# registers of clk alone
foreach name [dict keys $port_registers] {
  set inst [dict get $port_registers $name]
  if {[$inst findITerm CLK] eq "NULL" || [$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    dict unset port_registers $name
    continue
  }
  set clocks [get_property [get_pins $name/CLK] clocks]
  if {[lsearch -exact [lmap c $clocks {get_name $c}] clk] < 0} {
    dict unset port_registers $name
  }
}

# leaf nets of clk: each net that drives register clock pins, with its sinks' mean arrivals at
# both corners
set leaves {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  dict lappend leaves [$net getName] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set leaf_info {}
dict for {name arrivals} $leaves {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set slow [expr {[tcl::mathop::+ {*}[lmap a $arrivals {lindex $a 0}]] / [llength $arrivals]}]
  set fast [expr {[tcl::mathop::+ {*}[lmap a $arrivals {lindex $a 1}]] / [llength $arrivals]}]
  dict set leaf_info $name [list $slow $fast [llength $arrivals] [$driver getInst] [gate_key $net]]
}

set sum 0.0
set count 0
foreach {name inst} $port_registers {
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if {$arrival eq ""} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count == 0} {
  error "port_clock: no port register with a clock arrival"
}
set mean [expr {$sum / $count}]
puts [format "port_clock: %d port registers of clk, mean arrival %.1f ps at the slow corner" $count $mean]

# hold endpoints of the paths that the moved registers launch, in both modes: each path's slack
# falls by its launch register's shift at the fast corner, and rises by its capture register's
# if that moves too. An endpoint predicted under the target gets delay cells for its miss, if
# its setup slack allows them.
proc launch_fixes {shifts hold_fast hold_slow} {
  global trim_hold_target trim_setup_target
  set fixes {}
  foreach sdc {constraints/wbp_func.sdc constraints/wbp_scan.sdc} {
    uplevel #0 [list read_sdc $sdc]
    if {[string match *scan* $sdc]} {
      unset_case_analysis [get_ports scan_en]
    }
    # the paths are read out before any other query, which would free them
    set found {}
    dict for {name shift} $shifts {
      foreach path [find_timing_paths -from [get_pins $name/CLK] -path_delay min -group_path_count 50 \
          -endpoint_path_count 1 -slack_max [expr {$trim_hold_target + $shift}]] {
        lappend found [list $name [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
    foreach entry $found {
      lassign $entry name key slack
      set pin [get_pins $key]
      set capture [get_name [get_cells -of_objects $pin]]
      set predicted [expr {$slack - [dict get $shifts $name]}]
      if {[dict exists $shifts $capture]} {
        set predicted [expr {$predicted + [dict get $shifts $capture]}]
      }
      if {$predicted >= $trim_hold_target} continue
      set cells [expr {min(4, int(ceil(($trim_hold_target - $predicted) / $hold_fast)))}]
      set setup [get_property $pin slack_max]
      if {$setup - $cells * $hold_slow < $trim_setup_target} {
        puts [format "port_clock: %s predicted hold %.1f ps, setup %.1f ps leaves no room for %d delay cells" \
          $key $predicted $setup $cells]
        continue
      }
      if {![dict exists $fixes $key] || [dict get $fixes $key] < $cells} {
        dict set fixes $key $cells
        puts [format "port_clock: %s (from %s) predicted hold %.1f ps in %s, %d delay cells" \
          $key $name $predicted [file tail $sdc] $cells]
      }
    }
  }
  uplevel #0 {read_sdc constraints/wbp_func.sdc}
  return $fixes
}

# plans, from the timing before any edit
set moves {}
set shifts {}
set trims {}
set skipped 0
set moved_into {}
# a port register whose clock pin sees more than clock_slew_target at the slow corner moves too,
# to a leaf whose driver is within clock_wire_reach and whose arrival is within port_slew_window
# of its own (run 17: 62.5 ps on u_intake.line_data[341], clocked across two store macros)
set clock_slew_target 50.0
set clock_wire_reach 25.0
set port_slew_window 15.0
set late {}
set slow_pins {}
foreach {name inst} $port_registers {
  set clock_pin [get_pins $name/CLK]
  set slow [get_property $clock_pin arrival_max_rise]
  if {$slow eq ""} continue
  if {$slow - $mean > $port_late} {
    lappend late $name
  } elseif {[get_property $clock_pin slew_max] > $clock_slew_target} {
    lappend late $name
    dict set slow_pins $name 1
  }
}
puts "port_clock: [llength $late] port registers more than $port_late ps after the mean or over $clock_slew_target ps of clock slew"
foreach name $late {
  set inst [dict get $port_registers $name]
  set clock_pin [get_pins $name/CLK]
  set slow [get_property $clock_pin arrival_max_rise]
  set fast [get_property $clock_pin arrival_min_rise]
  set old_net [[$inst findITerm CLK] getNet]
  set key [lindex [dict get $leaf_info [$old_net getName]] 4]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e9
  dict for {leaf info} $leaf_info {
    lassign $info leaf_slow leaf_fast loads driver leaf_key
    if {$leaf eq [$old_net getName] || $leaf_key ne $key || [lindex $key 0] eq "other"} continue
    if {$leaf_slow - $mean > $port_new_late || $mean - $leaf_slow > $port_new_early} continue
    set reach $leaf_reach_um
    if {[dict exists $slow_pins $name]} {
      if {abs($leaf_slow - $slow) > $port_slew_window} continue
      set reach $clock_wire_reach
    }
    set extra [expr {[dict exists $moved_into $leaf] ? [dict get $moved_into $leaf] : 0}]
    if {$loads + $extra + 1 > $leaf_load_limit} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($::dbu)}]
    if {$distance > $reach || $distance >= $best_distance} continue
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} {
    puts [format "port_clock: %s at %.1f ps (+%.1f) has no leaf within reach" $name $slow [expr {$slow - $mean}]]
    incr skipped
    continue
  }
  dict incr moved_into $best
  lassign [dict get $leaf_info $best] leaf_slow leaf_fast
  set shift_slow [expr {$slow - $leaf_slow}]
  set shift_fast [expr {$fast - $leaf_fast}]
  dict set moves $name $best
  dict set shifts $name $shift_fast
  puts [format "port_clock: %s from %s (%.1f ps, +%.1f) to %s (%.1f ps), %.1f um, %.1f ps earlier at the fast corner" \
    $name [$old_net getName] $slow [expr {$slow - $mean}] $best $leaf_slow $best_distance $shift_fast]

  # hold cells of the input path that the earlier clock frees
  set d_pin [get_pins $name/D]
  set setup [expr {[get_property $d_pin slack_max] - $shift_slow}]
  set hold [expr {[get_property $d_pin slack_min] + $shift_fast}]
  set removable {}
  foreach cell [buffer_chain [$inst findITerm D]] {
    if {[string match hold* [$cell getName]]} {
      lappend removable [list $cell {*}[arc_delay $cell]]
    }
  }
  set removable [lsort -real -decreasing -index 1 $removable]
  set taken {}
  foreach entry $removable {
    lassign $entry cell delay_slow delay_fast
    if {$setup >= $trim_setup_target} break
    if {$hold - $delay_fast < $trim_hold_target} continue
    lappend taken $cell
    set setup [expr {$setup + $delay_slow}]
    set hold [expr {$hold - $delay_fast}]
  }
  dict set trims $name $taken
  puts [format "port_clock: %s input path: %d hold cells out of %d, predicted setup %.1f ps, hold %.1f ps at the fast corner" \
    $name [llength $taken] [llength $removable] $setup $hold]
}
puts "port_clock: [dict size $moves] port registers to move, $skipped without a leaf"

# delay of the hold cell at each corner, from the cells of the design
set hold_cell HB4xp67_ASAP7_75t_L
set hold_fast {}
set hold_slow {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $hold_cell && [llength $hold_fast] < 200} {
    if {[catch {arc_delay $inst} delays]} continue
    lassign $delays delay_slow delay_fast
    lappend hold_slow $delay_slow
    lappend hold_fast $delay_fast
  }
}
if {![llength $hold_fast]} {
  error "port_clock: no $hold_cell in the design to time"
}
set hold_fast [expr {[tcl::mathfunc::min {*}$hold_fast]}]
set hold_slow [expr {[tcl::mathfunc::max {*}$hold_slow]}]
puts [format "port_clock: %s at least %.1f ps at the fast corner, at most %.1f ps at the slow one" $hold_cell $hold_fast $hold_slow]
set fixes [launch_fixes $shifts $hold_fast $hold_slow]

global_route -start_incremental

# 1. slew margin and clock drivers
repair_design -slew_margin 12 -cap_margin 5
size_clock_drivers 45 1 none

# repeaters on long clock wires
# A tree cell that sees more than clock_slew_target at the slow corner and lies more than
# clock_wire_reach from its driver is at the end of a wire that a larger driver can't mend (run
# 17: 67.0 ps on a tree repeater 68 um from a BUFx24). Those loads get a repeater of their own
# halfway along, or at the nearest place off the macros. A lone far load that is a buffer moves
# to that place itself, since a new stage there made the registers below it late (run 18: four
# port registers up to 44.6 ps after the mean, against 44.4). Registers are left to the leaf
# moves. The loads are read here, before any cell is inserted, and the repeaters go in after the
# leaf moves and delay cells. A register that found no leaf, and a pin that the routed wires leave
# over the target, are left to the clock-slew step of the last-violation stage, which reads the
# extracted wires (flow/trim_hold.tcl).
set clock_repeater BUFx12f_ASAP7_75t_L
set repeaters {}
foreach entry [clock_slew_loads $clock_slew_target] {
  lassign $entry output net_name x0 y0 loads
  set net [$block findNet $net_name]
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load name slew distance x y
    if {[get_property [get_pins $name] is_register_clock]} continue
    if {$distance > $clock_wire_reach} {
      lappend far $name
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      puts [format "port_clock: %s at %.1f ps, %.1f um from %s" $name $slew $distance $output]
    }
  }
  if {![llength $far]} continue
  set place [repeater_place $x0 $y0 [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  if {![llength $place]} {
    puts "port_clock: no place for a repeater on [$net getName]"
    continue
  }
  lassign $place x y
  set kind insert
  if {[llength $far] == 1} {
    set far_inst [[sta::sta_to_db_pin [get_pins [lindex $far 0]]] getInst]
    if {[string match BUF* [[$far_inst getMaster] getName]]} {
      set kind move
    }
  }
  puts [format "port_clock: repeater for %s at (%.1f, %.1f), %s" [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {$kind eq "move" ? "the far buffer moved there" : "a new buffer"}]]
  dict set repeaters [$net getName] [list $far [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind]
}
puts "port_clock: [dict size $repeaters] clock nets get a repeater"

# 2. moves
set old_drivers {}
dict for {name leaf} $moves {
  set iterm [[$block findInst $name] findITerm CLK]
  set old [net_driver [$iterm getNet]]
  lappend old_drivers [$old getInst]
  $iterm disconnect
  $iterm connect [$block findNet $leaf]
}

# 3. hold cells: each one's load goes to its input net
set removed 0
dict for {name cells} $trims {
  foreach cell $cells {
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
    incr removed
  }
}
puts "port_clock: $removed hold cells removed"

# 4. tree buffers left without loads, up the tree, by name, since a driver can be listed twice
set swept 0
set work [lsort -unique [lmap inst $old_drivers {$inst getName}]]
while {[llength $work]} {
  set inst [$block findInst [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$output getBTerms]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr swept
  set driver [net_driver $input]
  if {$driver ne "NULL"} {
    lappend work [[$driver getInst] getName]
  }
}
puts "port_clock: $swept tree buffers without loads removed"

# 5. delay cells at the hold endpoints of the moved registers' paths
unset_dont_use [get_lib_cells $hold_cell]
set held 0
dict for {pin cells} $fixes {
  for {set i 0} {$i < $cells} {incr i} {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name port_hold_$held -net_name port_hold_net_$held
    incr held
  }
}
set_dont_use [get_lib_cells $hold_cell]
puts "port_clock: $held delay cells on [dict size $fixes] hold endpoints"

# 6. repeaters
set repeated 0
set moved_buffers {}
dict for {net plan} $repeaters {
  lassign $plan loads x y kind
  # each name is looked up on its own, since a list of them keeps the escaped brackets
  set pins {}
  foreach name $loads {
    lappend pins {*}[get_pins -quiet $name]
  }
  if {![llength $pins]} continue
  if {$kind eq "move"} {
    set inst [[sta::sta_to_db_pin [lindex $pins 0]] getInst]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    lappend moved_buffers $inst
  } else {
    insert_buffer -buffer_cell $clock_repeater -load_pins $pins -location [list $x $y] \
      -buffer_name clock_repeater_$repeated -net_name clock_repeater_net_$repeated
  }
  incr repeated
}
puts "port_clock: $repeated clock repeaters, [llength $moved_buffers] of them tree buffers moved"

set changed [legalise_changed $moved_buffers]

# a moved buffer's pins are connected again, so that the incremental global route takes its nets
foreach inst $moved_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
lassign [remove_touched_wires $changed] touched removed
puts "port_clock: [llength $changed] new or resized cells, $touched nets touched, $removed wires removed"
remove_nearby_wires $changed
global_route -end_incremental
remove_wires_of_pins
remove_wires_for_reroute

set_thread_count [expr {2 * $threads}]
detailed_route -output_drc $::env(ECO_RESULT)_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set_thread_count $threads
check_antennas -report_file $::env(ECO_RESULT)_antenna.rpt
write_db $::env(ECO_RESULT).odb
