source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

read_libraries $macros $blocks
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_kit_rc
mark_dont_use
free_scan_controls $flow_case

# global route
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
save_stage 5_1_global_route_unrepaired

# repair with global-route parasitics, and the SDC read again with them, so that its port budgets take the
# reference pins nearest the mean clock arrival that the wires give (see flow/vt.tcl)
estimate_parasitics -global_routing
read_sdc $::env(SDC)
free_scan_controls $flow_case
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
if {$route_setup_repair} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap {*}$route_repair_effort
}
if {$route_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -max_buffer_percent $hold_buffer_percent
}
detailed_placement
# The incremental router can stop on an edge whose usage reads 65535 against a limit of a few thousand
# (GRT-0228 on the slice after setup repair). The level is then routed again from scratch, which takes two
# minutes.
if {[catch {global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair.rpt} err]} {
  puts "global route: incremental route stopped, routing the level again: $err"
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_1_congestion_repair.rpt -verbose
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 5_1_global_route_repaired

# fillers of every threshold flavour, since a gap takes the implant of the cells beside it
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 5_1_global_route
