# procedures of the stages on the routed database (port clock, last violations)

# timing against the extracted wires
# The SPEF is read ahead of the SDC. The port budgets count from the register nearest the mean
# clock arrival, chosen when the SDC is read, and a choice made before the wires were read took
# a register 13 ps off the mean at the slow corner on run 17's layout.
proc read_routed_timing {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  uplevel #0 {read_sdc constraints/wbp_func.sdc}
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# cells and nets as routed
proc snapshot_routed {} {
  global routed routed_nets
  set block [ord::get_db_block]
  set routed {}
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set routed_nets {}
  foreach net [$block getNets] {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

# the buffers and delay cells of the single-load chain that feeds a pin, from the pin back
proc buffer_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
    lappend chain $cell
    set net [[$cell findITerm A] getNet]
  }
  return $chain
}

# a cell's delay: the smaller edge at the slow corner (its setup gain), the larger at the fast
# one (its hold cost)
proc arc_delay {cell} {
  set in [get_pins [$cell getName]/A]
  set out [get_pins [$cell getName]/Y]
  set slow {}
  set fast {}
  foreach edge {rise fall} {
    lappend slow [expr {[get_property $out arrival_max_$edge] - [get_property $in arrival_max_$edge]}]
    lappend fast [expr {[get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge]}]
  }
  return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$fast]]
}

# new, resized and moved cells are legalised with every other cell locked in its routed place
proc legalise_changed {{moved {}}} {
  global routed
  set block [ord::get_db_block]
  set changed {}
  set moved_names [lmap inst $moved {$inst getName}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] || [$inst getName] in $moved_names} {
      lappend changed $inst
      continue
    }
    lassign [dict get $routed $name] master location status
    if {[[$inst getMaster] getName] ne $master} {
      lappend changed $inst
      continue
    }
    if {$status in {PLACED LOCKED}} {
      $inst setLocation {*}$location
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {200 40}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  return $changed
}

# nets on the pins of changed cells, and nets whose pins changed, lose their wires
proc remove_touched_wires {changed} {
  global routed_nets
  set block [ord::get_db_block]
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  return [list [dict size $touched] [destroy_wires [dict values $touched]]]
}

# the wires of the given nets go; returns how many nets had one
proc destroy_wires {nets} {
  set removed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

# nets of the cells within 0.3 um of the changed cells, and nets whose kept wire ends on one of
# their own pins exactly on a gcell line (flow/reroute_stubs.tcl), lose their wires too, so that
# an incremental detailed route does not stop with DRT-1231 on them. The ECO stage's rule; it
# needs flow/reroute.tcl and flow/reroute_stubs.tcl.
proc remove_nearby_wires {changed} {
  set nets {}
  foreach net [neighbour_nets $changed 0.3] {
    dict set nets [$net getName] $net
  }
  set beside [dict size $nets]
  set stubs [boundary_stub_nets]
  foreach net $stubs {
    dict set nets [$net getName] $net
  }
  set removed [destroy_wires [dict values $nets]]
  puts "reroute: $beside nets beside the changed cells, [llength $stubs] nets cut on a pin at a gcell line, $removed more wires removed"
  return $removed
}

# a pin's centre, or its cell's
proc pin_center {iterm} {
  if {[$iterm getInst] eq "NULL"} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
# a repeater's place (port-clock and last-violation stages): of the points along the two
# L-shaped routes from the driver to the far loads, the one outside the macros and blockages that splits the wire most evenly. The midpoint
# often lies on a macro (run 17: the wire to wire9050 crosses two store macros).
proc repeater_place {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set core [$block getCoreArea]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set best {}
  set best_split 1e18
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner cx cy
    set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
    set rest [expr {$length - $first}]
    for {set step 0} {$step <= 50} {incr step} {
      set distance [expr {$length * $step / 50.0}]
      if {$distance <= $first} {
        set t [expr {$first > 0 ? $distance / $first : 0.0}]
        set x [expr {round($x0 + ($cx - $x0) * $t)}]
        set y [expr {round($y0 + ($cy - $y0) * $t)}]
      } else {
        set t [expr {$rest > 0 ? ($distance - $first) / $rest : 0.0}]
        set x [expr {round($cx + ($x1 - $cx) * $t)}]
        set y [expr {round($cy + ($y1 - $cy) * $t)}]
      }
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
      set blocked 0
      foreach box $boxes {
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      set split [expr {max($distance, $length - $distance)}]
      if {$split < $best_split} {
        set best_split $split
        set best [list $x $y]
      }
    }
  }
  return $best
}


# clock nets with loads over a slew at either corner, each as {driver pin, net name, driver x and
# y in database units, loads}, a load as {pin, slew, Manhattan distance from the driver in um, x, y}
proc clock_slew_loads {slew_target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  foreach output [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    if {![llength [get_property $output clocks]]} continue
    set driver [sta::sta_to_db_pin $output]
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    lassign [pin_center $driver] x0 y0
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set name [[$load getInst] getName]/[[$load getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew eq "" || $slew <= $slew_target} continue
      lassign [pin_center $load] x y
      lappend loads [list $name $slew [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}] $x $y]
    }
    if {[llength $loads]} {
      lappend nets [list [get_full_name $output] [$net getName] $x0 $y0 $loads]
    }
  }
  return $nets
}
