# signal nets of the cells within a distance of the given cells, used by the repair and ECO
# stages. An incremental route on the routed block stopped with DRT-1231 (a pin without an access
# point) on a base pin beside the new cells whose net had kept its wires (the scan input of a flop
# in ECO 1's first trial, the scan enable of a flop in run 14's repair stage). Those nets are
# routed again with the touched ones.
proc neighbour_nets {cells distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set near [expr {round($distance_um * $dbu)}]
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
  }
  set nets {}
  foreach inst $cells {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $bin}]
    set row [expr {[$box yMin] / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $bins $key]} continue
        foreach other [dict get $bins $key] {
          set near_box [$other getBBox]
          if {[$near_box xMax] < [$box xMin] - $near || [$near_box xMin] > [$box xMax] + $near} continue
          if {[$near_box yMax] < [$box yMin] - $near || [$near_box yMin] > [$box yMax] + $near} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# with ECO_REROUTE_ALL set, every signal and clock wire goes after the incremental global route,
# and the router starts from the global routes as in the first detailed route. The incremental
# route stopped with DRT-1231 on pins of nets that it had not been asked to route in runs 14 and
# 15 (a flop's scan enable, then its scan input), with the wires of every other net in place;
# flow/route_again.sh runs a stage again this way after such a stop.
proc remove_wires_for_reroute {} {
  if {![info exists ::env(ECO_REROUTE_ALL)] || !$::env(ECO_REROUTE_ALL)} {
    return
  }
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "reroute: every wire removed ($removed nets), routed again from the global routes"
}
