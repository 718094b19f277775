# ECO 2 of the Batik-WBP specification, section ECO provisions, as lists of the ECO stage
# (flow/eco_patch.tcl sources this script through ECO_PATCH)
source eco/eco_edit.tcl

# the net behind the repair buffers of a net
proc root {net} {
  while {[regexp {^(BUF|HB)} [[[[driver $net] getInst] getMaster] getName]]} {
    set net [[[[driver $net] getInst] findITerm A] getNet]
  }
  return $net
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  return $nets
}

# registers and ports behind a net, through its combinational gates
proc fanin_registers {net} {
  global register_names
  set found {}
  set seen {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      dict set found [$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        dict set found [dict get $register_names [$inst getName]] 1
      } else {
        lappend work {*}[dict values [input_nets $inst]]
      }
    }
  }
  return [dict keys $found]
}

# a net of the synthesised netlist that no register names, by its driving gate. The gate's cone
# must read the registers of required and none that matches barred.
proc named_net {instance required barred} {
  global block
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco2: no gate $instance in the database"
  }
  set net [[$inst findITerm Y] getNet]
  set fanin [fanin_registers $net]
  foreach name $required {
    if {$name ni $fanin} {
      error "eco2: $instance does not read $name"
    }
  }
  foreach name $fanin {
    if {[string match $barred $name]} {
      error "eco2: $instance reads $name"
    }
  }
  return $net
}

proc pin_net {inst name} {
  return [base [[$inst findITerm $name] getNet]]
}

# credit test of the base
# load is the enable of the output register's clock gate (and of its copies). It is formed as
# NAND2 of the ready term and an OA33 of the fifo count and the head die's nonzero credit, then
# inverted. The OA33 output also carries the credit test to the counters' update, and an AO33 of
# the same inputs forms its inverse for the counters' ready path.
set load ""
foreach inst [$block getInsts] {
  if {[string match u_output.u_cw_gate.u_icg* [$inst getName]]} {
    set net [root [[$inst findITerm ENA] getNet]]
    if {$load ne "" && $net ne $load} {
      error "eco2: the copies of u_output.u_cw_gate have different enables"
    }
    set load $net
  }
}
if {$load eq ""} {
  error "eco2: no clock gate u_output.u_cw_gate"
}

set load_inverter [[driver $load] getInst]
if {![string match INV* [[$load_inverter getMaster] getName]]} {
  error "eco2: load is driven by [[$load_inverter getMaster] getName], not an inverter"
}
set load_n [root [[$load_inverter findITerm A] getNet]]
set load_nand [[driver $load_n] getInst]
if {![string match NAND2x* [[$load_nand getMaster] getName]]} {
  error "eco2: load's inverse is driven by [[$load_nand getMaster] getName], not a NAND2"
}
set credit_test ""
set ready ""
dict for {name net} [input_nets $load_nand] {
  set inst [[driver [root $net]] getInst]
  if {[string match OA33x* [[$inst getMaster] getName]]} {
    set credit_test $inst
  } else {
    set ready $net
  }
}
if {$credit_test eq "" || $ready eq ""} {
  error "eco2: no OA33 and ready term behind [$load_nand getName], the driver of load's inverse"
}
set credit_ok [[$credit_test findITerm Y] getNet]

set fifo_count {}
foreach bit {0 1 2} {
  lappend fifo_count [[[register u_output.fifo_count $bit] findITerm QN] getNet]
}
set reached 0
dict for {name net} [input_nets $credit_test] {
  set inputs [concat [list $net] [dict values [input_nets [[driver $net] getInst]]]]
  foreach input $inputs {
    if {$input in $fifo_count} {
      incr reached
    }
  }
}
if {$reached != 3} {
  error "eco2: [$credit_test getName] is not fed by the three fifo count registers"
}

set credit_test_n ""
foreach iterm [[lindex $fifo_count 0] getITerms] {
  set inst [$iterm getInst]
  if {[string match AO33x* [[$inst getMaster] getName]]} {
    set inputs [dict values [input_nets $inst]]
    set shared 0
    foreach net $fifo_count {
      if {$net in $inputs} {
        incr shared
      }
    }
    if {$shared == 3} {
      set credit_test_n $inst
    }
  }
}
if {$credit_test_n eq ""} {
  error "eco2: no AO33 of the three fifo count registers"
}

# a clone of either gate from timing repair would keep the old test at its loads
foreach gate [list $credit_test $credit_test_n] {
  set inputs [lsort [dict values [input_nets $gate]]]
  foreach iterm [[dict get [input_nets $gate] A1] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && [lsort [dict values [input_nets $inst]]] eq $inputs} {
      error "eco2: [$inst getName] is a copy of [$gate getName]"
    }
  }
}
puts "eco2: load [$load getName], credit test [$credit_test getName], its inverse [$credit_test_n getName]"

# sums of the base
# return_kept, the returned die's count plus the returned beats, and the inverted head credit are
# formed by these gates in the synthesised netlist (found by simulating it against the RTL)
set kept_gates {_085833_ _085826_ _085821_ _085838_ _085841_ _085844_ _085847_ _085887_ _085819_}
for {set bit 0} {$bit < 9} {incr bit} {
  set required [list u_output.return_die\[3\] u_output.return_beats\[[expr {min($bit, 7)}]\]]
  for {set die 0} {$die < 16} {incr die} {
    lappend required u_output.credit\[[expr {8 * $die + min($bit, 7)}]\]
  }
  set kept($bit) [base [named_net [lindex $kept_gates $bit] $required *_count*]]
}

# bit 8 drives a repair buffer tree of 34 loads, which the stage would move the flags' compare
# onto, so the compare takes a copy of its gate
set carry [$block findInst [lindex $kept_gates 8]]
set args {}
dict for {pin net} [input_nets $carry] {
  lappend args $pin [base $net]
}
set kept(8) [gate kept_8 [regsub {_ASAP7_75t_L$} [[$carry getMaster] getName] {}] {*}$args]

set head_credit_gates {_053878_ _053892_ _053905_ _053865_ _053919_ _053851_ _053837_ _053823_}
for {set bit 0} {$bit < 8} {incr bit} {
  set required [list u_output.read_pointer\[0\]]
  for {set die 0} {$die < 16} {incr die} {
    lappend required u_output.credit\[[expr {8 * $die + $bit}]\]
  }
  set head_credit_n($bit) [base [named_net [lindex $head_credit_gates $bit] $required u_output.return*]]
}

# literals
# each die bit of the fifo head (the D pin of cw_die) is taken by one small inverter with a single
# load, which the stage places near the bit's driver, since the head die also selects the base's
# credit test. These are inverters because the stage takes a new buffer on a base net for a
# repair buffer and may tie its input to its own output.
for {set bit 0} {$bit < 4} {incr bit} {
  set tap [gate head_tap_$bit INVx1 A [base [root [[[register cw_die $bit] findITerm D] getNet]]]]
  set head($bit,1) [gate head_die_$bit INVx2 A $tap]
  set head($bit,0) [gate head_die_n_$bit INVx2 A $head($bit,1)]
  set return($bit,0) [pin_net [register u_output.return_die $bit] QN]
  set return($bit,1) [gate return_die_$bit INVx1 A $return($bit,0)]
}
set return_valid_n [pin_net [register u_output.return_valid] QN]
set reset [base [root [[[register u_core_reset_sync.q] findITerm QN] getNet]]]
set return_live [gate return_live NOR2x1 A $return_valid_n B $reset]
set load_copy [gate load INVx1 A [base $load_n]]

# die decode
# each die's spend is a low and a high quarter of the head die, the low one with load, and each
# die's return a low and a high quarter of the return die, the low one with return_valid. The
# spend quarters are forced high in the core reset, where the spend value is 0.
for {set value 0} {$value < 4} {incr value} {
  set low [expr {$value & 1}]
  set high [expr {$value >> 1}]
  set spend_low($value) [gate spend_low_$value AO31x2 A1 $load_copy A2 $head(0,$low) A3 $head(1,$high) B $reset]
  set spend_high($value) [gate spend_high_$value AO21x1 A1 $head(2,$low) A2 $head(3,$high) B $reset]
  set return_low($value) [gate return_low_$value AND3x1 A $return_live B $return(0,$low) C $return(1,$high)]
  set return_high($value) [gate return_high_$value AND2x2 A $return(2,$low) B $return(3,$high)]
}

# flag values
# a return sets kept >= 67, or kept >= 68 when a beat of the same die is accepted with it, and a
# beat alone sets head credit >= 68. Bits 8 and 7 of kept come last, so they enter last.
set same_bits {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend same_bits [gate same_die_$bit XNOR2x2 A $head($bit,1) B $return($bit,1)]
}
set same_die [gate same_die AND4x1 A [lindex $same_bits 0] B [lindex $same_bits 1] C [lindex $same_bits 2] \
  D [lindex $same_bits 3]]
set return_spend_n [gate return_spend_n NAND2x1 A $load_copy B $same_die]
set head_return [gate head_return AND2x2 A $return_live B $same_die]

set kept_mid [gate kept_mid OR4x1 A $kept(5) B $kept(4) C $kept(3) D $kept(2)]
set kept_68 [gate kept_68 AO211x2 A1 $kept(6) A2 $kept_mid B $kept(7) C $kept(8)]
set kept_67 [gate kept_67 AND3x1 A $kept(6) B $kept(1) C $kept(0)]
set return_value [gate return_value AO21x1 A1 $kept_67 A2 $return_spend_n B $kept_68]

set head_mid [gate head_mid AND4x1 A $head_credit_n(5) B $head_credit_n(4) C $head_credit_n(3) \
  D $head_credit_n(2)]
set head_under_68 [gate head_under_68 OA21x2 A1 $head_credit_n(6) A2 $head_mid B $head_credit_n(7)]
set spend_alone [gate spend_alone NOR3x1 A $head_under_68 B $reset C $head_return]
set spend_low_value [gate spend_low_value AO31x2 A1 $head_return A2 $kept(6) A3 $kept_mid B $spend_alone]
set spend_value [gate spend_value AO221x1 A1 $head_return A2 $kept(8) B1 $head_return B2 $kept(7) \
  C $spend_low_value]

# credit flags
# covered[d] takes the spend value when a beat of die d is accepted, the return value when a
# return for it arrives (both agree when they meet), 0 in the core reset, and holds otherwise
for {set die 0} {$die < 16} {incr die} {
  set low [expr {$die & 3}]
  set high [expr {$die >> 2}]
  set hold [gate hold_$die AOI221x1 A1 $spend_low($low) A2 $spend_high($high) \
    B1 $return_low($low) B2 $return_high($high) C [new covered_n_$die]]
  set next [gate cover_$die AO331x1 A1 $spend_low($low) A2 $spend_high($high) A3 $spend_value \
    B1 $return_low($low) B2 $return_high($high) B3 $return_value C $hold]
  set neighbours {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend neighbours [register u_output.credit [expr {8 * $die + $bit}]]
  }
  flop [format {u_output.covered\[%d\]} $die] [new covered_n_$die] $next $neighbours
}

# release term
# a mux tree of AOI22 on the die bits of the fifo head selects the head die's flag, inverted at
# each level from the flops' QN. The last stage forms release = ~at_start | covered[head_die]
# and its inverse side by side.
set level {}
for {set die 0} {$die < 16} {incr die} {
  lappend level [new covered_n_$die]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set next {}
  foreach {low high} $level {
    lappend next [gate head_cover_${bit}_[llength $next] AOI22x1 A1 $low A2 $head($bit,0) B1 $high B2 $head($bit,1)]
  }
  set level $next
}
set release [gate release AO221x1 A1 [lindex $level 0] A2 $head(3,0) B1 [lindex $level 1] B2 $head(3,1) \
  C [new at_start_n]]
set release_n [gate release_n AOI221x1 A1 [lindex $level 0] A2 $head(3,0) B1 [lindex $level 1] B2 $head(3,1) \
  C [new at_start_n]]

# start of a codeword
# at_start takes head_last with load, as cw_last does, and is set by the core reset. cw_last's D
# pin is rst ? 0 : (load ? head_last : cw_last), so it serves for head_last whenever load is high.
set start_neighbours [list [register cw_last] [register cw_valid] [register u_output.read_pointer 0] \
  [register u_output.read_pointer 1]]
set start_hold [gate at_start_hold NOR2x1 A $load_copy B [new at_start_n]]
set start_next [gate at_start_next AO211x2 A1 $load_copy A2 [pin_net [register cw_last] D] B $start_hold C $reset]
flop u_output.at_start [new at_start_n] $start_next $start_neighbours

# new credit test
# the OA33 that feeds load becomes an OA331 with the release term as its third input, and the
# AO33 that forms its inverse an AO331 with ~release as its third input, so the enable keeps its
# depth. The replaced gates are left without loads, and the stage sweeps them.
# Both base gates take the head die's credit term, the latest of their inputs (through an AND3,
# or the NAND3 of its inverse), on B3, the slowest pin of the B group; the new gates take it on
# B1, the fastest, and the base's B1 on B3 (run 15e: the counters' update through credit_ok_n
# missed by 14.4 ps at sign-off with the base's order).
set pin_order {A1 A1 A2 A2 A3 A3 B1 B3 B2 B2 B3 B1}
foreach tested [list $credit_test $credit_test_n] {
  set late [[[driver [root [dict get [input_nets $tested] B3]]] getInst] getMaster]
  if {![regexp {^N?AND3x} [$late getName]]} {
    error "eco2: B3 of [$tested getName] is driven by [$late getName], not the head die's credit term"
  }
}
set test_inputs [input_nets $credit_test]
set args {}
foreach {pin from} $pin_order {
  lappend args $pin [base [dict get $test_inputs $from]]
}
set credit_ok_new [gate credit_ok OA331x2 {*}$args C1 $release]
lappend eco_sinks [list net [base $credit_ok] $credit_ok_new]
set inverse_inputs [input_nets $credit_test_n]
set args {}
foreach {pin from} $pin_order {
  lappend args $pin [base [dict get $inverse_inputs $from]]
}
set credit_ok_n [gate credit_ok_n AO331x2 {*}$args C $release_n]
lappend eco_sinks [list net [base [[$credit_test_n findITerm Y] getNet]] $credit_ok_n]

puts "eco2: [llength $eco_cells] gates and [llength $eco_flops] flops to add, [llength $eco_nets] new nets"
