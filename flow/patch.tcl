source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl
source [file dirname [info script]]/route_eco.tcl

# Patch of the routed level after its threshold swaps (5_vt to 5_patch). Each net with a pin over its slew limit
# at the extracted parasitics gets one buffer for its far loads, each net whose driver is within 2% of its
# capacitance limit one for its farther half of loads, and each endpoint whose hold slack lies under the
# level's target (PATCH_HOLD_TARGET, ps) gets a small buffer in front of it where its setup slack allows; every
# other cell keeps its place and every other net its wires. A level with nothing to patch is saved as it is.
# On slice-11 the scan enable of the cache's split clock gates (one net of 86 loads reaching 70 um from its
# driver) read 359 ps at SS against the gates' 320 ps after the route, where the estimate of the global route
# had passed it; on top-19, 53 channel bus pins read up to 391 ps, each the one load of an INVx1 93 um away, and
# one scan input's hold read -1.7 ps at FF in sign-off. The routed repair of flow/eco.tcl routes every net again,
# which cost slice-10 100 ps of setup.
read_libraries $macros $blocks
read_db $build_dir/5_vt.odb
set ::clock_tree_built 1
set_kit_rc
set_routing_layers -signal ${min_layer}-${max_layer} -clock M4-${max_layer}
set block [ord::get_db_block]
if {![info exists route_end_iteration]} {
  set route_end_iteration 64
}
set hold_target $::env(PATCH_HOLD_TARGET)
# setup slack (ps) that an endpoint keeps after a hold buffer of about 30 ps at SS, and the most buffers a run adds
set hold_setup_guard 50.0
set hold_most 300

# The threshold swaps keep every wire, so the parasitics of the routed stage that they start from serve, read for
# each corner (see flow/vt.tcl), and before the SDC, for its reference pins (see flow/vt.tcl).
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$::env(ROUTED).spef
}
read_sdc $::env(SDC)
mark_dont_use
free_scan_controls $flow_case
puts [format "patch: before, setup %.1f ps, hold %.1f ps, %d slew pins over" [worst_slack -max] [worst_slack -min] \
  [sta::max_slew_violation_count]]

# pins over their limit, read from the checker's report
tee -variable report -quiet {report_check_types -max_slew -violators -digits 1}
set nets [dict create]
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line - pin limit slew]} {
    set net [get_nets -of_objects [get_pins $pin]]
    dict set nets [get_full_name $net] $limit
  } elseif {[string match *VIOLATED* $line]} {
    error "patch: unread line of the slew report: $line"
  }
}
puts "patch: [sta::max_slew_violation_count] pins over their slew limit on [dict size $nets] nets"

# Drivers within 2% of their capacitance limit, read from the checker's worst pins: in this release the checker's
# -violators list and its count leave out a pin that its worst-pin report shows over the limit (slice-12,
# u_cache.cell_24466/Y at 23.65 fF against 23.04 fF). Each such net's farther half of loads goes behind a buffer.
set cap_margin 0.02
tee -variable report -quiet {report_check_types -max_capacitance -max_count 200 -digits 2}
set cap_nets [dict create]
set cap_rows 0
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line - pin limit cap slack]} {
    incr cap_rows
    if {$cap > (1.0 - $cap_margin) * $limit} {
      set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
      if {![dict exists $nets $net]} {
        dict set cap_nets $net [list $pin $limit $cap]
      }
    }
  } elseif {[regexp {VIOLATED|MET} $line]} {
    error "patch: unread line of the capacitance report: $line"
  }
}
if {!$cap_rows} {
  error "patch: the capacitance report has no pin"
}
puts "patch: [dict size $cap_nets] nets within [expr {round($cap_margin * 100)}]% of their driver's capacitance limit"
# PATCH_SLEW = 0 lists those nets and leaves them as they are
if {[info exists ::env(PATCH_SLEW)] && !$::env(PATCH_SLEW)} {
  puts "patch: slew and capacitance buffers off; [dict size $nets] slew nets and [dict size $cap_nets] capacitance nets left"
  set nets [dict create]
  set cap_nets [dict create]
}

# endpoints under the hold target, each with its setup slack; the path ends are read whole first, since a later
# query of the timer frees them
set ends [lmap path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                           -slack_max $hold_target -sort_by_slack] {
  list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}]
set holds {}
set skipped 0
foreach end $ends {
  lassign $end name hold
  set pin [pin_named $name]
  if {$pin eq ""} {
    puts [format "patch: hold %.1f ps at %s left, not a pin" $hold $name]
    incr skipped
    continue
  }
  # an endpoint with no setup check (a false path) reads as infinite slack
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup]} {
    set setup 1e30
  }
  if {$setup < $hold_setup_guard || [llength $holds] >= $hold_most} {
    puts [format "patch: hold %.1f ps at %s left, setup slack %.1f ps" $hold $name $setup]
    incr skipped
    continue
  }
  lappend holds [list $name $hold]
}
puts "patch: [llength $holds] endpoints under $hold_target ps of hold take a buffer, $skipped left"
if {![dict size $nets] && ![dict size $cap_nets] && ![llength $holds]} {
  save_stage 5_patch
  exit
}

remove_fillers
global_route -start_incremental

# cells before the edit, to find the new buffers (insert_buffer may add a number to the names that it is given)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# location of a pin or port (um)
proc pin_xy {pin} {
  if {[get_property $pin is_port]} {
    set box [[sta::sta_to_db_port $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  return [list $x $y]
}

# The far loads of each net are those within 10% of the limit. Where some loads stay near the driver, the buffer
# stands at the far loads' centre; where every load is far (a long net to one load), it stands halfway between
# the driver and them, so that the weak driver sees half the wire.
set slew_cell [lindex [get_lib_cells BUFx8_ASAP7_75t_R] 0]
set index 0
dict for {name limit} $nets {
  set net [get_nets $name]
  set all [get_pins -of_objects $net -filter "direction==input"]
  set loads {}
  set xs 0.0
  set ys 0.0
  foreach pin $all {
    if {[get_property $pin slew_max] > 0.9 * $limit} {
      lappend loads $pin
      lassign [pin_xy $pin] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
  }
  set count [llength $loads]
  set x [expr {$xs / $count}]
  set y [expr {$ys / $count}]
  set where "at the far loads' centre"
  if {$count == [llength $all]} {
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction==output"] \
                   [get_ports -quiet -of_objects $net -filter "direction==input"]]
    lassign [pin_xy [lindex $drivers 0]] dx dy
    set x [expr {($x + $dx) / 2}]
    set y [expr {($y + $dy) / 2}]
    set where "halfway from the driver"
  }
  set x [ord::dbu_to_microns [expr {round($x)}]]
  set y [ord::dbu_to_microns [expr {round($y)}]]
  incr index
  insert_buffer -buffer_cell $slew_cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name slew_buffer_$index -net_name slew_net_$index
  puts [format "patch: net %s, %d of %d loads over %.0f ps behind slew_buffer_%d %s, %.2f %.2f um" $name $count \
    [llength $all] [expr {0.9 * $limit}] $index $where $x $y]
}

# The farther half of each capacitance net's loads, by distance from the driver, goes behind a buffer at their centre;
# a net of one load gets its buffer halfway, as above.
dict for {name item} $cap_nets {
  lassign $item driver limit cap
  set net [get_nets $name]
  lassign [pin_xy [get_pins $driver]] dx dy
  set ranked {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [pin_xy $pin] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $pin $x $y]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set count [expr {max(1, [llength $ranked] / 2)}]
  set loads {}
  set xs 0.0
  set ys 0.0
  foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    lassign $entry - pin x y
    lappend loads $pin
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set x [expr {$xs / $count}]
  set y [expr {$ys / $count}]
  set where "at the far loads' centre"
  if {$count == [llength $ranked]} {
    set x [expr {($x + $dx) / 2}]
    set y [expr {($y + $dy) / 2}]
    set where "halfway from the driver"
  }
  set x [ord::dbu_to_microns [expr {round($x)}]]
  set y [ord::dbu_to_microns [expr {round($y)}]]
  incr index
  insert_buffer -buffer_cell $slew_cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name slew_buffer_$index -net_name slew_net_$index
  puts [format "patch: net %s, driver %s at %.2f fF against %.2f fF, %d of %d loads behind slew_buffer_%d %s, %.2f %.2f um" \
    $name $driver $cap $limit $count [llength $ranked] $index $where $x $y]
}

# a hold buffer in front of each endpoint, at the endpoint
set hold_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_R] 0]
set index 0
foreach item $holds {
  lassign $item name hold
  set pin [pin_named $name]
  lassign [pin_xy $pin] x y
  set x [ord::dbu_to_microns [expr {round($x)}]]
  set y [ord::dbu_to_microns [expr {round($y)}]]
  incr index
  insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin] -load_pins $pin -location [list $x $y] \
    -buffer_name hold_buffer_$index -net_name hold_net_$index
  puts [format "patch: hold %.1f ps at %s behind hold_buffer_%d" $hold $name $index]
}

global_connect
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts $inst
  }
}
set new_cells [lmap inst $new_insts {$inst getName}]
puts "patch: [llength $new_cells] new cells"

# Only the new buffers move: every other cell is locked while they are legalized, with one site free on each
# side (see flow/eco.tcl on DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set padded [get_cells $new_cells]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets on the new buffers, each split net and the one that each buffer drives, lose their wires
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_patch_congestion.rpt
route_eco $block $build_dir 5_patch

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 5_patch
