# repair stage on the routed database, one round: repair against the extracted wires of the
# round before, legalisation of the new and resized cells alone, and an incremental route of the
# touched nets (flow/route_again.sh runs the round again after a DRT-1231 stop)
source flow/config.tcl
source flow/load.tcl
source flow/hold.tcl
source flow/reroute.tcl
source flow/reroute_pins.tcl
source flow/reroute_stubs.tcl
source flow/routed.tcl
read_db $::env(ECO_START)
source flow/vt.tcl
set_dont_use $dont_use
bar_slvt
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# parasitics of the routed wires, extracted in a session of their own, read ahead of the SDC
# (flow/routed.tcl says why)
read_routed_timing $::env(ECO_SPEF)
report_check_types -max_slew -max_capacitance -violators

# every cell and net as routed, to find the new, resized and moved ones after repair
snapshot_routed

# repair against the extracted parasitics, at both corners
# the clock tree is left as built. repair_design may move a driver of a long net, which the router
# then reroutes with the rest of the touched nets.
global_route -start_incremental

# scan enable
# the functional constraints hold scan_en constant, so repair_design passes over its nets, and
# in run 10 the routed leaves of its tree reached up to 355 ps of slew at the flip-flops' SE pins
# against 320. Each buffer of the tree whose loads see more than 300 ps steps up a size in
# place, which keeps its nets' routes.
set enable_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set enable_slew 300
unset_case_analysis [get_ports scan_en]
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  set frontier [list [[$block findBTerm scan_en] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend next $output
        set worst 0
        foreach load [$output getITerms] {
          if {![$load isInputSignal]} continue
          set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set index [lsearch -exact $enable_sizes [[$inst getMaster] getName]]
        if {$worst > $enable_slew && $index >= 0 && $index < [llength $enable_sizes] - 1} {
          replace_cell [get_cells [$inst getName]] [lindex $enable_sizes [expr {$index + 1}]]
          incr resized
        }
      }
    }
    set frontier $next
  }
  puts "eco: scan enable round $round, $resized buffers stepped up"
  if {$resized == 0} break
}
read_sdc constraints/wbp_func.sdc

# clock drivers against the extracted wires
# a tree driver whose loads see more than 50 ps once extracted steps up a size in place (limit 60
# ps in the project's clock-slew check); its nets are routed again with the other touched nets.
set block [ord::get_db_block]
source flow/clock_balance.tcl
size_clock_drivers 50 1 none

# the router and the sign-off extraction read up to a picosecond apart (run 11: +0.35 ps by the
# flow's extraction, -0.3 ps at sign-off), so setup repair aims 5 ps past zero
repair_design -slew_margin 5 -cap_margin 5
allow_slvt
repair_timing -setup -setup_margin 5
bar_slvt
repair_hold_both_modes $hold_margin

# only new and resized cells are legalised, the rest are locked in place; the nets on their pins,
# the nets whose pins changed, and the nets beside them or cut on a pin at a gcell line are
# routed again. The repair stage of runs 14 and 15 removed every wire instead, since the
# incremental route had stopped with DRT-1231 on scan-enable and scan-input pins of nets that it
# had not touched; those were nets cut on a pin at a gcell line (flow/reroute_stubs.tcl).
set changed [legalise_changed]
lassign [remove_touched_wires $changed] touched rewired
puts "eco: [llength $changed] new or resized cells, $touched nets touched, $rewired wires removed"
remove_nearby_wires $changed
global_route -end_incremental
remove_wires_of_pins
remove_wires_for_reroute

# detailed route
set_thread_count [expr {2 * $threads}]
detailed_route -output_drc $::env(ECO_RESULT)_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set_thread_count $threads
check_antennas -report_file $::env(ECO_RESULT)_antenna.rpt
write_db $::env(ECO_RESULT).odb
