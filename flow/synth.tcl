yosys -import
source flow/config.tcl

set out_dir $::env(OUT_DIR)
set lanes $::env(LANES)
file mkdir $out_dir/lib

# uncompressed copies for abc
set map_libs {}
foreach lib $slow_libs {
  set name [file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $out_dir/lib/$name
    lappend map_libs $out_dir/lib/$name
  } else {
    lappend map_libs $lib
  }
}
set seq_lib [lsearch -inline $map_libs *SEQ_LVT_SS*]
set logic_libs [lsearch -all -inline -not $map_libs *SEQ_*]

foreach lib [concat $map_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# elaboration
read_slang --top $design -G LANES=$lanes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# register arrays, mapped before synth can widen them or move flip-flops into their read ports
yosys proc
flatten
memory_collect
memory_map

# an extra attribute makes a register's own wire outrank its aliases when opt_clean picks net names
setattr -set register 1 {t:$dff} {%co1:+[Q]} w:* %i

# generic synthesis, state machines kept as written
synth -top $design -flatten -nofsm -run :fine
synth -top $design -run fine:check
opt -purge

# register names
splitnets
yosys rename -wire {t:$*DFF*}

# flip-flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# logic, for delay at the slow corner
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell [lindex $port_buffer 0]"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D 888 -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer

check -assert -mapped
set stat_args [concat $liberty_args -liberty $seq_lib]
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
