source flow/config.tcl
set_thread_count $threads
set corner $::env(CORNER)
set mode $::env(MODE)

# one corner a session, so no figure mixes the corners
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $::env(ODB)
set slvt_corners {}
source flow/vt.tcl
foreach lib [set slvt_${corner}_libs] {
  read_liberty $lib
}
# parasitics, ahead of the SDC, whose port budgets count from a register chosen as it is read
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics extracted $::env(SPEF)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated"
}
set ::clock_tree_built 1
read_sdc constraints/wbp_$mode.sdc

# worst setup paths, derated as in sign-off, and the port registers, for the clock-tree report
# the report is captured and printed through Tcl, so that its lines keep their place among the others.
if {[info exists ::env(PATHS)] && $::env(PATHS) ne ""} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $::env(PATHS) -sort_by_slack -format full_clock_expanded -digits 2
  foreach line [split [sta::redirect_string_end] \n] {
    puts "report $line"
  }

  # port registers
  # taken as the sign-off timing check takes them: the check ends of paths from the data inputs,
  # less those under a delay limit, and the startpoints behind the outputs that have an output delay.
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  if {[llength $inputs]} {
    foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 10000000] {
      if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
      puts "port_register input [get_full_name [[$end target_clk_path] pin]]"
    }
  }
  set outputs {}
  foreach end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000000] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      puts "port_register output [get_full_name $pin]"
    }
  }
}

# latencies are read without the OCV derates, slews are not derated anyway
unset_timing_derate

# clock network
# walked from each clock source through every cell that passes the clock on. A pin is printed once
# as: clock, kind, slew, rise arrival and the clock gate above it; each tree cell with its stage,
# and each sink with the number of cells above it.
proc kind_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin is_register_clock]} {
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
      return macro
    }
    return register
  }
  set library_cell [get_lib_cells -of_objects $cell]
  if {[get_property $library_cell is_buffer]} {
    return buffer
  }
  if {[get_property $library_cell is_inverter]} {
    return inverter
  }
  return gate
}

proc report_pin {clock pin kind gate} {
  puts [format "pin %s %s %s %.2f %.2f %s" $clock [get_full_name $pin] $kind \
    [get_property $pin slew_max] [get_property $pin arrival_max_rise] $gate]
}

set seen {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "clock $name [get_property $clock period]"
  set frontier {}
  foreach source [get_property $clock sources] {
    report_pin $name $source port -
    set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    lappend frontier [list [get_nets [$port_net getName]] -]
  }
  set stage 0
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net gate
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[dict exists $seen [get_full_name $pin]] || ![llength [get_property $pin clocks]]} continue
        dict set seen [get_full_name $pin] 1
        set kind [kind_of $pin]
        report_pin $name $pin $kind $gate
        if {$kind in {register macro}} {
          puts "depth $name [get_full_name $pin] $stage"
          continue
        }
        set cell [get_cells -of_objects $pin]
        puts "cell $name [get_full_name $cell] [get_property $cell ref_name] $kind [expr {$stage + 1}]"
        set below $gate
        if {$kind eq "gate"} {
          set below [get_full_name $cell]
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {![llength [get_property $output clocks]]} continue
          report_pin $name $output $kind $below
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne ""} {
            lappend next [list $output_net $below]
          }
        }
      }
    }
    set frontier $next
    incr stage
  }
}

report_clock_skew
puts "clock pins done"
