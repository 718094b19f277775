source flow/config.tcl
source flow/load.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/7_cts.odb
set_dont_use $dont_use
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
set delay_prefix clock_delay_route
set balance_rounds 1
set means [leaf_arrivals]
set sorted [lsort -real [dict values $means]]
balance_leaves [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
detailed_placement
write_db $out_dir/8_0_tree_balanced.odb
