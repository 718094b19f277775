source flow/config.tcl
source flow/load.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/8_route.odb
set ::clock_tree_built 1
read_sdc constraints/wbp_func.sdc

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# the platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
