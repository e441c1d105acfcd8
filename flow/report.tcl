source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

read_libraries $macros $blocks
read_db $build_dir/$::env(STAGE).odb
read_sdc $::env(SDC)
if {$::env(MODE) in $free_modes} {
  free_scan_controls $flow_case
}
set_kit_rc
estimate_parasitics -placement

set mode $::env(MODE)
set report [open $build_dir/$::env(STAGE).$mode.rpt w]
foreach corner {slow fast} {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
  puts $report [format "%-8s %-5s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f" \
    $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
}

# threshold mix
set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master - tag] && ![string match TAPCELL* $master]} {
    dict incr flavours $tag
    incr cells
  }
}
dict for {tag count} $flavours {
  puts $report [format "%-8s cells_%-2s %6d %5.1f%%" $mode $tag $count [expr {100.0 * $count / $cells}]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $build_dir/$::env(STAGE).$mode.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$::env(STAGE).$mode.electrical
