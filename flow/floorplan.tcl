source flow/config.tcl
source flow/load.tcl
set out_dir $::env(OUT_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $out_dir/1_synth.v
link_design $design
set_dont_use $dont_use
read_sdc constraints/wbp_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# starting utilization in the fixed core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set m $die_margin
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.2f%% utilization" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set store [macros_of fakeram_256x128 *u_store*]
set readback [macros_of fakeram_256x128 *u_readback*]
set staging [macros_of fakeram_256x128 *u_staging*]
set directory [macros_of fakeram_256x64 *u_directory*]
set die_queue [macros_of fakeram_32x46 *u_die_queue*]
foreach {group count} [list store 8 readback 4 staging 2 directory 1 die_queue 1] {
  if {[llength [set $group]] != $count} {
    error "floorplan: expected $count $group macros, found [llength [set $group]]"
  }
}

set macro_width 16.72
set macro_height 84.0
set core_left $m
set core_bottom $m
set core_right [expr {$m + $core_width}]
set core_top [expr {$m + $core_height}]
set edge_x 4.0
set edge_y 6.0

# mirrored pairs face their pin edges across one channel, and the backs of neighbouring pairs abut.
proc on_site {x} {
  return [expr {round($x / 0.054) * 0.054}]
}

proc place_pairs {names x y} {
  global macro_width pair_channel
  foreach {west east} $names {
    place_macro -macro_name $west -location [list [on_site $x] $y] -orientation MY
    set x [expr {$x + $macro_width + $pair_channel}]
    place_macro -macro_name $east -location [list [on_site $x] $y] -orientation R0
    set x [expr {$x + $macro_width}]
  }
}

place_pairs $store [expr {$core_left + $edge_x}] [expr {$core_top - $edge_y - $macro_height}]
place_pairs $readback [expr {$core_left + $edge_x}] [expr {$core_bottom + $edge_y}]

set staging_x [on_site [expr {$core_right - $edge_x - $macro_width}]]
place_macro -macro_name [lindex $staging 0] -location [list $staging_x [expr {$core_top - $edge_y - $macro_height}]] -orientation R0
place_macro -macro_name [lindex $staging 1] -location [list $staging_x [expr {$core_bottom + $edge_y}]] -orientation R0

set directory_x [on_site [expr {$core_left + $core_width / 2.0 - $macro_width / 2.0}]]
place_macro -macro_name $directory -location [list $directory_x [expr {$core_bottom + $edge_y}]] -orientation R0

set die_queue_x [on_site [expr {$staging_x - $pin_channel - 6.08}]]
place_macro -macro_name $die_queue -location [list $die_queue_x [expr {$core_bottom + $edge_y}]] -orientation R0

# keep-out for the chip's thermal and voltage monitor
set keepout_x [expr {$die_width * 2.0 / 3.0}]
set keepout_y [expr {$die_height / 2.0}]
set half [expr {$keepout_size / 2.0}]
set keepout [list \
  [expr {round(($keepout_x - $half) * $dbu)}] [expr {round(($keepout_y - $half) * $dbu)}] \
  [expr {round(($keepout_x + $half) * $dbu)}] [expr {round(($keepout_y + $half) * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# rows are split around the keep-out, so that neither taps nor the M1 and M2 rails enter it.
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top} continue
  set row_site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orient [$row getOrient]
  set left [$box xMin]
  set right [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_left - $left) / $pitch}]
  set east_start [expr {$left + int(ceil(double($keepout_right - $left) / $pitch)) * $pitch}]
  set east_sites [expr {($right - $east_start) / $pitch}]
  odb::dbRow_create $block ${name}_west $row_site $left $y $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $pitch
}

# taps
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform_dir/openRoad/tapcell.tcl

# pins by interface
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set north [ports_like {in_*}]
set west [ports_like {rq_* rb_*}]
set east [ports_like {cw_* cr_*}]
set south [ports_like {paddr* psel penable pwrite pwdata* prdata* pready pslverr scan_* rst_n pclk presetn}]
set staging_gap_bottom [expr {$core_bottom + $edge_y + $macro_height}]
set staging_gap_top [expr {$core_top - $edge_y - $macro_height}]

# the intake pins stand above the store channels, a quarter of the line over each, so that the
# line register and its port and hold buffers spread over the four channels. Left to the pin
# placer, all 552 pins gathered in 53 um above one channel, and the cells there crowded it. A
# quarter of the line is written to macro q of both store groups, whose pairs are q / 2 and
# 2 + q / 2, so quarters 0 and 1 take the channels of pairs 0 and 2, and quarters 2 and 3 those
# of pairs 1 and 3. The address and handshake join the channel of pair 2, nearest the centre.
set channel_centres {}
foreach {west_macro east_macro} $store {
  set west_box [[$block findInst $west_macro] getBBox]
  set east_box [[$block findInst $east_macro] getBBox]
  lappend channel_centres [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
}
set quarter_channel {0 2 1 3}
set channel_pins {{} {} {} {}}
foreach name [ports_like {in_data*}] {
  regexp {\[([0-9]+)\]} $name -> bit
  set channel [lindex $quarter_channel [expr {$bit / 128}]]
  lset channel_pins $channel [concat [lindex $channel_pins $channel] [list $name]]
}
lset channel_pins 2 [concat [lindex $channel_pins 2] [ports_like {in_addr* in_valid in_ready}]]
set pin_span 20.0
for {set channel 0} {$channel < 4} {incr channel} {
  set centre [lindex $channel_centres $channel]
  set_io_pin_constraint -pin_names [lindex $channel_pins $channel] \
    -region top:[expr {$centre - $pin_span}]-[expr {$centre + $pin_span}]
}

set_io_pin_constraint -pin_names $west -region left:[expr {$core_bottom + $edge_y}]-[expr {$core_bottom + $edge_y + $macro_height}]
set_io_pin_constraint -pin_names $east -region right:$staging_gap_bottom-$staging_gap_top
set_io_pin_constraint -pin_names $south -region bottom:*

# the core clock enters at the middle of the south edge, so that its trunk to the tree's root is
# about half the die's height. From the west end of the edge the trunk took six repeaters and
# 204 ps at the slow corner, a third of the insertion delay.
set clock_x [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$clock_x - 4.0}]-[expr {$clock_x + 4.0}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $out_dir/2_floorplan.odb
