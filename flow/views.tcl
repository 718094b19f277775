# hand-off views of the routed block: the abstract LEF, and a Liberty timing model of one corner.
# Each corner is written in a session of its own: with both corners loaded, the fast model would
# take the slow corner's clock-to-output delays, which hides hold misses at the chip's top level.
source flow/config.tcl
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)

set_thread_count $threads
define_corners $corner
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
foreach lib [concat $libs $macro_libs] {
  read_liberty -corner $corner $lib
}
read_db $out_dir/final.odb
set slvt_corners [list $corner]
source flow/vt.tcl

# the model is written without the SDC's driving cells, which would otherwise be counted into
# every arc from an input; the integrator's own drivers take their place
set sdc [open constraints/wbp_func.sdc]
set text [read $sdc]
close $sdc
set filtered [open $out_dir/views_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $filtered $line
  }
}
close $filtered
read_spef -corner $corner $out_dir/final.spef
set ::clock_tree_built 1
read_sdc $out_dir/views_$corner.sdc

write_timing_model -scene $corner -library_name wbp_$corner -cell_name wbp $out_dir/wbp_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/wbp.lef
  write_sdc -no_timestamp $out_dir/wbp.sdc
}
