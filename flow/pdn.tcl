source flow/config.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_db $out_dir/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid, with the supply pins on the chip's M9 straps
define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.896 -pitch 10.8 -offset 1.2

# chip grid
# each rail's bumps stand on a 50 um grid, VSS 25 um from VDD in both directions. The M9 straps
# run under the bump columns, starting at 25 um from the die's west edge.
set bump_pitch 50.0
set bump_offset 25.0
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set chip_width 1.6
add_pdn_stripe -grid block -layer M8 -width $chip_width -spacing [expr {$bump_pitch / 2 - $chip_width}] \
  -pitch $bump_pitch -offset [expr {$bump_offset - $core_bottom}] -extend_to_boundary
add_pdn_stripe -grid block -layer M9 -width $chip_width -spacing [expr {$bump_pitch / 2 - $chip_width}] \
  -pitch $bump_pitch -offset [expr {$bump_offset - $core_left}] -extend_to_boundary

# vias between layers
# V6 and V8 arrays are spread to the deck's cut spacing, which pdngen's defaults break.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# macros, joined from their M4 rings to the M5 straps above them
define_pdn_grid -name macros -macro -cells $macros -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/3_pdn.odb
