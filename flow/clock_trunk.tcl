# clock trunk
# The clock pin sits at the middle of the south edge and the intake's registers up to 330 um
# away in the north channels. The trunk is an H of three levels over the core: a spine from a
# root buffer at the pin to the core's centre, then at each level one driver for each quarter of
# the box that holds sinks, on a wire to that quarter's centre. Every tap lies the same wire
# length from the pin, so the taps need no padding of their own. The trunk runs on wide, spaced
# wires. Below each tap the builder makes a short tree, one for the clock gates and one for the
# ungated registers, and the ungated tap starts behind delay buffers that stand for the gate.

set trunk_levels 3
set trunk_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_halo 2.0
set gate_stages 2
set trunk_count 0
set trunk_nets {}
set trunk_insts {}
set tap_nets {}

# the rule doubles the spacing only. M2 to M7 are rect-only layers (LEF58_RECTONLY), and a trunk
# wire of double width left a non-rectangular shape wherever it met a via or a wire of default
# width: trial T5f and run 24d ended detailed routing with 222 Rect Only violations (39 on M4, 177
# on M5, 9 on M6 in run 24d) that 34 rounds of the router did not clear.
create_ndr -name clock_trunk -spacing {M4:M7 *2}

# macros and placement blockages, widened by a halo, which trunk cells stay off
set trunk_obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend trunk_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend trunk_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]

proc off_obstacles {x y} {
  global trunk_obstacles trunk_halo dbu core
  set halo [expr {round($trunk_halo * $dbu)}]
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $trunk_obstacles {
      lassign $box x0 y0 x1 y1
      set x0 [expr {$x0 - $halo}]
      set y0 [expr {$y0 - $halo}]
      set x1 [expr {$x1 + $halo}]
      set y1 [expr {$y1 + $halo}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set best 1e18
      foreach {distance nx ny} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
          [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
        if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} continue
        if {$distance < $best} {
          set best $distance
          set bx $nx
          set by $ny
        }
      }
      set x $bx
      set y $by
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

proc trunk_cell {master x y} {
  global block trunk_count trunk_insts
  lassign [off_obstacles $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_trunk_$trunk_count]
  incr trunk_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend trunk_insts $inst
  return $inst
}

proc trunk_net {inst} {
  global block trunk_nets
  set net [odb::dbNet_create $block [$inst getName]_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_nets $net
  return $net
}

proc tap_net {driver sinks} {
  global block tap_nets
  set net [odb::dbNet_create $block [$driver getName]_net]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  lappend tap_nets $net
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc quarters {box} {
  lassign $box x0 y0 x1 y1
  set xm [expr {($x0 + $x1) / 2}]
  set ym [expr {($y0 + $y1) / 2}]
  return [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]]
}

proc inside {sink box} {
  lassign $sink iterm x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# a node at the centre of a box drives each quarter that holds sinks from a driver of its own.
# At the last level each driver is a tap: the gated sinks hang on it, and the ungated registers on
# a second driver behind delay buffers.
proc trunk_node {box sinks net level} {
  global trunk_levels trunk_masters gate_stages
  lassign [box_centre $box] x y
  foreach quarter [quarters $box] {
    set held [lmap sink $sinks {expr {[inside $sink $quarter] ? $sink : [continue]}}]
    if {![llength $held]} continue
    set driver [trunk_cell [lindex $trunk_masters $level] $x $y]
    [$driver findITerm A] connect $net
    if {$level < $trunk_levels - 1} {
      trunk_node $quarter $held [trunk_net $driver] [expr {$level + 1}]
      continue
    }
    set gates {}
    set registers {}
    foreach sink $held {
      set iterm [lindex $sink 0]
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
      } else {
        lappend registers $iterm
      }
    }
    if {![llength $gates]} {
      tap_net $driver $registers
      continue
    }
    tap_net $driver $gates
    if {![llength $registers]} continue
    set feed [trunk_cell [lindex $trunk_masters $level] $x $y]
    [$feed findITerm A] connect $net
    lassign [box_centre $quarter] qx qy
    set tap [trunk_cell BUFx12f_ASAP7_75t_L $qx $qy]
    [$tap findITerm A] connect [trunk_net $feed]
    tap_net $tap $registers
    delay_clock_pin [$tap findITerm A] $gate_stages
  }
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# sinks
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend sinks [list $iterm {*}[pin_location $iterm]]
}

# spine from a root buffer at the clock pin to the core's centre
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [trunk_cell $clock_root_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {max([$pin_box yMax], [$core yMin])}]]
[$root findITerm A] connect $clock_net
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
trunk_node $core_box $sinks [trunk_net $root] 0

set trunk_only [lmap net $trunk_nets {expr {[lsearch -exact $tap_nets $net] < 0 ? $net : [continue]}}]
foreach net $trunk_only {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk: [llength $sinks] sinks on [llength $tap_nets] taps, [llength $trunk_insts] cells, [llength $trunk_only] trunk nets"
