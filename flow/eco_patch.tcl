source flow/config.tcl
source flow/load.tcl
source flow/reroute.tcl
source flow/reroute_pins.tcl
source flow/reroute_stubs.tcl
source flow/hold_place.tcl
set result $::env(ECO_RESULT)
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]

# timing of the patched database against its own extraction, in a session of its own
if {[info exists ::env(ECO_SPEF)]} {
  read_db ${result}.odb
  source flow/vt.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc constraints/wbp_func.sdc
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -format end
  }
  report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
  report_check_types -max_slew -max_capacitance -violators
  exit
}

read_db $::env(ECO_BASE_DB)
source flow/vt.tcl
set_dont_use $dont_use
bar_slvt
set ::clock_tree_built 1
read_sdc constraints/wbp_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

# patch from the database's own netlist and the new one, unless a patch is given
# the database's netlist names every repair buffer and clock-gate clone, so a patch on a patched
# database finds its nets as they are
if {[info exists ::env(ECO_PATCH)]} {
  source $::env(ECO_PATCH)
} else {
  write_verilog ${result}_base.v
  # Python's string hashing is seeded for each process; the seed is fixed so that the patch, whose
  # search visits sets of net names, comes out the same on every run
  exec env PYTHONHASHSEED=0 $python scripts/eco_netlist.py ${result}_base.v $::env(ECO_NETLIST) \
    --liberty {*}$slow_libs {*}$slvt_slow_libs {*}$macro_libs --prefix $prefix --out ${result}_patch.tcl >@ stdout 2>@ stderr
  source ${result}_patch.tcl
}
puts "eco: netlist patch in [expr {[clock seconds] - $start}] s"

set base_names {}
foreach inst [$block getInsts] {
  dict set base_names [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# every net that gains or loses a pin is rerouted
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc resolve {reference} {
  global block
  set kind [lindex $reference 0]
  if {$kind eq "new"} {
    return [$block findNet [lindex $reference 1]]
  }
  foreach candidate [lrange $reference 1 end] {
    if {[lindex $candidate 0] eq "port"} {
      set bterm [$block findBTerm [lindex $candidate 1]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        return [$bterm getNet]
      }
      continue
    }
    lassign $candidate - name pin net_name
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          return $net
        }
      }
    }
  }
  error "eco: no net in the database for $reference"
}

# new nets and gates
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name is already in the database; set ECO_PREFIX"
  }
  odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name is already in the database; set ECO_PREFIX"
  }
  lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
}
foreach entry $eco_pins {
  lassign $entry name pin reference
  connect [[$block findInst $name] findITerm $pin] [resolve $reference]
}

# rewired pins, ports and nets of the base
# repair may have swapped the like pins of a base gate, so the pin to rewire is the one that
# still carries the synthesised net, traced back through repair buffers
proc source_net {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set orphans {}
set swapped 0
foreach sink $eco_sinks {
  switch [lindex $sink 0] {
    pin {
      lassign $sink - name pin reference expected
      set inst [$block findInst $name]
      set iterm [$inst findITerm $pin]
      set want [source_net [resolve $expected]]
      if {[source_net [$iterm getNet]] ne $want} {
        set iterm ""
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL" && [source_net [$other getNet]] eq $want} {
            set iterm $other
          }
        }
        if {$iterm eq ""} {
          error "eco: no pin of $name carries the base net of its pin $pin"
        }
        incr swapped
      }
      lappend orphans [[$iterm getNet] getName]
      connect $iterm [resolve $reference]
    }
    port {
      lassign $sink - name reference
      set bterm [$block findBTerm $name]
      set old [$bterm getNet]
      lappend orphans [$old getName]
      touch $old
      set net [resolve $reference]
      $bterm disconnect
      $bterm connect $net
      touch $net
    }
    net {
      # a new gate that takes the old net as an input (an AND or OR formed with it) keeps it
      lassign $sink - base_reference reference
      set old [resolve $base_reference]
      set net [resolve $reference]
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal] && ![string match "${prefix}_*" [[$iterm getInst] getName]]} {
          connect $iterm $net
        }
      }
      foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $net
      }
      lappend orphans [$old getName]
      touch $old
    }
  }
}

# first guess of each new cell's place: the mean of the placed cells on its nets, with the
# cells it drives counted three times, so that a copied cone gathers at the flops it feeds
# rather than halfway to its shared inputs. The mean is taken again so that cells reached only
# through other new cells follow them.
proc guess_places {cells} {
  set known {}
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $cells {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} continue
        set weight [expr {[$iterm isOutputSignal] ? 3 : 1}]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set status [$neighbour getPlacementStatus]
          if {$status in {PLACED LOCKED FIRM} || [dict exists $known [$neighbour getName]]} {
            lassign [$neighbour getLocation] nx ny
            incr x [expr {$weight * $nx}]
            incr y [expr {$weight * $ny}]
            incr count $weight
          }
        }
      }
      if {$count} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
        dict set known [$inst getName] 1
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $known [$inst getName]]} {
      error "eco: [$inst getName] has no placed neighbour"
    }
  }
}
guess_places $added

# chains of the base
set chain_file [expr {[info exists ::env(ECO_SCAN_CHAINS)] ? $::env(ECO_SCAN_CHAINS) : "[file dirname $::env(ECO_BASE_DB)]/scan_chains.txt"}]
set chains {}
set chain_heads {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) (\w+)} $line -> index domain]} {
    dict set chain_heads $index $domain
    dict set chains $index {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $index [string trim $line]
  }
}
close $stream

proc chain_of {name} {
  global chains
  dict for {index flops} $chains {
    set position [lsearch -exact $flops $name]
    if {$position >= 0} {
      return [list $index $position]
    }
  }
  return {}
}

# new flops
# each takes the leaf clock net of the nearest base flop behind the same clock gate, the scan
# enable leaf of that flop, and the place before it in its chain
foreach flop $eco_flops {
  lassign $flop name master output_reference input_reference neighbours
  set twin [dict get $scan_twins [regsub {_ASAP7_75t_L$} $master ""]]_ASAP7_75t_L
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  connect [$inst findITerm QN] [resolve $output_reference]
  connect [$inst findITerm D] [resolve $input_reference]
  guess_places [list $inst]
  lassign [$inst getLocation] x y
  set nearest ""
  set best 0
  foreach candidate $neighbours {
    set other [$block findInst $candidate]
    if {$other eq "NULL"} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "eco: no base flop shares the clock of $name"
  }
  connect [$inst findITerm CLK] [[$nearest findITerm CLK] getNet]
  connect [$inst findITerm SE] [[$nearest findITerm SE] getNet]
  connect [$inst findITerm SI] [[$nearest findITerm SI] getNet]
  connect [$nearest findITerm SI] [[$inst findITerm QN] getNet]
  lassign [chain_of [$nearest getName]] index position
  dict set chains $index [linsert [dict get $chains $index] $position $name]
  lappend added $inst
  puts "eco: $name ($twin) on [[[$inst findITerm CLK] getNet] getName], chain $index before [$nearest getName]"
}

# removed flops leave their chains
foreach name $eco_removed {
  set inst [$block findInst $name]
  set scan_input [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      connect $iterm $scan_input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $scan_input
    touch $scan_input
  }
  lassign [chain_of $name] index position
  dict set chains $index [lreplace [dict get $chains $index] $position $position]
  lappend orphans [$output getName]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# written where the scan shift simulation looks for it, beside the database
set stream [open [file dirname $result]/scan_chains.txt w]
dict for {index flops} $chains {
  if {[llength $flops] > 500} {
    error "eco: chain $index holds [llength $flops] flops, over 500"
  }
  puts $stream "chain $index [dict get $chain_heads $index] [llength $flops] inversions [llength $flops]"
  foreach name $flops {
    puts $stream "  $name"
  }
}
close $stream

puts "eco: [llength $added] cells added, $swapped rewired pins found swapped"

# new loads of a base net move to the net of its repair buffer tree whose driver is nearest,
# because the root of a buffered net (a reset, a select) has no drive to spare. The patch's own
# buffers are no part of that tree: taken as one, a new buffer was once tapped at its own output.
proc buffer_tree {net} {
  global prefix
  set nets [list $net]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set inst [$iterm getInst]
      if {[string match "${prefix}_*" [$inst getName]]} continue
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc retap {cells} {
  global prefix
  set moved 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
      if {[string match "${prefix}_*" [$net getName]] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set best $net
      set distance ""
      foreach candidate [buffer_tree [source_net $net]] {
        foreach pin [$candidate getITerms] {
          if {![$pin isOutputSignal] || [$pin getInst] eq $inst} continue
          lassign [[$pin getInst] getLocation] dx dy
          set d [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$distance eq "" || $d < $distance} {
            set best $candidate
            set distance $d
          }
        }
      }
      if {$best ne $net} {
        connect $iterm $best
        incr moved
      }
    }
  }
  return $moved
}

# placement of the new cells alone
proc place_new {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {200 40}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
  $inst setPlacementStatus PLACED
}
place_new
puts "eco: [retap $added] new loads moved within buffer trees"
check_placement -verbose

write_db ${result}_placed.odb

# repair of the patch alone
# Figures are on placement parasitics, because the base wires stay as routed. On run 12's
# database the timer crashed (signal 11 in sta::Search::arrivalsChanged, or in the delay
# calculation after sta::network_changed) at the first timing query after any buffer had been
# inserted in the session: after rsz::repair_net_cmd net by net, after repair_design, and after
# the first round of hold cells. So every timing query comes first: the patch's cells are sized
# for setup, the hold endpoints of the patch are listed in both modes, and only then are the
# design's slew and capacitance misses buffered and the delay cells inserted, with no query
# after them. The patched database is timed afterwards in a session of its own, on its
# extraction. rsz::repair_setup_pin crashed in Rebuffer::rebufferPin on its second endpoint
# unless the parasitics were estimated again before each call, and then it sized one cell an
# endpoint, so setup and hold of the patched paths are repaired by this script's own loops.
# The SDC is read again once the wires are estimated, so that its port budgets count from a
# register chosen with them.
estimate_parasitics -placement
read_sdc constraints/wbp_func.sdc
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

# the buffers of the new nets belong to the patch
proc collect_new {} {
  global block new_names base_names added
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_names $name]} continue
    if {![dict exists $base_names $name] || [dict get $base_names $name] ne [[$inst getMaster] getName]} {
      dict set new_names $name 1
      lappend added $inst
    }
  }
}
collect_new

# setup and hold of the patched paths
# each failing path through the patch steps every patch cell on it up one size a round, and a
# path through the patch that misses hold gets delay cells at its endpoint. Base cells keep
# their sizes.
set families {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_L$} $name -> family drive fast]} continue
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      dict lappend families $family [list [expr {$drive + ($fast eq "" ? 0.0 : 0.5)}] $name]
    }
  }
}

# one size up in LVT, and from the largest LVT size its SLVT twin, unless the repairs bar it
# (flow/vt.tcl), as the base's setup repairs do
proc bigger {master} {
  global families db slvt_repair_dont_use
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_L$} $master -> family] || ![dict exists $families $family]} {
    return ""
  }
  set sizes [lmap size [lsort -real -index 0 [dict get $families $family]] {lindex $size 1}]
  set position [lsearch -exact $sizes $master]
  if {$position < 0} {
    return ""
  }
  if {$position < [llength $sizes] - 1} {
    return [lindex $sizes [expr {$position + 1}]]
  }
  set twin [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]
  if {[$db findMaster $twin] eq "NULL"} {
    return ""
  }
  foreach pattern $slvt_repair_dont_use {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  return $twin
}

# base drivers that the buffering resizes count as the patch's for legalisation, but not here
proc patch_drivers {path_end} {
  global new_names base_names
  set found {}
  foreach pin [[$path_end path] pins] {
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} continue
    set name [$inst getName]
    if {[$pin is_driver] && [dict exists $new_names $name] && ![dict exists $base_names $name]} {
      lappend found $inst
    }
  }
  return $found
}

# the margin covers the difference between the stage's placement parasitics and the sign-off
# extraction: run 15e's ECO 2 met +8.8 ps at u_output.credit[98] by the flow's extraction and
# missed by 14.4 ps at sign-off, through the patch's credit_ok_n
set patch_margin 25
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set stepped {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $patch_margin] {
    foreach inst [patch_drivers $path_end] {
      if {[dict exists $stepped [$inst getName]]} continue
      set master [bigger [[$inst getMaster] getName]]
      if {$master ne ""} {
        replace_cell [get_cells [$inst getName]] $master
        dict set stepped [$inst getName] 1
      }
    }
  }
  puts "eco: setup round $round, [dict size $stepped] patch cells stepped up"
  if {[dict size $stepped] == 0} break
}

# hold endpoints of the patch in both modes, each given delay cells for its miss plus the margin,
# at 15 ps a cell and at most four, on the pin of its hold path that flow/hold_place.tcl chooses:
# the endpoint where its functional setup covers the cells' slow-corner delay (the median over up
# to 200 such cells in the design, on placement parasitics) with patch_margin left, else a gate
# input on the short path. Scan mode is checked too, since the new flops sit in the chains.
# Paths outside the patch whose hold it changes are read and mended after the route
# (flow/eco_hold.tcl).
set hold_cell [lindex [get_lib_cells HB4xp67_ASAP7_75t_L] 0]
set hold_cell_delays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "HB4xp67_ASAP7_75t_L"} continue
  set in [get_pins [$inst getName]/A]
  set out [get_pins [$inst getName]/Y]
  if {[catch {
    set delay [tcl::mathfunc::max {*}[lmap edge {rise fall} {
      expr {[get_property $out arrival_max_$edge] - [get_property $in arrival_max_$edge]}}]]
  }]} continue
  lappend hold_cell_delays $delay
  if {[llength $hold_cell_delays] >= 200} break
}
if {![llength $hold_cell_delays]} {
  error "eco: no HB4xp67 cell in the design to time"
}
set hold_cell_slow [lindex [lsort -real $hold_cell_delays] [expr {[llength $hold_cell_delays] / 2}]]
puts [format "eco: a delay cell takes %.1f ps at the slow corner (the median of %d in the design)" $hold_cell_slow [llength $hold_cell_delays]]
set hold_loads {}
set hold_needs {}
foreach mode {func scan} {
  if {$mode eq "scan"} {
    read_sdc constraints/wbp_scan.sdc
    unset_case_analysis [get_ports scan_en]
  }
  estimate_parasitics -placement
  set count 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin] {
    if {[llength [patch_drivers $path_end]]} {
      set endpoint [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      set cells [expr {min(4, max(1, int(ceil(($hold_margin - $slack) / 15.0))))}]
      puts [format "eco: %s at %.1f ps of hold in %s mode: %d delay cells" $endpoint $slack $mode $cells]
      if {![dict exists $hold_needs $endpoint] || [dict get $hold_needs $endpoint] < $cells} {
        dict set hold_needs $endpoint $cells
      }
      incr count
    }
  }
  puts "eco: $count hold endpoints of the patch in $mode mode"
}
read_sdc constraints/wbp_func.sdc

# each endpoint's cells go where flow/hold_place.tcl finds functional setup for them, along its
# functional hold path; the path search comes after the loops above, since a new search frees the
# path ends of the one before it
estimate_parasitics -placement
dict for {endpoint cells} $hold_needs {
  set pin [hold_cell_pin $endpoint $cells $hold_cell_slow $patch_margin]
  if {$pin eq ""} {
    puts "eco: $endpoint: no pin of its hold path has setup for $cells delay cells"
    continue
  }
  puts "eco: $endpoint: $cells delay cells at $pin"
  if {![dict exists $hold_loads $pin] || [dict get $hold_loads $pin] < $cells} {
    dict set hold_loads $pin $cells
  }
}

# slew and capacitance 20% inside their limits, on the nets of the patch alone. Over the whole
# design it found 34 slew and 7 capacitance misses on run 12's patched database, on the new nets
# that take many loads, and on the rebuilt run 13 base it buffered 19 base nets (38 cells) with no
# patch at all, which counted against the ECO's cell limit. Every other net is held meanwhile.
set patch_nets $touched
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set patch_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $patch_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set_thread_count 1
repair_design -slew_margin 20 -cap_margin 20
foreach net $held_nets {
  $net setDoNotTouch 0
}

unset_dont_use $hold_cell
set held 0
dict for {pin cells} $hold_loads {
  for {set k 0} {$k < $cells} {incr k} {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -buffer_name ${prefix}_hold_$held -net_name ${prefix}_hold_net_$held
    incr held
  }
}
set_dont_use $hold_cell
puts "eco: $held delay cells on [dict size $hold_loads] hold endpoints"

# sweep of the gates left without loads
# It comes after every cell has been added. With the sweep ahead of the repair, the router
# stopped reading run 13's eco1 design (DRT-0106: pin B of a new buffer not found), taken to be a
# new buffer given the database place of a swept gate; the cause was not traced further.
set added_names [lmap inst $added {$inst getName}]
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set swept 0
set work $orphans
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} continue
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend inputs $pin_net
    }
  }
  odb::dbInst_destroy $driver
  incr swept
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
  }
  foreach input $inputs {
    touch $input
    lappend work [$input getName]
  }
}
set added {}
foreach name $added_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend added $inst
  }
}
puts "eco: $swept swept, [llength $added] cells added"

# new buffers, delay cells and resized cells are legalised with the new cells
collect_new
place_new
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# nets of the cells next to the patch
set beside [neighbour_nets $added 0.3]
foreach net $beside {
  touch $net
}
puts "eco: [llength $beside] nets beside the patch routed again too"

# nets cut on a pin at a gcell line
set stubs [boundary_stub_nets]
foreach net $stubs {
  touch $net
}
puts "eco: [llength $stubs] nets cut on a pin at a gcell line routed again too"

# reroute of the nets whose pins changed
set rewired 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired wires removed, [expr {[clock seconds] - $start}] s"
global_route -end_incremental
remove_wires_of_pins
remove_wires_for_reroute

set_thread_count [expr {2 * $threads}]
detailed_route -output_drc ${result}_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set_thread_count $threads
check_antennas -report_file ${result}_antenna.rpt
write_db ${result}.odb
puts "eco: written ${result}.odb after [expr {[clock seconds] - $start}] s"
