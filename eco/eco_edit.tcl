# netlist edits of the ECO scripts, sourced by each of them: the lists that flow/eco_patch.tcl
# builds from, registers found by name, and new gates, nets and flops named with the stage's prefix
set eco_nets {}
set eco_cells {}
set eco_pins {}
set eco_sinks {}
set eco_flops {}
set eco_removed {}

# registers by name, without the cell suffix of synthesis
set registers {}
set register_names {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  dict set registers $name $inst
  dict set register_names [$inst getName] $name
}

proc register {name {index ""}} {
  global registers prefix
  if {$index ne ""} {
    set name "$name\[$index\]"
  }
  if {![dict exists $registers $name]} {
    error "$prefix: no register $name in the database"
  }
  return [dict get $registers $name]
}

proc driver {net} {
  global prefix
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "$prefix: net [$net getName] has no driving cell"
}

proc base {net} {
  set iterm [driver $net]
  return [list base [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]]
}

# new nets are named apart from the cells, since Yosys refuses a wire and a cell of one name
proc new {name} {
  global eco_nets prefix
  if {"${prefix}_net_$name" ni $eco_nets} {
    lappend eco_nets ${prefix}_net_$name
  }
  return [list new ${prefix}_net_$name]
}

# a new gate and its output net
proc gate {name master args} {
  global eco_cells eco_pins prefix
  lappend eco_cells [list ${prefix}_$name ${master}_ASAP7_75t_L]
  foreach {pin reference} [concat $args [list Y [new $name]]] {
    lappend eco_pins [list ${prefix}_$name $pin $reference]
  }
  return [new $name]
}

proc flop {name output input neighbours} {
  global eco_flops
  lappend eco_flops [list $name DFFHQNx1_ASAP7_75t_L $output $input [lmap inst $neighbours {$inst getName}]]
}
