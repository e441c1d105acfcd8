source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

read_libraries $macros $blocks
read_db $build_dir/5_1_global_route.odb

# detailed route
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
if {![info exists route_end_iteration]} {
  set route_end_iteration 64
}
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# The kit's technology LEF has no antenna rules, so the check finds nothing to repair.
check_antennas
save_stage 5_route
