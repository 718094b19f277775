source flow/config.tcl
source flow/load.tcl
source flow/hold.tcl
source flow/hold_recover.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/8_0_tree_balanced.odb
source flow/vt.tcl
set_dont_use $dont_use
bar_slvt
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
allow_slvt
repair_timing -setup -setup_margin 10
bar_slvt

# hold repair in functional and shift mode, then each hold cell cut to the smallest that keeps the
# margin (flow/hold_recover.tcl), and the repair of both modes again for what that took too far
repair_hold_both_modes $hold_margin
recover_hold_cells $hold_margin {estimate_parasitics -global_routing}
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
