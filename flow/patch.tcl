source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl
source [file dirname [info script]]/route_eco.tcl

# Slew repair of the routed level after its threshold swaps (5_vt to 5_slew). Each net with a pin over its slew
# limit at the extracted parasitics gets one buffer for its far loads, placed among them; every other cell keeps
# its place and every other net its wires. A level with no such pin is saved as it is, without a route.
# On slice-11 the scan enable of the cache's split clock gates (one net of 86 loads reaching 70 um from its
# driver) read 359 ps at SS against the gates' 320 ps after the route, where the estimate of the global route
# had passed it. The routed repair of flow/eco.tcl routes every net again, which cost slice-10 100 ps of setup.
read_libraries $macros $blocks
read_db $build_dir/5_vt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_kit_rc
mark_dont_use
free_scan_controls $flow_case
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
set block [ord::get_db_block]
if {![info exists route_end_iteration]} {
  set route_end_iteration 64
}

# The threshold swaps keep every wire, so the parasitics of the routed stage that they start from serve.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$::env(ROUTED).spef
}

# pins over their limit, read from the checker's report
tee -variable report -quiet {report_check_types -max_slew -violators -digits 1}
set nets [dict create]
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line - pin limit slew]} {
    set net [get_nets -of_objects [get_pins $pin]]
    dict set nets [get_full_name $net] $limit
  } elseif {[string match *VIOLATED* $line]} {
    error "slew: unread line of the slew report: $line"
  }
}
puts "slew: [sta::max_slew_violation_count] pins over their limit on [dict size $nets] nets"
if {![dict size $nets]} {
  save_stage 5_slew
  exit
}

remove_fillers
global_route -start_incremental

# cells before the edit, to find the new buffers (insert_buffer may add a number to the names that it is given)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# the far loads of each net: those within 10% of the limit, with a buffer at their centre
set buffer_cell [lindex [get_lib_cells BUFx8_ASAP7_75t_R] 0]
set index 0
dict for {name limit} $nets {
  set loads {}
  set xs 0.0
  set ys 0.0
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
    if {[get_property $pin slew_max] > 0.9 * $limit} {
      lappend loads $pin
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] - x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
  }
  set count [llength $loads]
  set x [ord::dbu_to_microns [expr {round($xs / $count)}]]
  set y [ord::dbu_to_microns [expr {round($ys / $count)}]]
  incr index
  insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $loads -location [list $x $y] \
    -buffer_name slew_buffer_$index -net_name slew_net_$index
  puts [format "slew: net %s, %d loads over %.0f ps behind slew_buffer_%d at %.2f %.2f um" $name $count \
    [expr {0.9 * $limit}] $index $x $y]
}
global_connect
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts $inst
  }
}
set new_cells [lmap inst $new_insts {$inst getName}]
puts "slew: new cells [join $new_cells {, }]"

# Only the new buffers move: every other cell is locked while they are legalized, with one site free on each
# side (see flow/eco.tcl on DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padded [get_cells $new_cells]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets on the new buffers, the split net and the one that each buffer drives, lose their wires
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_slew_congestion.rpt
route_eco $block $build_dir 5_slew

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 5_slew
