# power of the clock network of a routed database by group, at the typical corner with the
# switching activity of a simulation annotated on every pin, and the power and area of the hold
# delay cells
source flow/config.tcl

proc stop {message} {
  puts stderr "clock power: $message"
  exit 1
}

foreach name {ODB SPEF ACTIVITY OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {ODB SPEF ACTIVITY} {
  if {![file isfile $::env($name)]} {
    stop "$name $::env($name) not found"
  }
}
file mkdir $::env(OUT_DIR)
set started [clock seconds]

# typical libraries, every flavour
set typical_libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend typical_libs $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${stamp}.lib.gz
  }
  lappend typical_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

set_thread_count $threads
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# ports as the constraints drive and load them. No SDC is read, because OpenSTA gives the pins
# of a defined clock that clock's own activity over the annotation, and every gated branch would
# then toggle at the full rate.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# the activity file fills ::so::activity and sets it on every pin and port
namespace eval ::so {}
source $::env(ACTIVITY)

set scene [sta::cmd_scene]
set clock_ports {clk pclk}

proc power_of {insts} {
  global scene
  set sums {0.0 0.0 0.0}
  foreach inst $insts {
    set sums [lmap sum $sums value [lrange [sta::instance_power $inst $scene] 0 2] {expr {$sum + $value}}]
  }
  return $sums
}

proc milliwatts {sums} {
  return [concat [lmap value $sums {format %.3f [expr {1e3 * $value}]}] \
    [format %.3f [expr {1e3 * [tcl::mathop::+ {*}$sums]}]]]
}

proc is_macro {inst} {
  return [[[ord::get_db] findMaster [get_property $inst ref_name]] isBlock]
}

proc user_activity {pin} {
  return [expr {[lindex [get_property $pin activity] 2] eq "user"}]
}

# clock network, from the clock ports through buffers, inverters and clock gates
set tree {}
set gates {}
set sinks {}
set clock_nets {}
set odd_loads {}
set frontier [lmap port $clock_ports {
  list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]] {}
}]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net driver
    lappend clock_nets $item
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set cell [get_lib_cells -quiet -of_objects $inst]
      if {[is_macro $inst] || [get_property $pin is_register_clock]} {
        dict set sinks [get_full_name $inst] $inst
        continue
      }
      if {$cell eq ""} {
        lappend odd_loads [get_full_name $pin]
        continue
      }
      if {[string match ICG* [get_property $inst ref_name]] && [get_property $pin lib_pin_name] eq "CLK"} {
        lappend gates $inst
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend tree $inst
      } else {
        lappend odd_loads [get_full_name $pin]
        continue
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend next [list $output_net $inst]
        }
      }
    }
  }
  set frontier $next
}
set registers {}
set macros {}
foreach inst [dict values $sinks] {
  if {[is_macro $inst]} {
    lappend macros $inst
  } else {
    lappend registers $inst
  }
}
# HB cells on the clock network are the leaf balance's delay cells, counted with the tree
set tree_set [dict create {*}[concat {*}[lmap inst $tree {list [get_full_name $inst] 1}]]]
set hold_cells [lmap inst [get_cells -quiet -filter "ref_name =~ HB*_ASAP7_75t_L" *] {
  expr {[dict exists $tree_set [get_full_name $inst]] ? [continue] : $inst}
}]
foreach {name group} [list "tree cells" $tree "clock gates" $gates registers $registers macros $macros \
    "hold cells" $hold_cells] {
  if {![llength $group]} {
    stop "no $name found"
  }
}

# every pin of the clock nets carries the annotated activity
set unannotated {}
foreach item $clock_nets {
  foreach pin [get_pins -of_objects [lindex $item 0]] {
    if {![user_activity $pin]} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
if {[llength $unannotated]} {
  stop "[llength $unannotated] clock-net pins without annotated activity, the first [lindex $unannotated 0]"
}
puts "clock power: network walked after [expr {[clock seconds] - $started}] s"

# cell groups
set rows {}
foreach {name group} [list "tree buffers and inverters" $tree "clock gates" $gates \
    "registers, every pin" $registers "macros, every pin" $macros "hold cells" $hold_cells] {
  dict set rows $name [list [llength $group] {*}[milliwatts [power_of $group]]]
}
set clock_cells [milliwatts [power_of [concat $tree $gates]]]

# tree cells by the step that inserted them, from their names
set origins {
  clock_delay_route* "leaf balance on the global route"
  clock_delay* "leaf balance on placement"
  delaybuf* "builder's delay buffers"
  clkbuf* "builder's tree buffers"
  {wire* max_length* load_slew* clock_repeater*} "wire repeaters and slew repair"
  *.u_sram.u_clock_* "SRAM clock buffers"
  * other
}
set by_origin {}
foreach inst $tree {
  set name [get_full_name $inst]
  foreach {patterns origin} $origins {
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
      dict lappend by_origin $origin $inst
      break
    }
  }
}

# clock net switching by load
# the switching power of a net is booked on its driver. It is split here in proportion to the
# wire capacitance and the pin capacitance of each kind of load, from the extracted parasitics.
# The port's own net has no driving cell, and its switching is in no group.
set kinds {wire "register clock pins" "macro clock pins" "clock gate inputs" "tree cell inputs" "other pins"}
set loads [dict create]
foreach kind $kinds {
  dict set loads $kind 0.0
}
set tree_names [dict create {*}[concat {*}[lmap inst $tree {list [get_full_name $inst] 1}]]]
set gate_names [dict create {*}[concat {*}[lmap inst $gates {list [get_full_name $inst] 1}]]]
set port_nets 0
foreach item $clock_nets {
  lassign $item net driver
  if {$driver eq ""} {
    incr port_nets
    continue
  }
  set switching [lindex [sta::instance_power $driver $scene] 1]
  set total [$net capacitance $scene max]
  if {$total <= 0} {
    stop "clock net [get_full_name $net] has no capacitance"
  }
  dict set loads wire [expr {[dict get $loads wire] + $switching * [$net wire_capacitance $scene max] / $total}]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    if {[is_macro $inst]} {
      set kind "macro clock pins"
    } elseif {[get_property $pin is_register_clock]} {
      set kind "register clock pins"
    } elseif {[dict exists $gate_names [get_full_name $inst]]} {
      set kind "clock gate inputs"
    } elseif {[dict exists $tree_names [get_full_name $inst]]} {
      set kind "tree cell inputs"
    } else {
      set kind "other pins"
    }
    set port [$pin liberty_port]
    if {$port eq "NULL"} {
      stop "no Liberty port for [get_full_name $pin]"
    }
    dict set loads $kind [expr {[dict get $loads $kind] + $switching * [$port capacitance $scene max] / $total}]
  }
}
puts "clock power: clock nets split after [expr {[clock seconds] - $started}] s"

# clock pins' own internal power
# every other pin of the registers and macros is set to no switching, its duty kept for the
# state-dependent tables, so that what is left of their internal power is the clock pin's.
# Every duty is read before the first change, since a read after a change propagates the
# activities again.
set before_registers [power_of $registers]
set before_macros [power_of $macros]
set quiet {}
foreach inst [concat $registers $macros] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock] || [get_property $pin direction] ni {input output}} continue
    if {[is_macro $inst] && [get_property $pin lib_pin_name] eq "clk"} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0 $duty
}
set clock_only_registers [power_of $registers]
set clock_only_macros [power_of $macros]
puts "clock power: clock pins' internal power after [expr {[clock seconds] - $started}] s"

# report
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set hold_area 0.0
foreach inst $hold_cells {
  set master [[ord::get_db] findMaster [get_property $inst ref_name]]
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set report [open $::env(OUT_DIR)/clock_power.rpt w]
puts $report "clock network power of $::env(ODB) with $::env(SPEF), typical libraries, activity $::env(ACTIVITY)"
puts $report "clock network: [llength $tree] buffers and inverters, [llength $gates] clock gates, [llength $registers]\
  registers and [llength $macros] macros on [llength $clock_nets] nets ($port_nets driven by a port);\
  [llength $odd_loads] other loads[expr {[llength $odd_loads] ? " ([lrange $odd_loads 0 4])" : ""}]"

puts $report "\ncells as annotated (mW)"
puts $report [format "%-28s %6s %9s %9s %9s %9s" group cells internal switching leakage total]
dict for {name row} $rows {
  puts $report [format "%-28s %6d %9s %9s %9s %9s" $name {*}$row]
}
puts $report [format "%-28s %6d %9s %9s %9s %9s" "tree cells and gates" [expr {[llength $tree] + [llength $gates]}] \
  {*}$clock_cells]

puts $report "\ntree buffers and inverters by the step that inserted them (mW, switching of their output nets included)"
puts $report [format "%-34s %6s %9s %9s %9s %9s" step cells internal switching leakage total]
foreach {patterns origin} $origins {
  if {![dict exists $by_origin $origin]} continue
  set group [dict get $by_origin $origin]
  puts $report [format "%-34s %6d %9s %9s %9s %9s" $origin [llength $group] {*}[milliwatts [power_of $group]]]
}

puts $report "\nswitching of the clock nets driven by tree cells and gates, by load (mW, in proportion to capacitance)"
set sum 0.0
foreach kind $kinds {
  puts $report [format "%-28s %9.3f" $kind [expr {1e3 * [dict get $loads $kind]}]]
  set sum [expr {$sum + [dict get $loads $kind]}]
}
puts $report [format "%-28s %9.3f" all [expr {1e3 * $sum}]]

puts $report "\ninternal power of the sinks (mW): every pin as annotated, then the clock pin alone (the other\
  pins without switching)"
puts $report [format "%-28s %9s %9s" group annotated clock_pin]
puts $report [format "%-28s %9.3f %9.3f" registers [expr {1e3 * [lindex $before_registers 0]}] \
  [expr {1e3 * [lindex $clock_only_registers 0]}]]
puts $report [format "%-28s %9.3f %9.3f" macros [expr {1e3 * [lindex $before_macros 0]}] \
  [expr {1e3 * [lindex $clock_only_macros 0]}]]

puts $report "\nhold cells: [llength $hold_cells], [format %.1f $hold_area] um2"
close $report
puts "clock power written to $::env(OUT_DIR)/clock_power.rpt after [expr {[clock seconds] - $started}] s"
