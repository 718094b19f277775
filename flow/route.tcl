source flow/config.tcl
source flow/load.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/7_cts.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/wbp_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30 -congestion_report_file $out_dir/congestion.rpt -verbose

# repair against global-route parasitics, at both corners
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# detailed route
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -droute_end_iter 64 -verbose 1 \
  -output_drc $out_dir/route_drc.rpt

write_db $out_dir/8_route.odb
