# hold delay cells of a routed database by the endpoint they serve, with the clock arrivals of
# the worst hold path into each endpoint
source flow/config.tcl

set started [clock seconds]
proc progress {step} {
  puts "hold census: $step after [expr {[clock seconds] - $::started}] s"
}

proc stop {message} {
  puts stderr "hold census: $message"
  exit 1
}

foreach name {ODB SPEF OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {ODB SPEF} {
  if {![file isfile $::env($name)]} {
    stop "$name $::env($name) not found"
  }
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner fast
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

set_thread_count $threads
define_corners $corner
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB)
set slvt_corners [list $corner]
source flow/vt.tcl
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/wbp_$mode.sdc

progress "database, parasitics and constraints read"
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# liberty kind of each master: buffer, inverter, gate, block or none
set master_kinds {}
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {![dict exists $master_kinds $name]} {
    set cell [sta::find_liberty_cell $name]
    if {[$master isBlock]} {
      set kind block
    } elseif {$cell eq "NULL"} {
      set kind none
    } elseif {[$cell is_buffer]} {
      set kind buffer
    } elseif {[$cell is_inverter]} {
      set kind inverter
    } else {
      set kind gate
    }
    dict set master_kinds $name $kind
  }
  return [dict get $master_kinds $name]
}

# odb names keep the escapes that the timer's patterns need
proc timer_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock tree
# a database before the tree has its registers on the port's net, and its hold cells are not yet
# placed, so a census there means nothing.
set tree {}
foreach clock [all_clocks] {
  dict set tree [get_name $clock] 0
}
set hold_cells {}
set hold_named {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match HB*_ASAP7_75t_L [$master getName]] && ![string match clock_delay* [$inst getName]]} {
    # HB cells named clock_delay are the leaf balance's delay cells on the clock network
    dict set hold_cells [plain [$inst getName]] $inst
  } elseif {[string match *hold* [$inst getName]]} {
    dict incr hold_named [$master getName]
  }
  if {[master_kind $master] ni {buffer inverter}} continue
  set output [output_iterm $inst]
  if {$output eq "NULL"} continue
  foreach clock [get_property [timer_pin $output] clocks] {
    dict incr tree [get_name $clock]
  }
}
dict for {clock count} $tree {
  if {!$count} {
    stop "$clock has no buffer or inverter between its port and its sinks"
  }
}
if {![dict size $hold_cells]} {
  stop "no HB delay cell in $::env(ODB)"
}

progress "clock tree and hold cells found"

# endpoints of each hold cell, through buffers and other hold cells
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [plain [get_full_name $cell]] 1
}
set reached {}
set end_class {}
proc iterm_class {iterm} {
  global registers
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[dict exists $registers [plain [$inst getName]]]} {
    switch -- [[$iterm getMTerm] getName] {
      SI { return scan }
      D { return data }
    }
  }
  return logic
}

proc reach {net} {
  global reached end_class
  set key [$net getName]
  if {[dict exists $reached $key]} {
    return [dict get $reached $key]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[master_kind [$inst getMaster]] eq "buffer"} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[reach [$output getNet]]
      }
    } else {
      set name [plain [$inst getName]/[[$iterm getMTerm] getName]]
      dict set end_class $name [iterm_class $iterm]
      lappend found $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set name [plain [$bterm getName]]
      dict set end_class $name output
      lappend found $name
    }
  }
  set found [lsort -unique $found]
  dict set reached $key $found
  return $found
}

proc endpoint_class {name} {
  global end_class
  if {![dict exists $end_class $name]} {
    if {[string first / $name] < 0} {
      dict set end_class $name output
    } else {
      dict set end_class $name [iterm_class [sta::sta_to_db_pin [get_pins $name]]]
    }
  }
  return [dict get $end_class $name]
}

# class of each hold cell: that of the checked pins it reaches, other if it reaches logic alone
set classes {scan data macro output other}
set cell_class {}
set cell_ends {}
set also_logic {}
set endpoints {}
dict for {name inst} $hold_cells {
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    stop "hold cell $name drives no net"
  }
  set checked {}
  set found {}
  foreach end [reach [$output getNet]] {
    set kind [endpoint_class $end]
    if {$kind eq "logic"} {
      dict set also_logic $name 1
      continue
    }
    lappend checked $end
    dict set found $kind 1
    dict lappend endpoints $end $name
  }
  if {[dict size $found] > 1} {
    set kind mixed
    if {"mixed" ni $classes} {
      lappend classes mixed
    }
  } elseif {[dict size $found]} {
    set kind [dict keys $found]
  } else {
    set kind other
  }
  dict set cell_class $name $kind
  dict set cell_ends $name $checked
}

# the scan constraints hold the clock gates' test enable at 1, and OpenSTA passes no clock edge
# through such a gate, so in that mode only the shift paths are timed and a register behind a
# gate counts as untimed
set timed_classes [expr {$mode eq "scan" ? {scan} : $classes}]

progress "hold cells classified"

# worst hold path reports
# the path is read from the report itself, so that the common point of the launch and capture
# clock paths and the CRPR credit are the ones the timer used.
set number {-?[0-9]+\.[0-9]+}
proc read_paths {text} {
  global number
  set paths {}
  set path {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)(.*)$} $line -> name rest]} {
      if {[dict size $path]} {
        lappend paths $path
      }
      set path [dict create start $name end {} start_port 0 end_port 0 launch {} capture {} \
        crpr 0.0 slack {}]
      set side header
      set named start
      if {[string match *port* $rest]} {
        dict set path start_port 1
      }
      continue
    }
    if {![dict size $path]} {
      if {[string trim $line] eq "" || [string match "No paths found*" $line]} continue
      stop "unparsed line of the path report: $line"
    }
    if {[regexp {^Endpoint: (\S+)(.*)$} $line -> name rest]} {
      dict set path end $name
      set named end
      if {[string match *port* $rest]} {
        dict set path end_port 1
      }
      continue
    }
    if {$side eq "header" && [regexp {^\s+\((.*)\)\s*$} $line -> what]} {
      if {[string match *port* $what]} {
        dict set path ${named}_port 1
      }
      continue
    }
    if {[regexp {^(Path Group|Path Type): |^\s+Delay\s+Time\s+Description$|^-+$|^\s*$} $line]} {
      if {$side eq "header" && [string match "Path Type:*" $line]} {
        set side launch
      }
      continue
    }
    if {[regexp "^\\s*($number)\\s+(data arrival time|data required time)$" $line -> time what]} {
      if {$what eq "data arrival time" && $side eq "launch"} {
        set side capture
      } elseif {$what eq "data required time" && $side eq "capture"} {
        set side summary
      }
      continue
    }
    if {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
      dict set path slack $slack
      continue
    }
    if {$side ni {launch capture}} {
      stop "unparsed line of the path report: $line"
    }
    if {[regexp "^\\s*($number)\\s+($number)\\s+\[v^\]\\s+(\\S+)\\s+\\((\\S+)\\)$" $line -> delay time pin cell]} {
      dict lappend path $side [list pin $pin $time $delay]
    } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(?:\[v^\]\\s+)?(\\S.*)$" $line -> delay time what]} {
      if {$what eq "clock reconvergence pessimism"} {
        dict set path crpr [expr {abs($delay)}]
      }
      dict lappend path $side [list step $what $time $delay]
    } else {
      stop "unparsed line of the path report: $line"
    }
  }
  if {[dict size $path]} {
    lappend paths $path
  }
  foreach path $paths {
    if {[dict get $path slack] eq ""} {
      stop "no slack in the path to [dict get $path end]"
    }
  }
  return $paths
}

proc instance_of {pin} {
  set slash [string last / $pin]
  return [expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}]
}

# the clock pins of one side, from the source to the register's clock pin or to a port's
# reference pin, each with its arrival after the clock edge
proc clock_side {items owner is_port} {
  set edge {}
  set pins {}
  foreach item $items {
    lassign $item kind name time delay
    if {$kind eq "step"} {
      if {$edge eq "" && [regexp {^clock \S+ \((rise|fall) edge\)$} $name]} {
        set edge $time
      } elseif {$is_port && [regexp {^(input|output) external delay$} $name]} {
        return $pins
      }
      continue
    }
    if {$edge eq ""} continue
    lappend pins [list $name [expr {$time - $edge}]]
    if {!$is_port && [instance_of $name] eq $owner} {
      return $pins
    }
  }
  return {}
}

proc read_path {path} {
  global hold_cells
  set launch [clock_side [dict get $path launch] [dict get $path start] [dict get $path start_port]]
  set capture [clock_side [dict get $path capture] [dict get $path end] [dict get $path end_port]]
  set pins [lmap item [dict get $path launch] {expr {[lindex $item 0] eq "pin" ? [lindex $item 1] : [continue]}}]
  set result [dict create endpoint [lindex $pins end] slack [dict get $path slack] crpr [dict get $path crpr] \
    common {} port [expr {[dict get $path start_port] || [dict get $path end_port]}]]

  # delay of the hold cells on the data path
  set hold_delay 0.0
  set hold_count 0
  foreach item [dict get $path launch] {
    lassign $item kind name time delay
    if {$kind eq "pin" && [string match */Y $name] && [dict exists $hold_cells [instance_of $name]]} {
      set hold_delay [expr {$hold_delay + $delay}]
      incr hold_count
    }
  }
  dict set result hold_delay $hold_delay
  dict set result hold_count $hold_count

  set shared 0
  while {$shared < min([llength $launch], [llength $capture])
    && [lindex $launch $shared 0] eq [lindex $capture $shared 0]} {
    incr shared
  }
  if {!$shared} {
    return $result
  }
  set launch_latency [lindex $launch end 1]
  set capture_latency [lindex $capture end 1]
  set common_launch [lindex $launch [expr {$shared - 1}] 1]
  set common_capture [lindex $capture [expr {$shared - 1}] 1]
  dict set result launch $launch_latency
  dict set result capture $capture_latency
  dict set result common [lindex $launch [expr {$shared - 1}] 0]
  dict set result uncommon_launch [expr {$launch_latency - $common_launch}]
  dict set result uncommon_capture [expr {$capture_latency - $common_capture}]
  dict set result common_spread [expr {$common_capture - $common_launch}]
  set gated 0
  foreach item [lrange $launch 0 [expr {$shared - 1}]] {
    if {[string match */GCLK [lindex $item 0]]} {
      set gated 1
    }
  }
  if {[dict get $result port]} {
    dict set result leaf port
  } elseif {[llength $launch] - $shared == 1 && [llength $capture] - $shared == 1} {
    dict set result leaf leaf
  } elseif {$gated} {
    dict set result leaf gate
  } else {
    dict set result leaf tree
  }
  return $result
}

proc report_paths {args} {
  sta::redirect_string_begin
  report_checks -path_delay min -format full_clock_expanded -digits 2 {*}$args
  return [read_paths [sta::redirect_string_end]]
}

proc timer_objects {names} {
  set pins {}
  set ports {}
  foreach name $names {
    if {[string first / $name] < 0} {
      lappend ports $name
    } else {
      lappend pins $name
    }
  }
  set objects {}
  if {[llength $pins]} {
    lappend objects {*}[get_pins $pins]
  }
  if {[llength $ports]} {
    lappend objects {*}[get_ports $ports]
  }
  if {[llength $objects] != [llength $names]} {
    stop "[llength $names] endpoints, [llength $objects] of them found by the timer"
  }
  return $objects
}

# every checked endpoint in one report, one path each
set worst {}
set names [lmap name [dict keys $endpoints] {expr {[endpoint_class $name] in $timed_classes ? $name : [continue]}}]
if {[llength $names]} {
  set paths [report_paths -to [timer_objects $names] -endpoint_path_count 1 \
    -group_path_count [expr {2 * [llength $names]}]]
  foreach path $paths {
    set result [read_path $path]
    set name [dict get $result endpoint]
    if {![dict exists $endpoints $name]} {
      stop "a path to $name, which no hold cell serves"
    }
    if {![dict exists $worst $name] || [dict get $result slack] < [dict get $worst $name slack]} {
      dict set worst $name $result
    }
  }
}

progress "endpoint paths read"

# hold cells that reach only logic: the worst path through each chain
set chains {}
set chain_of {}
dict for {name kind} $cell_class {
  if {$kind ne "other"} continue
  set key [reach [[output_iterm [dict get $hold_cells $name]] getNet]]
  dict lappend chains $key $name
  dict set chain_of $name $key
}
set through {}
dict for {key names} [expr {"other" in $timed_classes ? $chains : {}}] {
  set output [timer_pin [output_iterm [dict get $hold_cells [lindex $names 0]]]]
  foreach path [report_paths -through $output] {
    set result [read_path $path]
    if {![dict exists $through $key] || [dict get $result slack] < [dict get $through $key slack]} {
      dict set result through_class [endpoint_class [dict get $result endpoint]]
      dict set through $key $result
    }
  }
}

progress "paths through the other chains read"

# each hold cell with the worst path it is on
set cell_path {}
dict for {name kind} $cell_class {
  if {$kind eq "other"} {
    if {[dict exists $through [dict get $chain_of $name]]} {
      dict set cell_path $name [dict get $through [dict get $chain_of $name]]
    }
    continue
  }
  foreach end [dict get $cell_ends $name] {
    if {![dict exists $worst $end]} continue
    set result [dict get $worst $end]
    if {![dict exists $cell_path $name] || [dict get $result slack] < [dict get $cell_path $name slack]} {
      dict set cell_path $name $result
    }
  }
}

# CRPR as reported against the common point read from the same path
set crpr_checked 0
foreach result [concat [dict values $worst] [dict values $through]] {
  if {[dict get $result common] eq "" || [dict get $result port]} continue
  incr crpr_checked
  if {abs([dict get $result common_spread] - [dict get $result crpr]) > 0.05} {
    stop "CRPR [dict get $result crpr] ps on the path to [dict get $result endpoint], against\
      [format %.2f [dict get $result common_spread]] ps at its common point [dict get $result common]"
  }
}
if {!$crpr_checked} {
  stop "no register-to-register hold path with a common clock point"
}

# tables
proc area {inst} {
  global micron
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

proc band {value edges} {
  set low {}
  foreach edge $edges {
    if {$value < $edge} {
      return [expr {$low eq "" ? "< $edge" : "$low to $edge"}]
    }
    set low $edge
  }
  return ">= $low"
}

proc band_labels {edges} {
  return [concat [list [band [expr {[lindex $edges 0] - 1}] $edges]] [lmap edge $edges {band $edge $edges}]]
}

proc mean {values} {
  if {![llength $values]} {
    return -
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

proc members {kind} {
  global cell_class
  return [lmap {name value} $cell_class {expr {$value eq $kind ? $name : [continue]}}]
}

set report [open $out_dir/hold_census_$mode.rpt w]
set masters {}
set total_area 0.0
dict for {name inst} $hold_cells {
  dict incr masters [[$inst getMaster] getName]
  set total_area [expr {$total_area + [area $inst]}]
}
puts $report "hold census of $::env(ODB) with $::env(SPEF), mode $mode, corner $corner"
puts $report "hold delay cells: [dict size $hold_cells], [format %.1f $total_area] um2\
  ([join [lsort [lmap {master count} $masters {list $master $count}]] {, }])"
puts $report "other cells named hold: [join [lsort [lmap {master count} $hold_named {list $master $count}]] {, }]"
puts $report "clock tree cells (buffers and inverters carrying each clock):\
  [join [lmap {clock count} $tree {list $clock $count}] {, }]"
puts $report "CRPR as reported equals the spread at the common point (within 0.05 ps) on $crpr_checked\
  register-to-register paths"

puts $report "\ncells by endpoint class (the checked pins reached through buffers and hold cells; for other,\
  each chain counts as an endpoint and is timed by the worst path through it)"
puts $report "classes timed in mode $mode: [join $timed_classes {, }]"
puts $report [format "%-7s %6s %9s %9s %8s %11s %10s" class cells area_um2 endpoints untimed cells_timed also_logic]
foreach kind $classes {
  set names [members $kind]
  set cell_area 0.0
  set ends {}
  set timed 0
  set logic 0
  foreach name $names {
    set cell_area [expr {$cell_area + [area [dict get $hold_cells $name]]}]
    if {$kind eq "other"} {
      dict set ends [dict get $chain_of $name] [dict exists $through [dict get $chain_of $name]]
    } else {
      foreach end [dict get $cell_ends $name] {
        dict set ends $end [dict exists $worst $end]
      }
    }
    incr timed [dict exists $cell_path $name]
    incr logic [dict exists $also_logic $name]
  }
  if {$kind ni $timed_classes} {
    puts $report [format "%-7s %6d %9.1f %9d %8s %11s %10d" $kind [llength $names] $cell_area [dict size $ends] \
      - - $logic]
    continue
  }
  if {[llength $names] && !$timed} {
    stop "no hold path found for any of the [llength $names] cells of class $kind"
  }
  set untimed [llength [lmap {end found} $ends {expr {$found ? [continue] : $end}}]]
  puts $report [format "%-7s %6d %9.1f %9d %8d %11d %10d" $kind [llength $names] $cell_area [dict size $ends] \
    $untimed $timed $logic]
}
set ends_other {}
dict for {key result} $through {
  dict incr ends_other [dict get $result through_class] [llength [dict get $chains $key]]
}
if {"other" in $timed_classes} {
  puts $report "other: cells whose worst path ends at [join [lmap {kind count} $ends_other {list $kind $count}] {, }]"
}

# bands of the uncommon launch delay and of the slack less the hold cells, by class
set uncommon_edges {20 50 100 150 200}
set slack_edges {-40 -20 -10 0 5 10}
set fields {launch capture skew uncommon_launch uncommon_capture crpr derate slack hold_delay slack_less}
puts $report "\nworst hold path of each endpoint, by its uncommon launch clock delay (ps, means over the\
  endpoints; launch and capture are the clock latencies at the register pins, skew = capture - launch,\
  derate = 5% of both uncommon delays at no derate, hb = HB delay on the path, slack_less = slack - hb;\
  the last four columns count endpoints whose registers share a leaf driver, share a clock gate copy,\
  part above the gates, or whose path starts or ends at a port)"
puts $report [format "%-7s %-10s %5s %6s %7s %7s %6s %8s %8s %6s %6s %6s %6s %10s %5s %5s %5s %5s" class band \
  ends cells launch capture skew unc_lnch unc_capt crpr derate slack hb slack_less leaf gate tree port]
foreach kind $timed_classes {
  set rows {}
  foreach name [members $kind] {
    if {![dict exists $cell_path $name]} continue
    set result [dict get $cell_path $name]
    if {[dict get $result common] eq ""} {
      dict lappend rows "no common" $result
    } else {
      dict lappend rows [band [dict get $result uncommon_launch] $uncommon_edges] $result
    }
  }
  foreach key [concat [band_labels $uncommon_edges] [list "no common"]] {
    if {![dict exists $rows $key]} continue
    set seen {}
    set figures [dict create leaf 0 gate 0 tree 0 port 0]
    foreach result [dict get $rows $key] {
      set end [dict get $result endpoint]
      if {[dict exists $seen $end]} continue
      dict set seen $end 1
      if {$key eq "no common"} continue
      set launch [dict get $result launch]
      set capture [dict get $result capture]
      set uncommon_launch [dict get $result uncommon_launch]
      set uncommon_capture [dict get $result uncommon_capture]
      set values [list $launch $capture [expr {$capture - $launch}] $uncommon_launch $uncommon_capture \
        [dict get $result crpr] [expr {0.05 * ($uncommon_launch / 0.95 + $uncommon_capture / 1.05)}] \
        [dict get $result slack] [dict get $result hold_delay] \
        [expr {[dict get $result slack] - [dict get $result hold_delay]}]]
      foreach field $fields value $values {
        dict lappend figures $field $value
      }
      dict incr figures [dict get $result leaf]
    }
    set means [lmap field $fields {expr {[dict exists $figures $field] ? [mean [dict get $figures $field]] : "-"}}]
    puts $report [format "%-7s %-10s %5d %6d %7s %7s %6s %8s %8s %6s %6s %6s %6s %10s %5d %5d %5d %5d" $kind $key \
      [dict size $seen] [llength [dict get $rows $key]] {*}$means \
      {*}[lmap field {leaf gate tree port} {dict get $figures $field}]]
  }
}

puts $report "\nslack less the HB delays on the worst path (ps): endpoints (cells)"
set labels [band_labels $slack_edges]
puts $report [format "%-7s %s" class [join [lmap label $labels {format %13s $label}] " "]]
foreach kind $timed_classes {
  set ends {}
  set cells {}
  foreach name [members $kind] {
    if {![dict exists $cell_path $name]} continue
    set result [dict get $cell_path $name]
    set key [band [expr {[dict get $result slack] - [dict get $result hold_delay]}] $slack_edges]
    dict incr cells $key
    dict set ends $key [dict get $result endpoint] 1
  }
  set columns {}
  foreach label $labels {
    set count [expr {[dict exists $ends $label] ? [dict size [dict get $ends $label]] : 0}]
    set cell_count [expr {[dict exists $cells $label] ? [dict get $cells $label] : 0}]
    lappend columns [format %13s "$count ($cell_count)"]
  }
  puts $report [format "%-7s %s" $kind [join $columns " "]]
}
close $report

# one line for each hold cell
set table [open $out_dir/hold_census_$mode.tsv w]
puts $table [join {cell master class endpoint slack hold_delay hold_cells launch capture common uncommon_launch
  uncommon_capture crpr leaf} \t]
dict for {name inst} $hold_cells {
  set fields [list $name [[$inst getMaster] getName] [dict get $cell_class $name]]
  if {[dict exists $cell_path $name]} {
    set result [dict get $cell_path $name]
    lappend fields [dict get $result endpoint] [dict get $result slack] [dict get $result hold_delay] \
      [dict get $result hold_count]
    if {[dict get $result common] ne ""} {
      foreach field {launch capture common uncommon_launch uncommon_capture crpr leaf} {
        lappend fields [dict get $result $field]
      }
    }
  }
  puts $table [join $fields \t]
}
close $table
puts "hold census written to $out_dir/hold_census_$mode.rpt"
