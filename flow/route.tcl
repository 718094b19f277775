source flow/config.tcl
source flow/load.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/7_cts.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/wbp_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $out_dir/congestion.rpt -verbose
write_db $out_dir/8_1_global_route.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair against global-route parasitics, at both corners
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
write_db $out_dir/8_2_global_route_repaired.odb

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 5
  report_checks -path_delay min -scenes $corner -format end -group_path_count 5
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# antennas
# the ASAP7 technology LEF states no antenna rules, so the check is expected to find nothing and
# there is no diode to repair with.
check_antennas -report_file $out_dir/antenna_global_route.rpt

# detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out_dir/antenna.rpt
write_db $out_dir/8_route.odb
