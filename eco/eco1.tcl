# ECO 1 of the Batik-WBP specification, section ECO provisions, as lists of the ECO stage
# (flow/eco_patch.tcl sources this script through ECO_PATCH), which builds what they name and
# joins each new flop to the clock leaf and scan chain of its nearest neighbour
source eco/eco_edit.tcl

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

proc buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc q_net {inst} {
  return [[$inst findITerm QN] getNet]
}

proc d_net {inst} {
  return [[$inst findITerm D] getNet]
}

# the pins that a register's output feeds, less the scan input of the next flop in its chain and
# the register's own hold path (a gate within two levels of its D pin). A repair buffer whose
# tree holds neither moves whole. Below an inverter the pins are listed with polarity 1.
proc feeds {net target depth} {
  if {$net eq $target} {
    return 1
  }
  if {$depth == 0 || $net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [sequential $inst]} continue
    if {[feeds [output_net $inst] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc users {net hold polarity} {
  set pins {}
  set whole 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set out [output_net $inst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set whole 0
    } elseif {[buffer $inst] || [string match INV* $master]} {
      set below_polarity [expr {[buffer $inst] ? $polarity : !$polarity}]
      lassign [users $out $hold $below_polarity] below_whole below
      if {$below_whole} {
        lappend pins [list $iterm $polarity]
      } else {
        set whole 0
        lappend pins {*}$below
      }
    } elseif {![sequential $inst] && [feeds $out $hold 2]} {
      set whole 0
    } else {
      lappend pins [list $iterm $polarity]
    }
  }
  return [list $whole $pins]
}

# every user of a register's output moves to a new net, or to its inverse behind an inverter
# that the register's hold path shares
proc cut_output {flop reference} {
  global eco_sinks
  set inverse ""
  foreach pin [lindex [users [q_net $flop] [d_net $flop] 0] 1] {
    lassign $pin iterm polarity
    set target $reference
    if {$polarity} {
      if {$inverse eq ""} {
        set inverse [gate [string map {eco1_net_ {}} [lindex $reference 1]]_inverse INVx2 A $reference]
      }
      set target $inverse
    }
    lappend eco_sinks [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $target [base [$iterm getNet]]]
  }
}

# logic value of a net under given values of register outputs, from the Liberty functions
proc evaluate {net values} {
  if {[dict exists $values [$net getName]]} {
    return [dict get $values [$net getName]]
  }
  set iterm [driver $net]
  set inst [$iterm getInst]
  if {[sequential $inst]} {
    error "eco1: [$inst getName] has no value given"
  }
  set master [[$inst getMaster] getName]
  set lib_pins [get_lib_pins -quiet $master/[[$iterm getMTerm] getName]]
  if {[llength $lib_pins] == 0} {
    error "eco1: no Liberty view of $master"
  }
  set function [[lindex $lib_pins 0] function]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set value [evaluate [$input getNet] $values]
    regsub -all "\\m[[$input getMTerm] getName]\\M" $function $value function
  }
  return [expr [string map {* && + ||} $function]]
}

# fan-in of a net, stopped at registers; "" when it reaches a port or a register outside the
# allowed set
proc cone_registers {net allowed depth} {
  set inst ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq ""} {
    return ""
  }
  if {[sequential $inst]} {
    return [expr {[$inst getName] in $allowed ? [list [$inst getName]] : ""}]
  }
  if {$depth == 0} {
    return ""
  }
  set found {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set part [cone_registers [$input getNet] $allowed [expr {$depth - 1}]]
    if {$part eq ""} {
      return ""
    }
    set found [lsort -unique [concat $found $part]]
  }
  return $found
}

# entry_hit of a lane read at its fetch pointer
# synthesis folds the write decode of the line queues into every entry, but the read of
# entry_hit at the fetch pointer remains one net in each lane. It is the first net that all 16
# entries of the lane reach and whose fan-in is those entries and fetch_pointer[3:0] alone.
proc hit_read {lane} {
  set entries {}
  set allowed {}
  for {set entry 0} {$entry < 16} {incr entry} {
    set inst [register u_merge.entry_hit [expr {16 * $lane + $entry}]]
    lappend entries $inst
    lappend allowed [$inst getName]
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend allowed [[register u_merge.fetch_pointer [expr {5 * $lane + $bit}]] getName]
  }

  set reached {}
  foreach inst $entries {
    set seen {}
    set work [list [list [q_net $inst] 0]]
    while {[llength $work]} {
      lassign [lindex $work 0] net depth
      set work [lrange $work 1 end]
      if {[dict exists $seen [$net getName]] || $depth > 6} continue
      dict set seen [$net getName] 1
      dict incr reached [$net getName]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [sequential $load]} continue
        lappend work [list [output_net $load] [expr {$depth + 1}]]
      }
    }
  }

  set found {}
  dict for {name count} $reached {
    if {$count != 16} continue
    set net [[ord::get_db_block] findNet $name]
    if {[buffer [[driver $net] getInst]]} continue
    if {[llength [cone_registers $net $allowed 8]] == 20} {
      lappend found $net
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] nets read entry_hit of lane $lane at its fetch pointer"
  }
  set net [lindex $found 0]

  # the polarity, with every entry first set and then clear
  foreach level {1 0} {
    set values {}
    foreach name $allowed {
      dict set values [[q_net [[ord::get_db_block] findInst $name]] getName] [expr {!$level}]
    }
    lappend polarity [evaluate $net $values]
  }
  switch $polarity {
    {1 0} {set inverted 0}
    {0 1} {set inverted 1}
    default {error "eco1: [$net getName] is not the hit of lane $lane"}
  }
  puts "eco1: entry_hit of lane $lane at its fetch pointer on [$net getName][expr {$inverted ? ", inverted" : ""}]"
  return [list $net $inverted]
}

# base signals
# flops give their outputs inverted (QN), and D pins carry the next state with the
# synchronous reset folded in
proc inverted_bits {name first count} {
  set nets {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend nets [base [q_net [register $name $bit]]]
  }
  return $nets
}

set line_n [inverted_bits u_intake.line_addr 0 8]
set next_n [inverted_bits u_merge.next_offset 0 9]
set stage_n [inverted_bits u_directory.addr1 0 8]
set place_slot_n [inverted_bits u_slot_tracker.place_slot 0 3]
set place_index_n [inverted_bits u_slot_tracker.place_index 0 6]
foreach lane_index {0 1} {
  set fetch_n($lane_index) [inverted_bits u_merge.fetch_pointer [expr {5 * $lane_index}] 4]
  set codeword_n($lane_index) [inverted_bits u_merge.codeword_next [expr {5 * $lane_index + 1}] 4]
  set found_n($lane_index) [base [q_net [register u_merge.codeword_found $lane_index]]]
}
set op1_n [inverted_bits u_directory.op1 0 2]
# synthesis merges decide_valid with the intake's read_stage, whose next state is the same
set deciding [expr {[dict exists $registers u_slot_tracker.decide_valid] ? "u_slot_tracker.decide_valid" : "u_intake.read_stage"}]
set deciding_n [base [q_net [register $deciding]]]
set placed_n [base [q_net [register u_slot_tracker.flight 0]]]
set ack_n [base [q_net [register u_store.store_rd_ack]]]
set core_reset [base [q_net [register u_core_reset_sync.q]]]

# new flops take the clock leaf and chain place of a merge register beside them
set neighbours {}
foreach {name count} {u_merge.fetch_pointer 10 u_merge.codeword_next 10 u_merge.page_waiting 2 u_merge.busy 2} {
  for {set bit 0} {$bit < $count} {incr bit} {
    if {[dict exists $registers "$name\[$bit\]"]} {
      lappend neighbours [register $name $bit]
    }
  }
}

# offset of the held line
for {set bit 0} {$bit < 8} {incr bit} {
  set offset_bit($bit) [gate line_$bit INVx1 A [lindex $line_n $bit]]
}
set lane $offset_bit(4)
set lane_n [gate lane_n INVx1 A $lane]

# not yet fetched, in each lane: the lane is on the line's codeword with its read-back present
# (codeword_next[4:1] equal to {0, line[7:5]}, codeword_found) and line[3:0] >= fetch_pointer[3:0],
# by the carry of a + ~b + 1. Both lanes are compared and the late lane is chosen last, since the
# line register's clock comes late from its gate.
foreach lane_index {0 1} {
  set carry [gate ahead_${lane_index}_0 OR2x2 A $offset_bit(0) B [lindex $fetch_n($lane_index) 0]]
  for {set bit 1} {$bit < 4} {incr bit} {
    set carry [gate ahead_${lane_index}_$bit MAJx2 A $offset_bit($bit) B [lindex $fetch_n($lane_index) $bit] C $carry]
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    set codeword_same($bit) [gate codeword_${lane_index}_$bit XNOR2x1 A [lindex $codeword_n($lane_index) $bit] \
      B [lindex $line_n [expr {$bit + 5}]]]
  }
  set on_codeword [gate on_codeword_$lane_index AND4x1 A $codeword_same(0) B $codeword_same(1) C $codeword_same(2) \
    D [lindex $codeword_n($lane_index) 3]]
  set passed [gate passed_$lane_index NAND2x1 A $on_codeword B $carry]
  set unfetched_in($lane_index) [gate unfetched_$lane_index NOR2x1 A $passed B $found_n($lane_index)]

  # the lane's fetch pointer at the line's entry
  for {set bit 0} {$bit < 4} {incr bit} {
    set entry_same($bit) [gate entry_${lane_index}_$bit XNOR2x1 A [lindex $fetch_n($lane_index) $bit] B [lindex $line_n $bit]]
  }
  set at_entry [gate at_entry_$lane_index AND4x1 A $entry_same(0) B $entry_same(1) C $entry_same(2) D $entry_same(3)]
  set here($lane_index) [gate here_$lane_index AND2x2 A [expr {$lane_index ? $lane : $lane_n}] B $at_entry]
}
set unfetched [gate unfetched AO22x1 A1 $lane A2 $unfetched_in(1) B1 $lane_n B2 $unfetched_in(0)]

# read: line < next_offset, by the carry of line + ~next_offset[7:0] + 1
set carry [gate read_0 OR2x2 A $offset_bit(0) B [lindex $next_n 0]]
for {set bit 1} {$bit < 8} {incr bit} {
  set carry [gate read_$bit MAJx2 A $offset_bit($bit) B [lindex $next_n $bit] C $carry]
}
set read [gate read NAND2x1 A [lindex $next_n 8] B $carry]
set late [gate late AND2x2 A $read B $unfetched]

# read in the cycle after acceptance: the directory's first stage holds the line's merge read
for {set bit 0} {$bit < 8} {incr bit} {
  set same($bit) [gate same_$bit XNOR2x1 A [lindex $stage_n $bit] B [lindex $line_n $bit]]
}
set same_low [gate same_low AND4x1 A $same(0) B $same(1) C $same(2) D $same(3)]
set same_high [gate same_high AND4x1 A $same(4) B $same(5) C $same(6) D $same(7)]
set merge_stage [gate merge_stage INVx1 A [lindex $op1_n 1]]
set just_read [gate just_read AND4x1 A $same_low B $same_high C $merge_stage D [lindex $op1_n 0]]
flop u_merge.read_just [new read_just_n] $just_read $neighbours

# the decision falls in the cycle after the placement (flight[0]), when the merge read of the
# line's word, if it came in the cycle after acceptance, is in the directory's last stage.
# forward_head already acts in that cycle on a guess from the placement cycle (decide_valid).
# A line is held only if the guess found it late as well (late_guessed), since codeword_found may
# rise in the cycle of the decision and the lane may then fetch the line from the read-back buffer
# before forward_head acts.
set guess [gate guess NOR2x1 A $deciding_n B $just_read]
set late_guess [gate late_guess AND2x2 A $late B $guess]
flop u_merge.late_guessed [new late_guessed_n] $late_guess $neighbours
set bound_held [gate bound_held NOR2x1 A $placed_n B [new late_guessed_n]]
set head_ok [gate head_ok OR2x2 A $guess B $bound_held]

# response forward
# the response of that read reaches the line queue in the next cycle, while place_slot and
# place_index still hold the line
gate response_next NOR2x1 A $placed_n B [new read_just_n]
flop u_merge.response_forward [new response_forward_n] [new response_next] $neighbours
set respond_n [new response_forward_n]
set respond [gate respond INVx1 A $respond_n]

set hit_n [base [q_net [register u_directory.dir_rsp_hit]]]
gate response_hit_n AND2x4 A $hit_n B $respond_n
cut_output [register u_directory.dir_rsp_hit] [new response_hit_n]
for {set bit 0} {$bit < 3} {incr bit} {
  gate response_slot_n_$bit AO22x2 A1 $respond A2 [lindex $place_slot_n $bit] \
    B1 $respond_n B2 [base [q_net [register u_directory.dir_rsp_slot $bit]]]
  cut_output [register u_directory.dir_rsp_slot $bit] [new response_slot_n_$bit]
}
for {set bit 0} {$bit < 6} {incr bit} {
  gate response_index_n_$bit AO22x2 A1 $respond A2 [lindex $place_index_n $bit] \
    B1 $respond_n B2 [base [q_net [register u_directory.dir_rsp_index $bit]]]
  cut_output [register u_directory.dir_rsp_index $bit] [new response_index_n_$bit]
}

# held forward
set forward_n [new forward_n]
set select_n [new select_n]
set kept [gate kept NOR2x1 A $forward_n B $core_reset]
set waits [gate waits OR2x2 A $select_n B $ack_n]
set held [gate held AND2x2 A $kept B $waits]
set forward_next [gate forward_next AO21x1 A1 $late A2 $bound_held B $held]
set forward_next_n [gate forward_next_n AOI21x1 A1 $late A2 $bound_held B $held]
flop u_merge.forward $forward_n $forward_next $neighbours

set head_set [gate head_set AO21x1 A1 $late A2 $head_ok B $held]
foreach lane_index {0 1} {
  gate head_next_$lane_index AND2x2 A $head_set B $here($lane_index)
}

# the forwarded entry's store read, in the cycle after its grant while forward is set
# a grant steps fetch_pointer[0]: fetch_step takes the step from the D pin of that register, so
# that the select of the store read address comes from flip-flops alone. forward_head still
# names the granted entry in the cycle after the grant, and the store takes the read then.
foreach lane_index {0 1} {
  flop [format {u_merge.forward_head\[%d\]} $lane_index] [new head_${lane_index}_n] [new head_next_$lane_index] $neighbours
  set fetch_d [base [d_net [register u_merge.fetch_pointer [expr {5 * $lane_index}]]]]
  gate fetch_step_next_$lane_index XNOR2x1 A $fetch_d B [lindex $fetch_n($lane_index) 0]
  flop [format {u_merge.fetch_step\[%d\]} $lane_index] [new fetch_step_${lane_index}_n] [new fetch_step_next_$lane_index] $neighbours
}
set not_granted [gate not_granted OA22x2 A1 [new head_0_n] A2 [new fetch_step_0_n] B1 [new head_1_n] B2 [new fetch_step_1_n]]
set select [gate select NOR2x1 A $forward_n B $not_granted]
gate select_n OR2x2 A $forward_n B $not_granted

# store read address
foreach {name count} {store_rd_slot 3 store_rd_index 6} {
  set place [expr {$name eq "store_rd_slot" ? $place_slot_n : $place_index_n}]
  for {set bit 0} {$bit < $count} {incr bit} {
    set flop [register u_merge.$name $bit]
    gate ${name}_n_$bit AO22x2 A1 $select A2 [lindex $place $bit] B1 $select_n B2 [base [q_net $flop]]
    cut_output $flop [new ${name}_n_$bit]
  }
}

# a forwarded entry reads as a hit, once flight[0] or forward confirms forward_head
foreach lane_index {0 1} {
  lassign [hit_read $lane_index] net inverted
  if {$inverted} {
    gate confirmed_n_$lane_index AO21x1 A1 $placed_n A2 $forward_n B [new head_${lane_index}_n]
    gate hit_n_$lane_index AND2x2 A [base $net] B [new confirmed_n_$lane_index]
    lappend eco_sinks [list net [base $net] [new hit_n_$lane_index]]
  } else {
    gate confirmed_$lane_index AOI21x1 A1 $placed_n A2 $forward_n B [new head_${lane_index}_n]
    gate hit_$lane_index OR2x2 A [base $net] B [new confirmed_$lane_index]
    lappend eco_sinks [list net [base $net] [new hit_$lane_index]]
  }
}

# intake closed while a forwarded line waits
set ready [register in_ready]
gate ready_next AND2x2 A [base [d_net $ready]] B $forward_next_n
lappend eco_sinks [list pin [$ready getName] D [new ready_next] [base [d_net $ready]]]

# directory write of a forwarded line dropped: op2[0] reads 0 for it
# line_kept is clear while forward or response_forward is set, registered a cycle ahead, and its
# inverted output meets op2[0]'s in one gate
set held_or_response [gate held_or_response OR2x2 A $held B [new response_next]]
gate line_kept_next AOI21x1 A1 $late A2 $bound_held B $held_or_response
flop u_merge.line_kept [new line_kept_n] [new line_kept_next] $neighbours
set op2 [register u_directory.op2 0]
gate op2_n_0 OR2x2 A [base [q_net $op2]] B [new line_kept_n]
cut_output $op2 [new op2_n_0]

# the dropped write clears the active page's fields of the line instead: op2[1] reads 1 for it,
# as for a merge clear, and dir_rsp_valid is held low
set line_kept [gate line_kept INVx1 A [new line_kept_n]]
set not_dropped [gate not_dropped OR2x2 A [base [q_net $op2]] B $line_kept]
set op2_merge [register u_directory.op2 1]
gate op2_n_1 AND2x2 A [base [q_net $op2_merge]] B $not_dropped
cut_output $op2_merge [new op2_n_1]
set response_valid [register u_directory.dir_rsp_valid]
gate response_valid_next AND2x2 A [base [d_net $response_valid]] B $not_dropped
lappend eco_sinks [list pin [$response_valid getName] D [new response_valid_next] [base [d_net $response_valid]]]

puts "eco1: [llength $eco_cells] gates and [llength $eco_flops] flops to add, [llength $eco_nets] new nets, [llength $eco_sinks] pins and nets rewired"
