source flow/config.tcl
source flow/load.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/6_place.odb
set_dont_use $dont_use
read_sdc constraints/wbp_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the platform prices clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5
set macro_feed_span 60

# SRAM clock pins leave their net while the tree is built. Left on it, the builder gives the
# macros a tree of their own and clocks them well ahead of the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $inst [$pin getNet]
  $pin disconnect
}

# register tree
# leaves are BUFx12, whose input is half that of BUFx12f, so the trunk ends that drive twenty of
# them stay near the slew limit. Dummy loads would add up to 11 fF to a trunk net.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_buffer BUFx12_ASAP7_75t_L \
  -dont_use_dummy_load -repair_clock_nets
detailed_placement

# leaf buffers of the register tree
# a leaf drives scan flop clock pins. Dummy loads have no output net. The leaves are listed before
# any macro buffer joins the tree.
proc leaf_buffers {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        foreach sink [$output getITerms] {
          if {[string match SDF* [[[$sink getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
          }
        }
        lappend next $output
      }
    }
    set frontier $next
  }
  return $leaves
}

# SRAM clock buffers
# each macro clock pin (25 fF) gets a buffer of its own beside the pin. On a shared leaf the pin
# would break the 60 ps clock slew. A feed buffer beside the nearest leaf takes the clock one level
# above that leaf, which leaves room for the repeaters on the way to the macro. It stands beside the
# driver of that level, so the long feed stays off the shared net.
set dbu [$block getDbUnitsPerMicron]
set macro_offset [expr {3 * $dbu}]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaves {}
foreach {macro net} $macro_clocks {
  if {![dict exists $leaves $net]} {
    dict set leaves $net [leaf_buffers $net]
  }
}
foreach {macro net} $macro_clocks {
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set x [expr {$x + $side * $macro_offset}]

  set nearest ""
  set best 1e18
  foreach leaf [dict get $leaves $net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }

  set source [[$nearest findITerm A] getNet]
  set feed_location [$nearest getLocation]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set source [[[$iterm getInst] findITerm A] getNet]
      set feed_location [[$iterm getInst] getLocation]
    }
  }

  set name [regsub {u_macro$} [$macro getName] {}]
  set feed [odb::dbInst_create $block $feed_master ${name}u_clock_feed]
  $feed setLocation {*}$feed_location
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect $source
  set feed_net [odb::dbNet_create $block ${name}macro_clk_feed]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net

  set buffer [odb::dbInst_create $block $buffer_master ${name}u_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed_net
  set leaf_net [odb::dbNet_create $block ${name}macro_clk]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  puts [format "cts: %s fed beside %s, %.1f um away" [$macro getName] [$nearest getName] [expr {double($best) / $dbu}]]
}

# feeds longer than the buffer spacing get repeaters
estimate_parasitics -placement
repair_clock_nets -max_wire_length $macro_feed_span
detailed_placement

# constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/wbp_func.sdc
estimate_parasitics -placement

# clock drivers
# a buffer or clock gate whose output or loads see more than the tree's target slew steps up one
# size, for a few rounds. The builder judges each segment alone and misses the fanout at the ends
# of its trunks. The target leaves 10 ps of the limit for the routed wires.
set tree_slew 50
set sizes {
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
for {set round 0} {$round < 4} {incr round} {
  set resized 0
  foreach output [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    if {![llength [get_property $output clocks]]} continue
    set cell [get_cells -of_objects $output]
    set master [get_property $cell ref_name]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || [string range $master 0 2] ne [string range [lindex $sizes [expr {$index + 1}]] 0 2]} continue
    set worst [get_property $output slew_max]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > $tree_slew} {
      replace_cell $cell [lindex $sizes [expr {$index + 1}]]
      incr resized
    }
  }
  puts "cts: round $round resized $resized clock drivers"
  if {$resized == 0} break
  estimate_parasitics -placement
}
detailed_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
write_db $out_dir/7_cts.odb

# timing after repair
estimate_parasitics -placement
report_clock_skew
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
