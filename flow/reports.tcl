# timing reports of the final layout for one mode and one corner, each in a session of its own
# with only that corner's libraries, as the sign-off command times them
source flow/config.tcl
set out_dir $::env(OUT_DIR)
set mode $::env(MODE)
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
read_spef -corner $corner $out_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/wbp_$mode.sdc

set report $out_dir/reports/timing_${mode}_$corner.rpt
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "mode $mode, corner $corner, final.odb with final.spef"
close $channel
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report

# worst paths into the registers of each clock
foreach clock {clk pclk} {
  foreach side {max min} {
    set channel [open $report a]
    puts $channel "\n$clock, [expr {$side eq "max" ? "setup" : "hold"}]"
    close $channel
    report_checks -path_delay $side -to [get_clocks $clock] -group_path_count 5 -format end >> $report
  }
}
set channel [open $report a]
puts $channel "\npaths of every group"
close $channel
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
