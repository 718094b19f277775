# leaf balance
# the builder balances the gated branches against the ungated registers only roughly, and
# branches under one gate spread by up to 80 ps. Each leaf driver, a buffer or clock gate that
# drives register clock pins alone, is held against a target near the latest leaves, and an early
# one gets delay buffers in front of its clock input, about one per stage delay it is early.
# Drivers that also feed other buffers are left alone, or their branches would move twice.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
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

# puts a chain of delay buffers between an input pin and its clock net, beside the pin
proc delay_clock_pin {iterm stages} {
  global block delay_master delay_count delay_prefix
  lassign [[$iterm getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [$iterm getNet]
    set name ${delay_prefix}_$delay_count
    incr delay_count
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set delayed [odb::dbNet_create $block ${name}_net]
    $delayed setSigType CLOCK
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm Y] connect $delayed
  }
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
      if {$early < $balance_tolerance || ![drives_registers_alone $inst]} continue
      set stages [expr {max(1, min(6, int(round($early / $stage_delay))))}]
      delay_clock_pin [clock_input $inst] $stages
      incr delayed
      incr stages_added $stages
    }
    puts [format "cts: balance round %d, %d leaves from %.1f to %.1f ps, target %.1f ps, %d delayed by %d buffers" \
      $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target $delayed $stages_added]
    if {$delayed == 0 || $round == $balance_rounds - 1} break
    estimate_parasitics -$balance_parasitics
  }
}
