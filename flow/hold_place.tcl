# where a hold endpoint's delay cells go
# Delay cells at a register's data pin delay every path into it, so a short path that a patch adds
# to a register whose long path has little setup to spare would take that setup with it. The cells
# go on the pin nearest the endpoint, along its worst hold path, whose worst setup slack still
# covers their delay at the slow corner with the margin left: the endpoint itself where it can,
# else a gate input on the short path alone. Returns that pin's full name, or "" where no pin of
# the path can take them. The path's start register's pins are never chosen. The caller reads its
# endpoints before calling, since each call's path search frees the path ends of the one before.
proc hold_cell_pin {endpoint cells cell_slow margin} {
  set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    # no hold path to it in this session's mode (a scan-in pin in the functional mode): the
    # endpoint itself, where its setup allows
    set setup [get_property [get_pins $endpoint] slack_max]
    return [expr {$setup eq "" || $setup - $cells * $cell_slow >= $margin ? [get_full_name [get_pins $endpoint]] : ""}]
  }
  # the path's pins, endpoint first
  set pins [[$path_end path] pins]
  if {[get_full_name [lindex $pins 0]] ne [get_full_name [get_pins $endpoint]]} {
    error "hold_cell_pin: the hold path to $endpoint does not list its endpoint first"
  }
  set last [expr {[llength $pins] - 1}]
  for {set k 0} {$k < $last} {incr k} {
    set pin [lindex $pins $k]
    if {[get_property $pin direction] ne "input"} continue
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} break
    if {$k > 0 && [regexp {^(DFF|SDF|ICG|DHL|DLL)} [get_property $cell ref_name]]} break
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup - $cells * $cell_slow >= $margin} {
      return [get_full_name $pin]
    }
  }
  return ""
}
