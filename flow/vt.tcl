# SLVT views
# the setup repair after the tree and on the routed database may swap a logic cell on a failing
# or near-failing path to its SLVT twin. Flip-flops, clock gates and hold delay cells stay in
# their own flavours, and outside those repairs every SLVT cell is barred.
set slvt_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
set slvt_slow_libs {}
set slvt_fast_libs {}
foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
  lappend slvt_slow_libs $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_${stamp}.lib.gz
  lappend slvt_fast_libs $lib_dir/asap7sc7p5t_${group}_SLVT_FF_nldm_${stamp}.lib.gz
}

if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef -library $slvt_lef
}
if {![info exists slvt_corners]} {
  set slvt_corners {slow fast}
}
foreach corner $slvt_corners {
  foreach lib [set slvt_${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}

# SLVT cells sit in their own implant, as the RVT clock gates do, so the filler needs their fillers too
lappend fill_cells FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

set slvt_dont_use {*_ASAP7_75t_SL}
set slvt_repair_dont_use {HB*_ASAP7_75t_SL *x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL}

proc allow_slvt {} {
  global slvt_dont_use slvt_repair_dont_use
  unset_dont_use [get_lib_cells $slvt_dont_use]
  set_dont_use [get_lib_cells $slvt_repair_dont_use]
}

proc bar_slvt {} {
  global slvt_dont_use
  set_dont_use [get_lib_cells $slvt_dont_use]
}
