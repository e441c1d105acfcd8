source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/tree.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

read_libraries $macros $blocks
read_db $build_dir/3_scan.odb
read_sdc $::env(SDC)
set_kit_rc
mark_dont_use
free_scan_controls $flow_case
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
set block [ord::get_db_block]

# the level's own tree
source [file dirname [info script]]/$design/clock.tcl
detailed_placement
check_placement -verbose

# Port budgets count from the built tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_controls $flow_case
estimate_parasitics -placement
report_clock_skew -digits 1
# 62 ps at the slow corner is about 50 ps at the typical one, where the limit is 60 ps (top-8 read 192.2 and
# 155.85 ps at one pin).
size_tree_buffers 62.0
# the sizing leaves the estimate stale (EST-0104 in the repair that follows)
estimate_parasitics -placement

# repair against the propagated clocks
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_pin_swap {*}$repair_effort
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage 4_cts

# figures of the stage
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
clock_latency_report $build_dir/4_cts.latency
