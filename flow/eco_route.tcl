source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

# detailed route of the repaired level, whose wires eco.tcl destroyed, from its guides
# (round 1 reads 5_eco_place and saves 5_eco, round 2 reads 5_eco2_place and saves 5_eco2)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
lassign [dict get {1 {5_eco_place 5_eco} 2 {5_eco2_place 5_eco2}} $round] from to
read_libraries $macros $blocks
read_db $build_dir/$from.odb
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
set block [ord::get_db_block]
if {![info exists route_end_iteration]} {
  set route_end_iteration 64
}

source [file dirname [info script]]/route_eco.tcl
route_eco $block $build_dir $to

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage $to
