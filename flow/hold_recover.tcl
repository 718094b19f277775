# hold cell recovery, used by the global-route stage after its hold repair
#
# The resizer's hold repair takes one delay cell for every miss, the one of most delay per area
# (HB4xp67, 0.102 um2, about 31 ps at the fast corner), however few picoseconds the endpoint
# needs, and the cells that the tree stage put in on placement-estimated wires stay when the
# leaf balance and the global route move the clocks. Run 22 read run 21's routed base: of its
# 8,799 HB cells, 8,769 were HB4xp67, and most endpoints needed a few picoseconds.
#
# Each hold cell, from the one with the most hold slack at its output to the one with the least,
# is given the smallest HB cell that keeps that slack at the target or above, timed again after
# each change (so that a chain of cells on one path is counted once). A cell whose slack stays
# over the target by more than its own delay and a guard is taken out afterwards. Setup only
# gains. The caller runs the hold repair of both modes again, which puts a cell back wherever
# the functional-mode reading here missed the scan mode, or a removal took more than predicted.
#
# replace_cell leaves the estimated parasitics of the nets it touches out of date, and the
# resizer's next command stops on that (EST-0104), so the parasitics are estimated again with
# the caller's command (reestimate) before the removal.
proc recover_hold_cells {target reestimate} {
  set guard 2.0
  set masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [[$inst getMaster] getName] in $masters} {
      lappend cells [$inst getName]
    }
  }
  if {![llength $cells]} {
    puts "hold recovery: no hold cells"
    return
  }

  # the least delay of each master at the fast corner, over up to 200 of its cells here
  set delay [dict create]
  foreach name $cells {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $delay $master] && [llength [dict get $delay $master]] >= 200} continue
    if {[catch {
      set in [get_pins $name/A]
      set out [get_pins $name/Y]
      set value [tcl::mathfunc::min {*}[lmap edge {rise fall} {
        expr {[get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge]}}]]
    }]} continue
    dict lappend delay $master $value
  }
  # a master that has no cell in the design is estimated from its size
  set scale {HB1xp67_ASAP7_75t_L 0.36 HB2xp67_ASAP7_75t_L 0.56 HB3xp67_ASAP7_75t_L 0.78 HB4xp67_ASAP7_75t_L 1.0}
  if {![dict exists $delay HB4xp67_ASAP7_75t_L]} {
    puts "hold recovery: no HB4xp67 cell could be timed, nothing changed"
    return
  }
  set hb4 [tcl::mathfunc::min {*}[dict get $delay HB4xp67_ASAP7_75t_L]]
  foreach master $masters {
    if {[dict exists $delay $master]} {
      dict set delay $master [tcl::mathfunc::min {*}[dict get $delay $master]]
    } else {
      dict set delay $master [expr {$hb4 * [dict get $scale $master]}]
    }
    puts [format "hold recovery: %s at least %.1f ps at the fast corner" $master [dict get $delay $master]]
  }

  # hold slack at each cell's output, most first
  set order {}
  foreach name $cells {
    set slack [get_property [get_pins $name/Y] slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    lappend order [list $name $slack]
  }
  set order [lsort -real -decreasing -index 1 $order]

  set area_before 0.0
  foreach name $cells {
    set area_before [expr {$area_before + [[[$block findInst $name] getMaster] getWidth] * [[[$block findInst $name] getMaster] getHeight]}]
  }
  set resized 0
  set reverted 0
  set removals {}
  foreach entry $order {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set current [[$inst getMaster] getName]
    set slack [get_property [get_pins $name/Y] slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    set own [dict get $delay $current]
    # smallest master whose predicted slack keeps the target and the guard
    set choice $current
    foreach master $masters {
      if {$master eq $current} break
      if {$slack - ($own - [dict get $delay $master]) >= $target + $guard} {
        set choice $master
        break
      }
    }
    if {$choice ne $current} {
      replace_cell [get_cells $name] [lindex [get_lib_cells $choice] 0]
      set after [get_property [get_pins $name/Y] slack_min]
      if {$after < $target} {
        replace_cell [get_cells $name] [lindex [get_lib_cells $current] 0]
        incr reverted
        continue
      }
      incr resized
      set slack $after
      set own [dict get $delay $choice]
    }
    if {$slack - $own >= $target + $guard} {
      lappend removals $name
    }
  }

  # removal in one step; the repair that follows puts back what it takes too far
  uplevel #0 $reestimate
  if {[llength $removals]} {
    remove_buffers {*}$removals
  }
  set left 0
  set area_after 0.0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [[$inst getMaster] getName] in $masters} {
      incr left
      set area_after [expr {$area_after + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
  }
  set dbu [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  puts [format "hold recovery: %d hold cells, %d resized down (%d tried and put back), %d taken out, %d left; %.1f to %.1f um2" \
    [llength $cells] $resized $reverted [llength $removals] $left [expr {$area_before / $dbu}] [expr {$area_after / $dbu}]]
}
