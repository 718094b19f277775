source flow/config.tcl
source flow/load.tcl

# extraction runs in a session of its own, since it drops the router's patches from the wires it
# reads, and a router started after it in the same session finds thousands of broken nets
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
