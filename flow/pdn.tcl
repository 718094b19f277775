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
# each rail's bumps stand on a 50 um grid, VSS 25 um from VDD in both directions, each pad over
# an M9 strap. M8 and M9 carry no signals, so both layers take a strap of each rail every 10 um,
# the finest pitch that keeps a VDD strap under every VDD bump column and row and a VSS strap
# under every VSS one. With one strap a rail every 50 um, the M7 straps carried each cell's
# current up to 25 um to the nearest M8 strap of its rail, and the drop reached 7.4% on VDD.
set bump_offset 25.0
set strap_pitch 10.0
set strap_width 2.0
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set first_strap [expr {fmod($bump_offset, $strap_pitch)}]
add_pdn_stripe -grid block -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$first_strap - $core_bottom}] -extend_to_boundary
add_pdn_stripe -grid block -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$first_strap - $core_left}] -extend_to_boundary

# vias between layers
# V6 and V8 arrays are spread to the deck's cut spacing, which pdngen's defaults break.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# macros
# each SRAM draws about 3 mW at the typical corner through its M4 pins. The die-queue macro is
# 6 um wide, so the block's M5 straps met it once a rail, and its pins read 52 mV of drop. It
# gets M5 and M6 straps of its own every 1.08 um and M7 straps every 2.16 um, since the block's
# M7 straps, 10.8 um apart, may miss it. The larger macros get M5 straps every 2.16 um.
define_pdn_grid -name small_macros -macro -cells fakeram_32x46 -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid small_macros -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid small_macros -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.3
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid small_macros -layers {M7 M8}

define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/3_pdn.odb
