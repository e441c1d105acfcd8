source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/tree.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

# The first round repairs the routed level, the second the level that the first routed, each against its own
# parasitics. A round either routes every net again from the guides or keeps the wires of every net that it does
# not touch: on slice-9, the first round's new route of every net took setup from -2.7 ps after its repair to
# -18.2 ps.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
lassign [dict get {1 {5_route 5_eco_place} 2 {5_eco 5_eco2_place}} $round] from to
# A level's setup may name the rounds that route every net again; by default only the first does.
if {![info exists eco_full_reroute]} {
  set eco_full_reroute {1}
}

read_libraries $macros $blocks
read_db $build_dir/$from.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_kit_rc
mark_dont_use
free_scan_controls $flow_case
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
set block [ord::get_db_block]

# parasitics of the routed level, extracted in a session of their own by extract.tcl
# They are read for each corner: read once with both corners loaded, they reach only the slow one.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$from.spef
}
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [sta::time_sta_ui $setup_before] [sta::time_sta_ui $hold_before]]

# output ports driven by a cell other than a buffer
# The slice's stitching joins each scan output to the last flop of its segment in place of a tie cell, after the
# ports were buffered.
set bare_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend bare_outputs $bterm
  }
}
set slew_violations [sta::max_slew_violation_count]
puts "eco: [llength $bare_outputs] output ports without a buffer, $slew_violations slew violations"

# A level that meets every check is saved as routed.
set margin [sta::time_ui_sta $hold_margin]
if {$setup_before >= 0 && $hold_before >= $margin && ![llength $bare_outputs] && $slew_violations == 0} {
  puts "eco: nothing to repair"
  save_stage $to
  exit
}

# cells as routed, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# tree buffers whose sinks see too much slew
# 62 ps at the slow corner is about 50 ps at the typical one, where the limit is 60 ps (top-8 read 192.2 and
# 155.85 ps at one pin).
size_tree_buffers 62.0

# a buffer at each bare output port, beside the port
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
foreach bterm $bare_outputs {
  set net [$bterm getNet]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  set output [odb::dbNet_create $block port_net_$name]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# slew and load at the extracted parasitics
# On slice-7 the scan enables of split clock gate copies reached 388 ps at SS against 320 ps, on nets whose
# estimate had passed at global route. The repair judges nets by its own estimate, which found 6 of the 69
# violations at no margin, so it works to 40% below the limit.
repair_design -slew_margin 40 -cap_margin 10
puts "eco: [sta::max_slew_violation_count] slew violations after repair"

# Setup is repaired by sizing and threshold swaps only. With buffering allowed, setup repair on the routed slice
# stopped with RSZ-0074, unable to build a net's tree from the incremental global routes. A stop here is
# reported and the stage goes on to hold.
if {[catch {repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_pin_swap \
      -skip_buffer_removal -max_passes 5} err]} {
  puts "eco: setup sizing stopped: $err"
}
puts [format "eco: after setup sizing, setup %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
# The hold repair is kept to 2% more cells, so that the router patches the routed level rather than redoing it,
# and takes the level's own hold repair options. With setup violations allowed, top-17's round put a third
# HB4xp67 on command inputs whose setup slack could not pay for it (124 ps at SS for 41 ps at FF), and its final
# database read -67.3 ps setup on them with +57.6 ps of hold.
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -max_buffer_percent 2
puts [format "eco: after hold repair, setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Cells that the repair left as they were are locked while the new ones are legalized, so that only new and
# resized cells move and the rest keep their routes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New and resized cells keep one site free on each side. Abutted to an unchanged flop, such a cell left the flop's
# scan input without an access point, and the router stopped with DRT-1231 on the same pin however often its nets
# were routed again (slice-9, u_secant_loop.pixels[6][23]/SI).
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend new_cells [sta::find_instance [$inst getName]]
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left 1 -right 1
}
detailed_placement
if {[llength $new_cells]} {
  set_placement_padding -instances $new_cells -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# In a round of eco_full_reroute every signal and clock wire is destroyed, so that the level is routed again from
# its guides.
# Rerouting only the nets on changed cells stopped with DRT-1231 (a pin without an access point) in the second or
# third pass on slice-8 and slice-9, each time on the scan input of a flop that the repair had not touched, and
# rerouting that flop's nets and its neighbours' brought the same stop back; those runs had no padding around the
# new cells. Other rounds destroy only the wires of nets on a new, resized or moved cell, and the detailed route
# stage destroys more where the router still names a pin without access.
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"
      && ($round in $eco_full_reroute || [dict exists $changed_nets [$net getName]])} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: round $round, [dict size $changed_nets] nets on changed cells, $destroyed nets lose their wires"

# The incremental router left a few edges over capacity around the new buffers on the slice (GRT-0116). The
# detailed router resolves them, and its violations are counted at the end of the stage.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/${to}_congestion.rpt

save_stage $to
