source flow/config.tcl
source flow/load.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/5_scan.odb
set_dont_use $dont_use
read_sdc constraints/wbp_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ports and electrical repair
# the functional constraints hold scan_en by case analysis, and port buffering and electrical
# repair both pass over a constant net. scan_en still has to reach its chain trunks and every
# clock gate's test enable with a legal slew, so it is repaired here as an ordinary input.
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
repair_design
read_sdc constraints/wbp_func.sdc

# setup repair
estimate_parasitics -placement
repair_timing -setup

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the cells added here
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "placement: $floating supply pins are not connected"
}
write_db $out_dir/6_place.odb

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
