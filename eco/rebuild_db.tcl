source flow/config.tcl

# Fill spent over 20 minutes on the first row of the eco2 database, which had been patched twice,
# comparing each new name with the row's earlier ones, while eco1's database filled in a second.
# The patched database is written to DEF and read into a fresh one, which fills in a second.
if {[info exists ::env(ECO_DEF)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef] $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(ECO_DEF)

  # DEF carries no global connection rules, so the grid stage's are set again
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  write_db $::env(ECO_REBUILT)
} else {
  read_db $::env(ECO_DATABASE)
  write_def $::env(ECO_DEF_OUT)
}
