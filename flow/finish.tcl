source flow/config.tcl
source flow/load.tcl
set out_dir $::env(OUT_DIR)

# the routed database of the last stage before it, or FINISH_START (an ECO's rebuilt database)
if {[info exists ::env(FINISH_START)]} {
  read_db $::env(FINISH_START)
} else {
  read_db $out_dir/8_5_trim.odb
}
source flow/vt.tcl

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# the database and DEF are written before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# parasitics
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/wbp_func.sdc
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
