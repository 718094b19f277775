source flow/config.tcl
source flow/load.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/8_2_global_route_repaired.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
# detailed routing runs on its own, so it takes twice the threads
set_thread_count [expr {2 * $threads}]
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set_thread_count $threads
check_antennas -report_file $out_dir/antenna.rpt
write_db $out_dir/8_route.odb
