# last-violation stage on the routed database
#
# Run 16 missed setup by 2.3 ps at sign-off on two intake port registers whose input paths carry
# hold cells from before the port-clock stage moved their leaves' neighbours. A register data pin
# under trim_setup_target loses hold cells from the single-load chain that feeds it, or has them
# one size down, while its hold slack at the fast corner, in both modes, stays at trim_hold_target
# or above. Drivers of nets with a load over the slew margin are stepped up, and setup and hold
# repair then take the last misses to closing_margin. The nets on changed pins are routed
# incrementally (flow/route_again.sh runs the stage again after a DRT-1231 stop, first with the
# failing pins' nets rerouted, then with every wire).
source flow/config.tcl
source flow/load.tcl
source flow/hold.tcl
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
read_routed_timing $::env(ECO_SPEF)
snapshot_routed

set trim_setup_target 20.0
set trim_hold_target [expr {$hold_margin + 10.0}]

# the hold cells on the single-load chain that feeds a data pin, from the pin back
proc hold_chain {iterm} {
  return [lmap cell [buffer_chain $iterm] {expr {[string match hold* [$cell getName]] ? $cell : [continue]}}]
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
}
set hold_cells_allowed [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_cells_allowed
dict for {cell_name master} $downsizes {
  replace_cell [get_cells $cell_name] $master
}
set_dont_use $hold_cells_allowed
puts "trim: [llength $removals] hold cells removed, [dict size $downsizes] one size down"

# slew margin
# The port-clock stage's repair_design times a routed net by its own wire estimate, not by the
# extracted wires, and left run 21's net5363 (64 loads, most of its slew in the wire) at 288.6 ps
# at the fast corner, whose input pins carry up to twice the slow corner's capacitance. Each net
# with a load over the margin at either corner therefore has its driver stepped up a size a round,
# and the loads are read again after each round: a resize keeps the net's extracted wires. This
# comes ahead of the closing repairs, so that hold repair sees the faster drivers.
set slew_margin 12.0
set slew_fraction [expr {1.0 - $slew_margin / 100.0}]

# a corner's max slew checks, worst first, as {pin slew limit}
proc slew_rows {corner count} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $corner -max_count $count -no_line_splits
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((MET|VIOLATED)\)$} $line -> pin limit slew]} {
      lappend rows [list $pin $slew $limit]
    }
  }
  if {![llength $rows]} {
    error "trim: no pin read from the max slew report at the $corner corner"
  }
  return $rows
}

# pins over the margin at either corner, each with its worst slew
proc slew_misses {} {
  global slew_fraction
  set misses {}
  foreach corner {slow fast} {
    for {set count 50} {1} {set count [expr {4 * $count}]} {
      set rows [slew_rows $corner $count]
      lassign [lindex $rows end] - slew limit
      if {[llength $rows] < $count || $slew <= $slew_fraction * $limit} break
    }
    foreach row $rows {
      lassign $row pin slew limit
      if {$slew > $slew_fraction * $limit && (![dict exists $misses $pin] || [dict get $misses $pin] < $slew)} {
        dict set misses $pin $slew
      }
    }
  }
  return $misses
}

proc report_worst_slews {when} {
  foreach corner {slow fast} {
    lassign [lindex [slew_rows $corner 1] 0] pin slew limit
    puts [format "trim: worst slew %s, %s corner: %.1f ps at %s (limit %.1f ps)" $when $corner $slew $pin $limit]
  }
}

# drive sizes of each LVT family, smallest first, without the barred cells
set drive_sizes {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell_master [$lib getMasters] {
    set name [$cell_master getName]
    if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_L$} $name -> family drive fast]} continue
    if {[llength [lmap pattern $dont_use {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    dict lappend drive_sizes $family [list [expr {$drive + ($fast eq "" ? 0.0 : 0.5)}] $name]
  }
}
dict for {family sizes} $drive_sizes {
  dict set drive_sizes $family [lmap size [lsort -real -index 0 $sizes] {lindex $size 1}]
}

proc larger_size {master} {
  global drive_sizes
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_L$} $master -> family] || ![dict exists $drive_sizes $family]} {
    return ""
  }
  set sizes [dict get $drive_sizes $family]
  set position [lsearch -exact $sizes $master]
  if {$position < 0 || $position == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$position + 1}]]
}

report_worst_slews "before the slew repair"
set slew_stepped {}
for {set round 0} {$round < 8} {incr round} {
  set misses [slew_misses]
  set drivers {}
  dict for {pin slew} $misses {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set stepped 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [larger_size [get_property $cell ref_name]]
    if {$master eq ""} continue
    replace_cell $cell $master
    dict set slew_stepped $name $master
    incr stepped
  }
  puts "trim: slew round $round, [dict size $misses] pins over the margin on [dict size $drivers] nets, $stepped drivers stepped up"
  if {!$stepped} break
}
dict for {name master} $slew_stepped {
  puts "trim: $name now $master"
}
dict for {pin slew} [slew_misses] {
  puts [format "trim: %s still over the margin at %.1f ps, its driver not stepped further" $pin $slew]
}
report_worst_slews "after the slew repair"

# clock-path slew
# Sign-off holds every clock-tree pin to 60 ps at each corner, as does the project's clock-slew
# script in both modes. The port-clock stage places its repeaters on estimated wires, and after it
# run 24c's base had two pins over the limit: u_intake.line_data[341], a port register with no leaf
# within the stage's reach, clocked over 49 um from a BUFx24 (69.6 ps), and wire9050, a tree
# buffer that the stage had moved halfway along its wire and whose routed input still saw 69.4 ps.
# Here, against the extracted wires, each clock net with a load over clock_slew_target at either
# corner gets one repeater for its loads over the target that lie beyond clock_wire_reach of the
# driver, registers among them, at the place that repeater_place finds; where the loads over the
# target all lie near the driver, the driver is stepped up a size. The loads are read again after
# each round, and the closing setup and hold repairs below time the repeaters' delay.
# A clock gate steps up through the RVT sizes that the tree's own sizing uses (the LVT families
# above hold no clock gate). A driver at its largest size whose loads over the target lie near it
# gets a copy of itself on the same inputs, placed at the centre of the half of its loads that lies
# away from it, and that half moves to the copy: a clock gate at ICGx5 whose leaf buffers lie
# within 25 um of it can read over the target on its load alone.
set clock_slew_target 50.0
set clock_wire_reach 25.0
set clock_repeater BUFx12f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set clock_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

proc clock_driver_larger {master} {
  global clock_gate_sizes
  set position [lsearch -exact $clock_gate_sizes $master]
  if {$position >= 0} {
    return [expr {$position < [llength $clock_gate_sizes] - 1 ? [lindex $clock_gate_sizes [expr {$position + 1}]] : ""}]
  }
  return [larger_size $master]
}

# the copy of a clock driver for the half of its loads away from it, halved along the longer side
# of the loads' box; returns the copy's name, or "" where the driver has fewer than two loads
proc split_clock_driver {cell} {
  global clock_net_type
  set block [ord::get_db_block]
  set driver [sta::sta_to_db_inst $cell]
  set cell_name [$driver getName]
  set output NULL
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] < 2} {
    return ""
  }
  set xs [lmap load $loads {lindex [pin_center $load] 0}]
  set ys [lmap load $loads {lindex [pin_center $load] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap load $loads {list [lindex [pin_center $load] $axis] $load}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  lassign [pin_center $output] x0 y0
  set groups {}
  foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [pin_center $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]
    lappend groups [list [expr {abs($cx - $x0) + abs($cy - $y0)}] $cx $cy $group]
  }
  lassign [lindex [lsort -real -decreasing -index 0 $groups] 0] - cx cy group
  set name ${cell_name}_slew_copy
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setLocation $cx $cy
  $copy setPlacementStatus PLACED
  foreach iterm $inputs {
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $clock_net_type
  [$copy findITerm [[$output getMTerm] getName]] connect $net
  foreach load $group {
    $load disconnect
    $load connect $net
  }
  puts [format "trim: %s copied as %s for %d of its %d loads, at (%.1f, %.1f)" $cell_name $name \
    [llength $group] [llength $loads] [expr {double($cx) / [$block getDbUnitsPerMicron]}] [expr {double($cy) / [$block getDbUnitsPerMicron]}]]
  return $name
}

set clock_repeated {}
set clock_stepped {}
set clock_copied {}
for {set round 0} {$round < 6} {incr round} {
  set misses [clock_slew_loads $clock_slew_target]
  set acted 0
  foreach entry $misses {
    lassign $entry driver net x0 y0 loads
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign $load name slew distance x y
      puts [format "trim: clock pin %s at %.1f ps, %.1f um from %s" $name $slew $distance $driver]
      if {$distance > $clock_wire_reach} {
        lappend far $name
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set place {}
    if {[llength $far] && ![dict exists $clock_repeated $net]} {
      set place [repeater_place $x0 $y0 [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
      if {![llength $place]} {
        puts "trim: no place for a clock repeater on $net"
      }
    }
    if {[llength $place]} {
      lassign $place x y
      set pins {}
      foreach name $far {
        lappend pins {*}[get_pins -quiet $name]
      }
      set index [dict size $clock_repeated]
      insert_buffer -buffer_cell $clock_repeater -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_slew_repeater_$index -net_name clock_slew_net_$index
      dict set clock_repeated $net [llength $pins]
      puts [format "trim: clock repeater %d on %s for %d loads at (%.1f, %.1f)" $index $net [llength $pins] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr acted
      continue
    }
    set cell [get_cells -of_objects [get_pins $driver]]
    set master [clock_driver_larger [get_property $cell ref_name]]
    if {$master eq ""} {
      set cell_name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $clock_copied $cell_name]} {
        puts "trim: $driver drives clock pins over $clock_slew_target ps, has no larger size and has a copy"
        continue
      }
      set copy [split_clock_driver $cell]
      if {$copy eq ""} {
        puts "trim: $driver drives clock pins over $clock_slew_target ps, has no larger size and one load"
        continue
      }
      dict set clock_copied $cell_name $copy
      dict set clock_copied $copy $cell_name
      incr acted
      continue
    }
    replace_cell $cell $master
    dict set clock_stepped [get_full_name $cell] $master
    incr acted
  }
  puts "trim: clock slew round $round, [llength $misses] clock nets with loads over $clock_slew_target ps, $acted repeaters or steps"
  if {!$acted} break
}
dict for {name master} $clock_stepped {
  puts "trim: clock driver $name now $master"
}
set left [clock_slew_loads $clock_slew_target]
foreach entry $left {
  foreach load [lindex $entry 4] {
    puts [format "trim: clock pin %s still over the target at %.1f ps" [lindex $load 0] [lindex $load 1]]
  }
}
puts "trim: clock slew: [dict size $clock_repeated] repeaters, [dict size $clock_stepped] drivers stepped up, [expr {[dict size $clock_copied] / 2}] drivers copied, [llength $left] nets still over the target"

# last setup and hold misses
# The two-corner reading of this session differs from sign-off's, one corner at a time, by up to
# 2.4 ps on port paths (its port budgets count from one register for both corners), so setup and
# hold repair aim 5 ps past zero. Setup repair sizes cells and may take SLVT twins, and inserts no
# buffer.
set closing_margin 5.0
allow_slvt
repair_timing -setup -setup_margin $closing_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
bar_slvt
repair_hold_both_modes $closing_margin

set changed [legalise_changed]
lassign [remove_touched_wires $changed] touched removed
puts "trim: [llength $changed] new or resized cells, $touched nets touched, $removed wires removed"
remove_nearby_wires $changed
global_route -end_incremental
remove_wires_of_pins
remove_wires_for_reroute

set_thread_count [expr {2 * $threads}]
detailed_route -output_drc $::env(ECO_RESULT)_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set_thread_count $threads
check_antennas -report_file $::env(ECO_RESULT)_antenna.rpt
write_db $::env(ECO_RESULT).odb
