source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

read_libraries $macros $blocks
read_db $build_dir/2_floorplan.odb

# every object that the constraints name exists: read_sdc only warns on a query that matches nothing
tee -variable sdc_messages [list read_sdc $::env(SDC)]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_messages]
foreach line $unmatched {
  puts "constraints: $line"
}
if {[llength $unmatched]} {
  error "constraints: $::env(SDC) names objects that do not exist ([llength $unmatched] warnings)"
}
set_kit_rc
mark_dont_use

free_scan_controls $flow_case

set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}

# every endpoint constrained, every input and output delayed, no loop
check_constraints $async_ports {scan_out*}

buffer_ports -inputs -outputs
global_placement {*}$place_modes -density $place_density -pad_left 1 -pad_right 1

# legal placement
# Regions guide global placement only. The detailed placer could not legalize the cells of the top's mouth
# regions (DPL-0036), so it runs without them, from where global placement left each cell. The placement is
# legal at this stage already, so that the floorplan check can judge keep-outs here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
detailed_placement
global_connect

# legal macros and connected supplies
source [file dirname [info script]]/placement_checks.tcl
save_stage 3_1_global_place
