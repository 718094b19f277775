source flow/config.tcl
source flow/load.tcl
source flow/hold.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/7_cts.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/wbp_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# at a flat 0.25 the hold buffers in the intake channels left overflow after 30 rounds, so the
# lower layers keep a little more in reserve than the upper ones. Any overflow left is reported
# and left to the detailed router.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
pin_access
global_route -congestion_iterations 30 -allow_congestion

# leaf balance on global-route parasitics
# the tree was balanced on wires estimated at placement, and once extracted in a full run its
# registers spread over 124 ps at the slow corner. Its leaves are balanced again against the
# wires that this first route gave them, with the same target rule, and the design is then
# routed again from the start. Delay buffers added inside an incremental route left its
# parasitics inconsistent (EST-0104), and the resizer's insert_buffer stopped in the legaliser.
estimate_parasitics -global_routing
set block [ord::get_db_block]
source flow/clock_balance.tcl
set delay_prefix clock_delay_route
set balance_rounds 1
set means [leaf_arrivals]
set sorted [lsort -real [dict values $means]]
balance_leaves [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
write_db $out_dir/8_1_global_route.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair against global-route parasitics, at both corners
# scan_en keeps its case analysis here: its nets were repaired at placement and after the clock
# gates were split, and with it released inside the incremental route the router stopped at the
# following setup repair (GRT-0229, an edge usage of 65535 on one gcell)
global_route -start_incremental

# the router has cost 24 ps of setup after this repair, so it aims 10 ps past zero, and slew
# and capacitance 10% inside their limits
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10

# hold repair in functional and shift mode
repair_hold_both_modes $hold_margin

detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
write_db $out_dir/8_2_global_route_repaired.odb

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_clock_skew -scenes $corner
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# antennas
# the ASAP7 technology LEF states no antenna rules, so the check is expected to find nothing and
# there is no diode to repair with.
check_antennas -report_file $out_dir/antenna_global_route.rpt
