# leaf balance
# the builder balances the gated branches against the ungated registers only roughly, and
# branches under one gate spread by up to 80 ps. Each leaf driver, a buffer or clock gate that
# drives register clock pins alone, is held against a target near the latest leaves, and an early
# one gets delay buffers in front of its clock input, about one per stage delay it is early.
# A driver that also feeds other buffers keeps its input as it is, or its branches would move
# twice: its own register pins move to a new net behind delay buffers of their own instead. In run
# 11 such a driver left four intake port registers up to 93 ps before the mean arrival.
#
# A chain of delay is built of BUFx2 cells (BALANCE_CELLS = buffer, the default), or, with
# BALANCE_CELLS = delay, of HB4xp67 delay cells, each counted as long_stage_ratio BUFx2 stages,
# and BUFx2 cells for the rest, the last one at the pin. In the chains of trial run 24a an HB4xp67
# took 59.7 ps at the slow corner on placement-estimated wires (61.7 ps on the global route) and
# a BUFx2 22.8 ps (23.6 ps), 2.6 times; its output slew was 27 to 29 ps. At the typical corner a
# rise and a fall take 0.30 pJ of internal energy in an HB4xp67 and 0.53 pJ in a BUFx2: about a
# fifth of the BUFx2's energy for the same delay, in 40% of the cells (record 22: run 21's 1,777
# BUFx2 balance buffers took 2.4 mW of the clock's 11.5 mW). Run 24a counted an HB4xp67 as 2.1
# stages, and its leaves came out late enough to raise the global route's balance target by 22 ps.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set long_delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set long_stage_ratio 2.6
set balance_cells [expr {[info exists ::env(BALANCE_CELLS)] ? $::env(BALANCE_CELLS) : "buffer"}]
if {$balance_cells ni {buffer delay}} {
  error "clock balance: BALANCE_CELLS is '$balance_cells', not buffer or delay"
}
set stage_delay 16.0
set balance_tolerance 8.0
set delay_count 0
set delay_prefix clock_delay
set balance_parasitics placement
set balance_rounds 3

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc drives_registers_alone {inst} {
  foreach name {Y GCLK} {
    set output [$inst findITerm $name]
    if {$output eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|ICG|INV)} [$master getName]]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

# the masters of a chain worth the given number of BUFx2 stages, from the net to the pin. The cell
# at the pin is always a BUFx2, so that no delay cell drives a clock gate or a large buffer: a first
# version of run 24a, whose chains could end on a delay cell, had its latest leaf at 675.2 ps after
# the tree stage's first balance round (run 21: 565.2 ps); it was stopped there, and the share of
# the last cell and of the stage count in that was not measured.
proc chain_masters {stages} {
  global delay_master long_delay_master long_stage_ratio balance_cells
  if {$stages <= 0} {
    return {}
  }
  if {$balance_cells eq "buffer"} {
    return [lrepeat $stages $delay_master]
  }
  set rest [expr {max(0, $stages - 1)}]
  set long [expr {int(floor(($rest + 0.5) / $long_stage_ratio))}]
  set short [expr {1 + max(0, int(round($rest - $long * $long_stage_ratio)))}]
  return [concat [lrepeat $long $long_delay_master] [lrepeat $short $delay_master]]
}

# puts a chain of delay cells between an input pin and its clock net, beside the pin
proc delay_clock_pin {iterm stages} {
  global block delay_count delay_prefix clock_net_type
  lassign [[$iterm getInst] getLocation] x y
  # each new cell goes in at the pin and drives it, so the cells go in from the net's end
  foreach master [chain_masters $stages] {
    set net [$iterm getNet]
    set name ${delay_prefix}_$delay_count
    incr delay_count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType $clock_net_type
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm Y] connect $delayed
  }
}

# a buffer of the given master at the centre of the loads, fed from the net, which takes the
# loads over on a net of its own
proc buffer_loads {master name net loads sig_type} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[centre_of $loads]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType $sig_type
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $buffer
}

# moves the register clock pins of a driver that also feeds buffers to a net of their own, behind
# a chain of delay buffers at the registers' centre
proc delay_register_loads {inst stages} {
  global block delay_master delay_count delay_prefix clock_net_type
  set output NULL
  foreach name {Y GCLK} {
    set output [$inst findITerm $name]
    if {$output ne "NULL"} break
  }
  if {$output eq "NULL"} return
  set net [$output getNet]
  set registers {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG|INV)} [$master getName]]} continue
    lappend registers $load
  }
  if {![llength $registers]} return
  set name ${delay_prefix}_$delay_count
  incr delay_count
  set buffer [buffer_loads $delay_master $name $net $registers $clock_net_type]
  if {$stages > 1} {
    delay_clock_pin [$buffer findITerm A] [expr {$stages - 1}]
  }
}

# groups of pins, halved along the longer side of their box until each group is small enough and,
# with a span, no wider plus higher than that many microns. By count alone a register spread thinly
# over the channels stays one group across the whole block.
proc split_by_location {sinks limit {span 0}} {
  global dbu
  set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
  set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && ($span <= 0 || $wide + $high <= $span * $dbu)} {
    return [list $sinks]
  }
  set axis [expr {$wide >= $high ? 0 : 1}]
  set keyed [lmap sink $sinks {list [lindex [[$sink getInst] getLocation] $axis] $sink}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

proc centre_of {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# clock drivers
# a buffer or clock gate whose output or loads see more than the limit steps up one size, for a
# few rounds, with the parasitics estimated again between rounds (none: a single round against
# parasitics read from a file). The wire repeaters that repair_clock_nets inserts step up too.
set clock_driver_sizes {
  BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
proc size_clock_drivers {limit rounds parasitics} {
  global clock_driver_sizes
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set resized 0
    foreach output [get_pins -of_objects [get_cells *] -filter "direction == output"] {
      if {![llength [get_property $output clocks]]} continue
      set cell [get_cells -of_objects $output]
      set master [get_property $cell ref_name]
      set index [lsearch -exact $clock_driver_sizes $master]
      if {$index < 0 || [string range $master 0 2] ne [string range [lindex $clock_driver_sizes [expr {$index + 1}]] 0 2]} continue
      set worst [get_property $output slew_max]
      foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst > $limit} {
        replace_cell $cell [lindex $clock_driver_sizes [expr {$index + 1}]]
        incr resized
      }
    }
    puts "clock drivers: round $round resized $resized drivers over [format %.0f $limit] ps"
    incr total $resized
    if {$resized == 0 || $parasitics eq "none"} break
    estimate_parasitics -$parasitics
  }
  return $total
}

# mean clock arrival of the register clock pins below each leaf driver
proc leaf_arrivals {} {
  set sums {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_register_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    dict lappend sums [sta::sta_to_db_inst [get_cells -of_objects $driver]] $arrival
  }
  set means {}
  dict for {inst values} $sums {
    dict set means $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc balance_leaves {target} {
  global balance_tolerance stage_delay balance_parasitics balance_rounds
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set means [leaf_arrivals]
    set sorted [lsort -real [dict values $means]]
    set delayed 0
    set stages_added 0
    dict for {inst mean} $means {
      set early [expr {$target - $mean}]
      if {$early < $balance_tolerance} continue
      set stages [expr {max(1, min(6, int(round($early / $stage_delay))))}]
      if {[drives_registers_alone $inst]} {
        delay_clock_pin [clock_input $inst] $stages
      } else {
        delay_register_loads $inst $stages
      }
      incr delayed
      incr stages_added $stages
    }
    puts [format "cts: balance round %d, %d leaves from %.1f to %.1f ps, target %.1f ps, %d delayed by %d buffers" \
      $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target $delayed $stages_added]
    if {$delayed == 0 || $round == $balance_rounds - 1} break
    estimate_parasitics -$balance_parasitics
  }
}
