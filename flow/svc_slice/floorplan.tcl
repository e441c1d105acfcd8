source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

read_lefs $macros
read_libraries $macros
read_verilog $build_dir/1_synth.v
link_design $design
source [file dirname [info script]]/../scan.tcl

# outline from the scan netlist
# standard cells and macros fill the target share of the core, at the planned aspect
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_height 0.270
set site_width 0.054
set core_width [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $aspect / $row_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

set core_x1 $core_margin
set core_y1 $core_margin
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x2 + $core_margin}] [expr {$core_y2 + $core_margin}]] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $kit_dir/openRoad/make_tracks.tcl

# macros by master
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# cache banks: 2x2 against the north-east corner, pins facing the channel between the columns
lassign [master_size fakeram_256x64] bank_width bank_height
set banks [instances_of fakeram_256x64]
set east_x [expr {$core_x2 - $bank_width}]
set west_x [expr {$east_x - $cache_channel - $bank_width}]
# The banks of a column stand one halo apart. Abutted, the lower bank's M4 blockage came within spacing of the
# wire to read_data[0] at the foot of the upper bank, the routed slice's only two violations.
foreach bank $banks column {west west east east} row {0 1 0 1} {
  set y [expr {$core_y2 - ($row + 1) * $bank_height - $row * $halo}]
  if {$column eq "west"} {
    place_macro -macro_name $bank -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $bank -location [list $east_x $y] -orientation R0
  }
}

# tag array at the north end of the channel
lassign [master_size fakeram_32x46] tag_width tag_height
set channel_x1 [expr {$west_x + $bank_width}]
place_macro -macro_name [instances_of fakeram_32x46] \
  -location [list [expr {$channel_x1 + ($cache_channel - $tag_width) / 2}] [expr {$core_y2 - $tag_height}]] \
  -orientation R0

# grid copy in the north-west corner, pins facing east into the secant loop
lassign [master_size fakeram7_256x32] grid_width grid_height
place_macro -macro_name [instances_of fakeram7_256x32] \
  -location [list $core_x1 [expr {$core_y2 - $grid_height}]] -orientation MY

# parameter store on the north edge against the cache, pins facing west over the projector
lassign [master_size fakeram7_64x28] store_width store_height
place_macro -macro_name [instances_of fakeram7_64x28] \
  -location [list [expr {$west_x - $store_width}] [expr {$core_y2 - $store_height}]] -orientation R0

# taps, keep-outs and the power grid
core_grid M6
# The follow pins overlap their rails along the whole row, and cuts at the minimum pitch there gave the
# router about 4.8 million V1 shapes. One cut every 1.08 um joins them as well.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 1.08
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the core's M5 straps cross the macros' M4 supply rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# pins on the south edge
# fill and credit under the cache, request between it and control, control under the west part
set die_x2 [expr {$core_x2 + $core_margin}]
set control_end [expr {0.4 * $die_x2}]
set_io_pin_constraint -pin_names [port_names {fill_* credit_*}] -region [format "bottom:%.3f-%.3f" $west_x $die_x2]
set_io_pin_constraint -pin_names [port_names {request_*}] -region [format "bottom:%.3f-%.3f" $control_end $west_x]
set_io_pin_constraint -pin_names [port_names {control_* slice_id*}] -region [format "bottom:0-%.3f" $control_end]

# pins placed by hand sit on an M5 track, wholly inside the die
proc place_south_pin {name x} {
  set track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  place_pin -pin_name $name -layer $::pin_layer -location [list $track 0.042] -pin_size {0.024 0.084}
}

# scan pins in pairs along the whole edge
# Segment k is stitched through the strip of the slice above its pair, so its input and output sit 1 um apart.
set segments [llength [port_names {scan_in*}]]
set step [expr {$die_x2 / $segments}]
for {set k 0} {$k < $segments} {incr k} {
  set x [expr {($k + 0.5) * $step}]
  place_south_pin "scan_in\[$k\]" [expr {$x - 0.5}]
  place_south_pin "scan_out\[$k\]" [expr {$x + 0.5}]
}

# clock, reset and scan controls at the middle of the edge, under the centre of the sinks
set middle [expr {$die_x2 / 2}]
place_south_pin clk_core $middle
place_south_pin core_rst_n [expr {$middle + 1.0}]
place_south_pin scan_en [expr {$middle + 2.0}]
place_south_pin scan_mode [expr {$middle + 3.0}]

place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# one tie cell beside each constant load
repair_tie_fanout -separation 2 [get_lib_pins */$tie_low/L]
repair_tie_fanout -separation 2 [get_lib_pins */$tie_high/H]

save_stage 2_floorplan
