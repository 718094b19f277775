set design wbp
set threads 4

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# cell libraries by corner
set slow_libs {}
set fast_libs {}
foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
  lappend slow_libs $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_${stamp}.lib.gz
  lappend fast_libs $lib_dir/asap7sc7p5t_${group}_LVT_FF_nldm_${stamp}.lib.gz
}
lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib

# the clock-gate wrapper instantiates the RVT ICG, so the RVT sequential view is loaded for that cell alone
lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

set macros {fakeram_256x128 fakeram_256x64 fakeram_32x46}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs $lib_dir/$macro.lib
  lappend macro_lefs $lef_dir/$macro.lef
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

set dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}

# floorplan
set utilization 0.46
set aspect 1.2
# the outline was sized at RTL freeze (commit 9aa38fd) from 46% utilization at 1.2 to 1, and is
# fixed from then on
set core_size {276.048 229.500}
set die_margin 2.16
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set pair_channel 13.0
set pin_channel 10.0
set keepout_size 20.0

# layers
set signal_layers M2-M7
# clock tree: the trunk of flow/clock_trunk.tcl (default), or OpenROAD's builder (make CLOCK_TREE=builder).
# With the trunk the clock layer range serves the trunk alone, and every other net of the clock
# network is typed as a signal, since the global router has no layer range for a single net.
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : "trunk"}]
if {$clock_tree ni {builder trunk}} {
  error "config: CLOCK_TREE is '$clock_tree', not builder or trunk"
}
if {$clock_tree eq "trunk"} {
  set clock_layers M6-M7
  set clock_net_type SIGNAL
} else {
  set clock_layers M4-M7
  set clock_net_type CLOCK
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# placement
set place_density 0.62

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set hold_margin 10

# routing
# the router's last 30 rounds in a trial held one violation without change, so it stops after 40
set droute_iterations 40

# scan
set scan_chain_limit 450
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage {*.stage1*}
set scan_enable_group 32
set scan_enable_leaf BUFx4f_ASAP7_75t_L
set scan_enable_trunk BUFx12f_ASAP7_75t_L

# finishing
# the RVT clock gates sit in their own implant, so the filler needs the RVT fillers too (DPL-0050)
set fill_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
}
