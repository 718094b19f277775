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

# SRAM clock pins leave the net before the tree is built, so the builder does not put the
# macros on a tree of their own, clocked well ahead of the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [$pin getNet]
  $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
repair_clock_nets

# SRAM clock buffers
# each macro clock pin (25 fF) gets its own buffer beside it, fed from the nearest buffer of the
# tree that its clock net grew into. On a shared leaf the pin breaks the 60 ps clock slew.
proc tree_outputs {net} {
  set outputs [list $net]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend outputs $output
        lappend next $output
      }
    }
    set frontier $next
  }
  return $outputs
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
dict for {name net} $macro_clocks {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set x [expr {$x + $side * 2000}]
  set nearest ""
  set best 1e18
  foreach output [tree_outputs $net] {
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $output
      }
    }
  }
  if {$nearest eq ""} {
    set nearest $net
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_[string map {. _ [ _ ] _ \\ {}} $name]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $nearest
  set leaf [odb::dbNet_create $block [$buffer getName]_net]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
}
detailed_placement

# constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/wbp_func.sdc
estimate_parasitics -placement

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
write_db $out_dir/7_cts.odb

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
