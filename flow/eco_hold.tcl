# hold margin of a routed database: the base after the last-violation stage, or a patched revision
#
# A patch moves the hold slack of paths well outside its own: the wires it routes again and their
# neighbours, the clock leaves its flops join, and every port path, since the port budgets count
# from the register nearest the mean clock arrival and new flops move the mean. Run 21e's eco2 read
# in_addr[28] at +4.48 ps against the base's +5.31 ps at the fast corner: its 17 flops moved the
# reference register from u_readback.slot_tag[87] to u_readback.line_data[70], 0.8 ps earlier,
# and the path itself was unchanged. A session with both corners takes one reference register for
# both and does not see such a move, so the routed revision is timed on its extraction one corner
# a session, as sign-off times it (ECO_HOLD_CORNER set). A session with both corners then gives
# each endpoint under the last-violation stage's 5 ps margin the smallest delay cell that covers
# its miss, on a pin of its hold path where setup keeps the same margin (flow/hold_place.tcl),
# sizes the cells of any path under the margin of setup, and routes the changed nets
# incrementally.
source flow/config.tcl
set result $::env(ECO_RESULT)
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
set margin 5.0

if {[info exists ::env(ECO_HOLD_CORNER)]} {
  set corner $::env(ECO_HOLD_CORNER)
  set_thread_count $threads
  define_corners $corner
  set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
  foreach lib [concat $libs $macro_libs] {
    read_liberty -corner $corner $lib
  }
  read_db $::env(ECO_START)
  set slvt_corners [list $corner]
  source flow/vt.tcl
  read_spef -corner $corner $::env(ECO_SPEF)
  set ::clock_tree_built 1

  set stream [open ${result}_hold_$corner.txt w]
  foreach mode {func scan} {
    read_sdc constraints/wbp_$mode.sdc
    if {$mode eq "scan"} {
      unset_case_analysis [get_ports scan_en]
    }
    report_worst_slack -min
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      puts $stream [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $mode]
      incr count
    }
    puts "eco_hold: $count endpoints under $margin ps of hold in $mode mode at the $corner corner"
  }
  close $stream
  exit
}

source flow/load.tcl
source flow/reroute.tcl
source flow/reroute_pins.tcl
source flow/reroute_stubs.tcl
source flow/routed.tcl
source flow/hold_place.tcl
read_db $::env(ECO_START)
source flow/vt.tcl
set_dont_use $dont_use
bar_slvt
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the least slack of each endpoint over both corners and modes
set misses {}
foreach corner {slow fast} {
  set stream [open ${result}_hold_$corner.txt]
  while {[gets $stream line] >= 0} {
    lassign $line pin slack mode
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
  }
  close $stream
}
puts "eco_hold: [dict size $misses] endpoints under $margin ps of hold"

read_routed_timing $::env(ECO_SPEF)
snapshot_routed
global_route -start_incremental

# setup misses under the margin, such as a patch's gate on a base path with little to spare,
# get their cells sized, with SLVT twins allowed as in the last-violation stage, and no buffer;
# resized cells are legalised and routed with the delay cells
allow_slvt
repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
bar_slvt
report_worst_slack -max

# delay of each hold cell over up to 200 cells of the design: the least at the fast corner, which
# it adds to hold, and the most at the slow corner, which it takes from setup
set hold_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set samples {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $hold_masters || ([dict exists $samples $master] && [llength [dict get $samples $master]] >= 200)} continue
  set in [get_pins [$inst getName]/A]
  set out [get_pins [$inst getName]/Y]
  if {[catch {
    set fast [tcl::mathfunc::min {*}[lmap edge {rise fall} {
      expr {[get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge]}}]]
    set slow [tcl::mathfunc::max {*}[lmap edge {rise fall} {
      expr {[get_property $out arrival_max_$edge] - [get_property $in arrival_max_$edge]}}]]
  }]} continue
  dict lappend samples $master [list $fast $slow]
}
set hold_cells {}
foreach master $hold_masters {
  if {![dict exists $samples $master]} continue
  set delays [dict get $samples $master]
  set fast [tcl::mathfunc::min {*}[lmap delay $delays {lindex $delay 0}]]
  set slow [tcl::mathfunc::max {*}[lmap delay $delays {lindex $delay 1}]]
  lappend hold_cells [list $master $fast $slow]
  puts [format "eco_hold: %s at least %.1f ps at the fast corner, at most %.1f ps at the slow one" $master $fast $slow]
}
if {![llength $hold_cells]} {
  error "eco_hold: no hold cell in the design to time"
}

# cells for each endpoint, chosen before any is inserted
set fixes {}
dict for {name slack} $misses {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts [format "eco_hold: %s at %.2f ps is a port, left as it is" $name $slack]
    continue
  }
  set miss [expr {$margin - $slack}]
  set choice {}
  foreach cell $hold_cells {
    lassign $cell master fast slow
    if {$fast >= $miss} {
      set choice [list $master 1 $fast $slow]
      break
    }
  }
  if {![llength $choice]} {
    lassign [lindex $hold_cells end] master fast slow
    set choice [list $master [expr {min(4, int(ceil($miss / $fast)))}] $fast $slow]
  }
  lassign $choice master cells fast slow
  set setup [get_property $pin slack_max]
  if {$setup eq ""} {
    set setup inf
  }
  set at [hold_cell_pin $name $cells $slow $margin]
  if {$at eq ""} {
    puts [format "eco_hold: %s at %.2f ps, setup %.1f ps: no pin of its hold path has room for %d %s" $name $slack $setup $cells $master]
    continue
  }
  if {[dict exists $fixes $at]} {
    lassign [dict get $fixes $at] - placed
    if {$placed >= $cells} continue
  }
  dict set fixes $at [list $master $cells]
  puts [format "eco_hold: %s at %.2f ps, setup %.1f ps: %d %s at %s, predicted hold %.1f ps" \
    $name $slack $setup $cells $master $at [expr {$slack + $cells * $fast}]]
}

set hold_libs [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_libs
set added 0
dict for {name fix} $fixes {
  lassign $fix master cells
  for {set k 0} {$k < $cells} {incr k} {
    insert_buffer -buffer_cell [lindex [get_lib_cells $master] 0] -load_pins [get_pins $name] \
      -buffer_name ${prefix}_margin_$added -net_name ${prefix}_margin_net_$added
    incr added
  }
}
set_dont_use $hold_libs
puts "eco_hold: $added delay cells on [dict size $fixes] endpoints"

set changed [legalise_changed]
if {![llength $changed]} {
  puts "eco_hold: no cell added or resized"
  write_db ${result}.odb
  exit
}
lassign [remove_touched_wires $changed] touched removed
puts "eco_hold: [llength $changed] new cells, $touched nets touched, $removed wires removed"
remove_nearby_wires $changed
global_route -end_incremental
remove_wires_of_pins
remove_wires_for_reroute

set_thread_count [expr {2 * $threads}]
detailed_route -output_drc ${result}_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set_thread_count $threads
check_antennas -report_file ${result}_antenna.rpt
write_db ${result}.odb
