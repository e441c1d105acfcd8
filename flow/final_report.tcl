source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/tree.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

# The final level's figures and its clock latency, read in a session of their own from the final database and its
# extracted parasitics, as the sign-off command reads them
read_libraries $macros $blocks
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set_kit_rc
# parasitics before the SDC, for its reference pins (see flow/vt.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_sdc $::env(SDC)
free_scan_controls $flow_case
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
clock_latency_report $build_dir/6_final.latency
