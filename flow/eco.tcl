source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

read_libraries $macros $blocks
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_kit_rc
mark_dont_use
free_scan_controls $flow_case
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
set block [ord::get_db_block]

# parasitics of the routed level
# The timer sees extracted parasitics only once they are read back as SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_eco_routed.spef
read_spef $build_dir/5_eco_routed.spef
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup_before] [sta::time_sta_ui $hold_before]]

# A level that meets both checks is saved as routed.
set margin [sta::time_ui_sta $hold_margin]
if {$setup_before >= 0 && $hold_before >= $margin} {
  puts "eco: nothing to repair"
  save_stage 5_eco
  exit
}

# cells as routed, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# The repair is kept to 2% more cells, so that the router patches the routed level rather than redoing it.
# Only hold is repaired. On the routed slice, setup repair stopped with RSZ-0074, unable to build a net's tree
# from the incremental global routes.
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 2
detailed_placement

# The router keeps a net's wires, so every net on a new, moved or resized cell loses its wires.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental
detailed_route -output_drc $build_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 5_eco
