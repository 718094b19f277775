source flow/config.tcl
source flow/load.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/3_pdn.odb
set_dont_use $dont_use
read_sdc constraints/wbp_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

write_db $out_dir/4_global_place.odb
