source flow/config.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $threads
read_db $out_dir/4_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# the twin has two pins more, which swapMaster refuses, so each flop is rebuilt in place under its own name.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_L$} $master -> plain]} continue
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus PLACED
  lappend flops $twin
}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

# clock domain of each flop, traced back through clock gates and buffers to a port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set domains {clk {} pclk {}}
foreach flop $flops {
  set port [clock_port [$flop findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan: [$flop getName] is clocked from '$port', not clk or pclk"
  }
  dict lappend domains $port $flop
}

# chain counts
# the ports fix the number of chains. The last chain takes the pclk flops, which the
# constraints time against pclk, and the rest share the clk flops.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set core_flops [llength [dict get $domains clk]]
set apb_flops [llength [dict get $domains pclk]]
set needed [expr {int(ceil(double($core_flops + $apb_flops) / $scan_chain_limit))}]
puts "scan: $core_flops clk flops, $apb_flops pclk flops, $chains chains in the ports, $needed needed at $scan_chain_limit a chain"
set core_chains [expr {$chains - 1}]
set core_length [expr {int(ceil(double($core_flops) / $core_chains))}]
if {$core_length > 500 || $apb_flops > 500} {
  error "scan: chains of $core_length clk flops and $apb_flops pclk flops break the 500 limit; raise SCAN_CHAINS to $needed"
}

# placement order
# flops are cut into vertical strips of equal count, one strip a chain. Each chain climbs the
# west half of its strip and returns down the east half, so both ends lie near the south pins.
proc strip_order {flops count} {
  set located {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend located [list $flop $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set size [expr {int(ceil(double([llength $located]) / $count))}]
  set ordered {}
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $located [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set chain {}
    foreach entry [concat $up $down] {
      lappend chain [lindex $entry 0]
    }
    lappend ordered $chain
  }
  return $ordered
}

set plan [concat [strip_order [dict get $domains clk] $core_chains] [strip_order [dict get $domains pclk] 1]]

# a chain that ended on a synchroniser's first stage would feed the scan port from it and break
# the synchroniser, so such a flop moves one place up its chain.
foreach chain $plan {
  set fixed $chain
  for {set k [expr {[llength $fixed] - 1}]} {$k > 0} {incr k -1} {
    if {![string match $sync_first_stage [[lindex $fixed $k] getName]]} break
    set fixed [lreplace $fixed [expr {$k - 1}] $k [lindex $fixed $k] [lindex $fixed [expr {$k - 1}]]]
  }
  lappend stitched $fixed
}

# stitching
set scan_en [[$block findBTerm scan_en] getNet]
set report [open $out_dir/scan_chains.txt w]
for {set i 0} {$i < $chains} {incr i} {
  set chain [lindex $stitched $i]
  set domain [expr {$i == $chains - 1 ? "pclk" : "clk"}]
  set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # the RTL ties scan_out low through a tie cell and a port buffer: both go before the port
  # moves onto the last flop's output.
  set port [$block findBTerm "scan_out\[$i\]"]
  set tied [$port getNet]
  $port connect $previous
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
      odb::dbNet_destroy $source
    }
  }
  odb::dbNet_destroy $tied
  puts $report "chain $i $domain [llength $chain] inversions [llength $chain]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
}
close $report

# scan enable tree
# scan enable reaches every flop within the functional clock period, so it gets a two-level tree
# along each chain: one buffer a chain, one leaf a group of neighbouring flops. Repair alone strings
# its buffers into one long line across the die.
proc place_buffer {name master pins} {
  global block
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  return $buffer
}

set trunk_master [$db findMaster $scan_enable_trunk]
set leaf_master [$db findMaster $scan_enable_leaf]
for {set i 0} {$i < $chains} {incr i} {
  set leaves {}
  set chain [lindex $stitched $i]
  for {set k 0} {$k < [llength $chain]} {incr k $scan_enable_group} {
    set pins [lmap flop [lrange $chain $k [expr {$k + $scan_enable_group - 1}]] {$flop findITerm SE}]
    set leaf [place_buffer scan_enable_${i}_[expr {$k / $scan_enable_group}] $leaf_master $pins]
    lappend leaves [$leaf findITerm A]
  }
  set trunk [place_buffer scan_enable_$i $trunk_master $leaves]
  [$trunk findITerm A] connect $scan_en
}
puts "scan: stitched $chains chains, at most [tcl::mathfunc::max {*}[lmap chain $stitched {llength $chain}]] flops"

write_db $out_dir/5_scan.odb
