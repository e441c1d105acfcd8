source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

read_libraries $macros $blocks
# the routed level after its threshold swaps and patch (ROUTED, 5_patch)
read_db $build_dir/[expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_patch"}].odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_kit_rc
free_scan_controls $flow_case

# the routed level and its netlist
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final.pwr.v

# extracted parasitics and the figures of the level
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
# The figures and the clock latency come from flow/final_report.tcl, which reads the parasitics for each corner.
