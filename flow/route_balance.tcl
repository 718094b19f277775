source flow/config.tcl
source flow/load.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/7_cts.odb
source flow/vt.tcl
set_dont_use $dont_use
bar_slvt
set ::clock_tree_built 1
read_sdc constraints/wbp_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# first global route, for the tree's parasitics, with the adjustments of the global-route stage
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
pin_access
global_route -congestion_iterations 30 -allow_congestion

# leaf balance on global-route parasitics
# the tree was balanced on wires estimated at placement, and once extracted in a full run its
# registers spread over 124 ps at the slow corner. Its leaves are balanced again against the
# wires that this first route gave them, with the same target rule, and the design is then
# routed again from the start in a session of its own. Delay buffers added inside an incremental
# route left its parasitics inconsistent (EST-0104), the resizer's insert_buffer stopped in the
# legaliser, and a second global_route in the same session left nets without routes (EST-0026).
estimate_parasitics -global_routing
set block [ord::get_db_block]
source flow/clock_balance.tcl

# clock drivers on the routed wires
# in run 11 two wire repeaters of the tree (a BUFx6f and a BUFx12 driving 40 to 60 um of wire)
# left 99.7 and 61.0 ps at their loads once extracted, against 60, while the placement estimate
# had them under the tree's 40 ps target. They are sized again here against this route's
# parasitics, before the leaves are balanced on the new delays.
size_clock_drivers 40 3 global_routing
set delay_prefix clock_delay_route
set balance_rounds 1
set means [leaf_arrivals]
set sorted [lsort -real [dict values $means]]
balance_leaves [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]

# scan-enable fanout by location
# in run 11 one net of the scan-enable tree, driven by a BUFx24, reached 51 loads spread over
# 69 by 85 um (42 of them test enables of split clock gates), and six of those pins saw up to
# 333 ps of slew once routed, against 320. Placement estimates had passed it. Each net of the tree
# whose loads other than its buffers number more than the group limit and spread wider than the
# span is split by location like the wide clock gates: every group gets a buffer of its own at its
# centre, fed from the net, and the tree's own buffers stay where they are. The next session routes
# them from the start.
set enable_group_limit 12
set enable_span_um 60
set enable_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set enable_buffers 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $enable_group_limit} continue
    set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
    set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$span <= $enable_span_um} continue
    set groups [split_by_location $loads $enable_group_limit]
    set index 0
    foreach group $groups {
      set name [$net getName]_enable_split_$index
      incr index
      buffer_loads $enable_master $name $net $group SIGNAL
      incr enable_buffers
    }
    puts [format "route_balance: scan-enable net %s, %d loads over %.0f um, split into %d groups" \
      [$net getName] [llength $loads] $span [llength $groups]]
  }
  set frontier $next
}
puts "route_balance: $enable_buffers scan-enable buffers added"
global_connect
detailed_placement
write_db $out_dir/8_0_tree_balanced.odb
