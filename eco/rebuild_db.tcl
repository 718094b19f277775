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

  # the tech LEF carries no layer or via resistance. The flow's stages set them with the platform's
  # wire figures (set_layer_rc writes them into the database's technology), and the finish stage's
  # extraction reads them there: without them eco2's hand-off parasitics of run 19e had no via
  # resistance, and its hand-off reports read u_output.credit[98] 17 ps better than sign-off.
  source flow/load.tcl
  source $platform_dir/setRC.tcl
  set tech [ord::get_db_tech]
  foreach layer {V1 M2} {
    if {[[$tech findLayer $layer] getResistance] <= 0} {
      error "rebuild_db: $layer has no resistance after the platform's wire figures"
    }
  }
  write_db $::env(ECO_REBUILT)
} else {
  read_db $::env(ECO_DATABASE)
  write_def $::env(ECO_DEF_OUT)
}
