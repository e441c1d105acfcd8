set design $::env(DESIGN)
set database $::env(DATABASE)
set root [file normalize [file join [file dirname [info script]] .. ..]]

# floorplan and scan targets
set targets [dict create \
  svc_slice [dict create utilization 54.0 tolerance 3.0 max_layer M6 pin_layer M5 chains 16 latches 0 spread 0.02 \
    macros {fakeram_256x64 4 fakeram_32x46 1 fakeram7_256x32 1 fakeram7_64x28 1}] \
  svc_top [dict create max_layer M7 chains 64 latches 1 segments 16 spread 0.02 channel 12.0 \
    macros {fakeram7_256x32 2 fakeregfile_128x64 2 svc_slice 4}]]

set passed 0
set failed {}
set open {}

proc verdict {} {
  global design passed failed open
  if {[llength $failed]} {
    puts "FLOORPLAN FAIL $design: $passed passed, failed: [join $failed {, }]"
    exit 1
  } elseif {[llength $open]} {
    puts "FLOORPLAN OPEN $design: $passed passed, pending: [join $open {, }]"
  } else {
    puts "FLOORPLAN PASS $design: $passed passed"
  }
  exit 0
}

# anything that can't be read fails the whole check
proc unreadable {text} {
  global failed
  puts "FAIL $text"
  lappend failed unreadable
  verdict
}

proc result {item ok text} {
  global design pending passed failed open
  if {$ok} {
    puts "PASS $item: $text"
    incr passed
    return
  }
  set key floorplan/$design/$item
  if {[dict exists $pending $key]} {
    puts "FAIL $item: $text (pending: [dict get $pending $key])"
    if {$item ni $open} {
      lappend open $item
    }
  } else {
    puts "FAIL $item: $text"
    if {$item ni $failed} {
      lappend failed $item
    }
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# side of a macro that its signal pins lie on
proc pin_side {inst} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return none
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set distances [list west [expr {$x - $x1}] east [expr {$x2 - $x}] south [expr {$y - $y1}] north [expr {$y2 - $y}]]
  set side none
  set nearest inf
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}

proc first_names {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown {, }]
}

if {![dict exists $targets $design]} {
  unreadable "no targets for level $design"
}
set target [dict get $targets $design]

# pending rows
# A failed item with a row floorplan/DESIGN/ITEM in signoff/pending is still printed as FAIL, but leaves the
# run open instead of failing it. Nothing that can't be read is ever pending.
set pending [dict create]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$root/signoff/pending"}]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(floorplan/\S+)\s+(.*\S)} $line - key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}

# flow settings of the level
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) [file dirname [file normalize $database]]
}
# The level's settings may build on the flow's common procedures (the top wraps mark_dont_use).
if {[catch {source $root/flow/common.tcl; source $root/flow/$design/setup.tcl} message]} {
  unreadable "flow settings of $design: $message"
}
if {[catch {source $root/flow/tree.tcl} message]} {
  unreadable "clock procedures of the flow: $message"
}
if {![info exists scan_clock_heads]} {
  set scan_clock_heads {}
}

if {![file readable $database]} {
  unreadable "database $database is missing"
}
if {[catch {read_db $database} message]} {
  unreadable "database $database: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
puts "level $design, database $database"

# macros by master
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros [$master getName] $inst
  }
}
dict for {name count} [dict get $target macros] {
  set found [expr {[dict exists $macros $name] ? [llength [dict get $macros $name]] : 0}]
  if {$found != $count} {
    unreadable "$found instances of $name, $count expected"
  }
}
foreach inst [concat {*}[dict values $macros]] {
  if {![$inst isPlaced]} {
    unreadable "macro [$inst getName] is not placed"
  }
}

# utilization
# standard cells, taps and macros over the core area
# Fillers are left out, since on a routed level they cover nearly every free site.
if {[dict exists $target utilization]} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  lassign $core x1 y1 x2 y2
  set percent [expr {100.0 * $area / (double($x2 - $x1) * ($y2 - $y1))}]
  set goal [dict get $target utilization]
  set tolerance [dict get $target tolerance]
  result utilization [expr {abs($percent - $goal) <= $tolerance}] \
    [format "%.1f%% of the core, target %.0f%% +- %.0f points (flow setting %.0f%%)" \
      $percent $goal $tolerance [expr {100.0 * $utilization}]]
}

# keep-outs
# the flow cuts the rows around each macro by the halo, so a row that reaches into the halo means no keep-out
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
set rows {}
foreach row [$block getRows] {
  lappend rows [box_of [$row getBBox]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box_of [$blockage getBBox]]
}
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    lappend cells [list [$inst getName] [box_of [$inst getBBox]]]
  }
}
foreach inst [concat {*}[dict values $macros]] {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set ring [list [expr {$x1 - $halo_dbu}] [expr {$y1 - $halo_dbu}] [expr {$x2 + $halo_dbu}] [expr {$y2 + $halo_dbu}]]
  set kept [expr {[$inst getHalo] ne "NULL"}]
  foreach blockage $blockages {
    if {[overlaps $blockage $ring]} {
      set kept 1
    }
  }
  set open_rows 0
  foreach row $rows {
    if {[overlaps $row $ring]} {
      incr open_rows
    }
  }
  if {!$open_rows} {
    set kept 1
  }
  set intruders {}
  foreach cell $cells {
    if {[overlaps [lindex $cell 1] $ring]} {
      lappend intruders [lindex $cell 0]
    }
  }
  set name [$inst getName]
  if {!$kept} {
    result keepout 0 "$name has no halo, no blockage and $open_rows rows inside its $halo um keep-out"
  } elseif {[llength $intruders]} {
    result keepout 0 "$name has [llength $intruders] cells inside its $halo um keep-out: [first_names $intruders]"
  } else {
    result keepout 1 "$name clear for $halo um"
  }
}

# pin sides
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [box_of $box]]
    }
  }
  return $boxes
}

proc on_edge {box side} {
  global die
  lassign $box x1 y1 x2 y2
  lassign $die die_x1 die_y1 die_x2 die_y2
  switch $side {
    west {return [expr {$x1 == $die_x1}]}
    east {return [expr {$x2 == $die_x2}]}
    south {return [expr {$y1 == $die_y1}]}
    north {return [expr {$y2 == $die_y2}]}
  }
}

# each group: name patterns, edge, layer, and the span of that edge it must stay in
if {$design eq "svc_slice"} {
  lassign $die x1 y1 x2 y2
  set pin_groups [list [list all {*} south [dict get $target pin_layer] $x1 $x2]]
} else {
  lassign $die x1 y1 x2 y2
  set west_end $x2
  foreach inst [dict get $macros svc_slice] {
    set west_end [expr {min($west_end, [[$inst getBBox] xMin])}]
  }
  set pin_groups [list \
    [list west {clk_core clk_range core_rst_n range_rst_n cmd_* range_* scan_*} west $pin_layer_west $y1 $y2] \
    [list axi {m_axi_*} south $pin_layer_south $x1 $west_end]]
}

set grouped {}
foreach group $pin_groups {
  lassign $group label patterns side layer from to
  set total 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    lappend grouped $name
    incr total
    set boxes [pin_boxes $bterm]
    if {![llength $boxes]} {
      lappend wrong "$name (not placed)"
      continue
    }
    foreach entry $boxes {
      lassign $entry pin_layer box
      lassign $box bx1 by1 bx2 by2
      if {$side in {south north}} {
        set inside [expr {$bx1 >= $from && $bx2 <= $to}]
      } else {
        set inside [expr {$by1 >= $from && $by2 <= $to}]
      }
      if {![on_edge $box $side] || $pin_layer ne $layer || !$inside} {
        lappend wrong "$name ($pin_layer at [format %.3f [microns $bx1]] [format %.3f [microns $by1]])"
        break
      }
    }
  }
  set span [format "%.1f-%.1f um" [microns $from] [microns $to]]
  if {!$total} {
    unreadable "no pins match [join $patterns { }]"
  }
  result pins [expr {![llength $wrong]}] \
    "$label: [expr {$total - [llength $wrong]}] of $total pins on the $side edge ($span) on $layer[expr {[llength $wrong] ? ", off: [first_names $wrong]" : ""}]"
}
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    lappend stray [$bterm getName]
  }
}
if {[llength $stray]} {
  result pins 0 "[llength $stray] pins in no edge group: [first_names $stray]"
}

# macro orientation
# every kit SRAM has its pins on one edge; the placed side is read from the pins themselves
proc facing {inst wanted} {
  set side [pin_side $inst]
  result orientation [expr {$side eq $wanted}] \
    "[$inst getName] ([[$inst getMaster] getName], [$inst getOrient]) pins face $side, $wanted wanted"
}

if {$design eq "svc_slice"} {
  # cache banks: two columns, each facing the channel between them
  set banks [dict get $macros fakeram_256x64]
  set middle 0.0
  foreach bank $banks {
    lassign [box_of [$bank getBBox]] x1 y1 x2 y2
    set middle [expr {$middle + ($x1 + $x2) / 2.0 / [llength $banks]}]
  }
  set west_column {}
  set east_column {}
  foreach bank $banks {
    lassign [box_of [$bank getBBox]] x1 y1 x2 y2
    if {($x1 + $x2) / 2.0 < $middle} {
      lappend west_column $bank
    } else {
      lappend east_column $bank
    }
  }
  if {![llength $west_column] || ![llength $east_column]} {
    result orientation 0 "cache banks stand in one column, so there is no channel between them"
  } else {
    set channel_x1 [tcl::mathfunc::max {*}[lmap bank $west_column {[$bank getBBox] xMax}]]
    set channel_x2 [tcl::mathfunc::min {*}[lmap bank $east_column {[$bank getBBox] xMin}]]
    puts [format "note: cache channel %.1f um wide" [microns [expr {$channel_x2 - $channel_x1}]]]
    foreach bank $west_column {
      facing $bank east
    }
    foreach bank $east_column {
      facing $bank west
    }
  }
}

# grid copy (slice) and grid macros (top) face east, into the logic beside them
foreach grid [dict get $macros fakeram7_256x32] {
  facing $grid east
}

# routing layers
set max_layer_target [dict get $target max_layer]
set level [$block getMaxRoutingLayer]
set recorded [expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "none"}]
result layers [expr {$recorded eq $max_layer_target && $max_layer eq $max_layer_target}] \
  "highest signal layer $recorded in the database and $max_layer in the flow settings, $max_layer_target wanted"
set top_level [[$tech findLayer $max_layer_target] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach entry [pin_boxes $bterm] {
    set layer [$tech findLayer [lindex $entry 0]]
    set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
    # the top's M8 and M9 carry supply only
    if {[$layer getRoutingLevel] > $top_level && ($signal || $design eq "svc_slice")} {
      lappend high "[$bterm getName] on [$layer getName]"
      break
    }
  }
}
if {$design eq "svc_slice"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set above {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
          dict incr above [$layer getName]
        }
      }
    }
    dict for {name count} $above {
      lappend high "[$net getName] has $count wires on $name"
    }
  }
}
result layers [expr {![llength $high]}] \
  "[expr {[llength $high] ? [first_names $high] : "no pin or supply wire"}] above $max_layer_target"

# top channels
if {[dict exists $target channel]} {
  set limit [dict get $target channel]
  set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $macros svc_slice]]
  set widths {}
  set south [expr {[tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMin}]] - [lindex $core 1]}]
  lappend widths "south [format %.2f [microns $south]]"
  set widest $south
  foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
    lappend widths "[$left getName]-[$right getName] [format %.2f [microns $gap]]"
    set widest [expr {max($widest, $gap)}]
  }
  result channel [expr {[microns $widest] <= $limit + 1e-6}] "widths in um: [join $widths {, }], at most $limit"
}

# scan chains
# A chain runs from scan_in[k] to scan_out[k] through scan flops, linked SI to output, through buffers, inverters and
# lockup latches, and at the top through one slice segment (slice pin scan_in[j] to scan_out[j]). The slice segment's
# length comes from the slice's chain map.
set scan_flops [dict create]
set kept_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  set kept 0
  foreach pattern $scan_kept_out {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
    }
  }
  if {$kept} {
    lappend kept_out $inst
  } else {
    dict set scan_flops [$inst getName] 1
  }
}
set through {BUF* INV* HB* DHL* DLL*}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc passes_through {iterm} {
  global through
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [[$iterm getMTerm] getName] in {CLK SE}} {
    return 0
  }
  foreach pattern $through {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# the scan inputs and scan outputs reached from a net through buffers and latches, each with the latches passed
proc reach {net} {
  global scan_flops
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current latches
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] {} $latches]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [dict exists $scan_flops [$inst getName]]} {
        lappend found [list flop $inst {} $latches]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list segment $inst $pin $latches]
      } elseif {[passes_through $iterm]} {
        set latch [string match D?L* [[$inst getMaster] getName]]
        lappend queue [list [output_net $inst] [expr {$latches + $latch}]]
      }
    }
  }
  return $found
}

# slice segment lengths by scan input, from the slice's chain map
proc slice_segment_lengths {} {
  global target slice_dir
  set lengths [dict create]
  set map_path $slice_dir/chains.txt
  if {[catch {open $map_path} file]} {
    unreadable "slice chain map: $file"
  }
  foreach line [split [read $file] \n] {
    set fields [split [string trim $line] " "]
    if {[lindex $fields 0] eq "segment"} {
      set summary [lrange $fields 2 end]
      dict set lengths [dict get $summary input] [dict get $summary flops]
    }
  }
  close $file
  if {[dict size $lengths] != [dict get $target segments]} {
    unreadable "slice chain map $map_path holds [dict size $lengths] segments, [dict get $target segments] expected"
  }
  return $lengths
}

set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend inputs [$bterm getName]
  }
}
set inputs [lsort -dictionary $inputs]
set on_chain [dict create]
set segments [dict create]
set lengths {}
set broken {}
set latch_counts {}
set latch_misses {}
set synchronizer_ends {}
foreach input $inputs {
  set index [string range $input 8 end-1]
  set length 0
  set latches 0
  set last ""
  set previous ""
  set entered {}
  set net [[$block findBTerm $input] getNet]
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "ends on an unconnected pin after $length flops"
      break
    }
    set stops [reach $net]
    if {[llength $stops] != 1} {
      set end "reaches [llength $stops] scan inputs or ports after $length flops"
      break
    }
    lassign [lindex $stops 0] kind object pin passed
    incr latches $passed

    # a lockup latch stands wherever a chain passes to another clock branch and ahead of each slice segment
    set wanted_latches 0
    if {$kind eq "segment" && $previous ne ""} {
      set wanted_latches [dict get $target latches]
    } elseif {$kind eq "flop" && $previous ne ""
              && [clock_branch $previous $scan_clock_heads] ne [clock_branch $object $scan_clock_heads]} {
      set wanted_latches 1
    }
    if {$passed != $wanted_latches} {
      lappend latch_misses "$input before [expr {$kind eq "port" ? $object : [$object getName]}]: $passed latches, $wanted_latches wanted"
    }
    set previous [expr {$kind eq "flop" ? $object : ""}]

    switch $kind {
      port {
        set end [expr {$object eq "scan_out\[$index\]" ? "complete" : "ends at $object"}]
      }
      flop {
        if {[dict exists $on_chain [$object getName]]} {
          set end "loops back at [$object getName] after $length flops"
          break
        }
        dict set on_chain [$object getName] 1
        incr length
        set last [$object getName]
        set net [output_net $object]
      }
      segment {
        set key "[$object getName] $pin"
        if {[dict exists $segments $key]} {
          set end "enters slice segment $key a second time"
          break
        }
        dict set segments $key 1
        if {$last ne "" && [string match $scan_synchronizer $last]} {
          lappend synchronizer_ends "$input before $key on $last"
        }
        set last ""
        lappend entered $pin
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
  }
  if {$end eq "complete"} {
    lappend lengths [list $length $entered]
    lappend latch_counts $latches
    if {$last ne "" && [string match $scan_synchronizer $last]} {
      lappend synchronizer_ends "$input on $last"
    }
  } else {
    lappend broken "$input $end"
  }
}

set self_held 0
foreach name [dict keys $scan_flops] {
  set inst [$block findInst $name]
  set si [[$inst findITerm SI] getNet]
  if {$si ne "NULL" && $si eq [output_net $inst]} {
    incr self_held
  }
}

# flops kept off the chains must count through shift, so both their scan pins are tied low
set loose {}
foreach inst $kept_out {
  foreach pin {SE SI} {
    set net [[$inst findITerm $pin] getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend loose "[$inst getName]/$pin"
    }
  }
}

set wanted [dict get $target chains]
set flop_count [dict size $scan_flops]
if {![llength $inputs]} {
  result chains 0 "no scan_in pins"
} elseif {$self_held} {
  result chains 0 "not stitched yet: $self_held of $flop_count scan flops hold their own output on SI, [llength $lengths] of $wanted chains complete"
} else {
  # whole chains at the top, with the slice segment that each one enters
  if {[dict exists $target segments]} {
    set segment_lengths [slice_segment_lengths]
  }
  set totals {}
  foreach entry $lengths {
    lassign $entry length entered
    foreach pin $entered {
      incr length [dict get $segment_lengths $pin]
    }
    lappend totals $length
  }
  set lengths $totals
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  set spread [expr {$longest ? double($longest - $shortest) / $longest : 0.0}]
  set span [expr {[dict exists $target segments] ? "across both levels" : "at this level"}]
  result chains [expr {[llength $lengths] == $wanted && ![llength $broken]}] \
    "[llength $lengths] complete chains of $wanted[expr {[llength $broken] ? ", broken: [first_names $broken]" : ""}]"
  result chains [expr {$longest > 0 && $spread <= [dict get $target spread]}] \
    [format "lengths %d to %d flops %s, spread %.2f%% of the longest, at most %.0f%%" \
      $shortest $longest $span [expr {100.0 * $spread}] [expr {100.0 * [dict get $target spread]}]]
  result chains [expr {[dict size $on_chain] == $flop_count}] \
    "[dict size $on_chain] of $flop_count scan flops on a chain, each once"
  set text "[lsort -unique -integer $latch_counts] lockup latches on a chain, [::tcl::mathop::+ 0 {*}$latch_counts] in all"
  append text ", [dict get $target latches] ahead of each slice segment and one at each change of clock branch"
  if {[llength $latch_misses]} {
    append text ", misses: [first_names $latch_misses]"
  }
  result chains [expr {[llength $latch_counts] && ![llength $latch_misses]}] $text
  result chains [expr {![llength $synchronizer_ends]}] \
    "[expr {[llength $synchronizer_ends] ? "segments end on a synchronizer: [first_names $synchronizer_ends]" : "no segment ends on a synchronizer"}]"
  if {[dict exists $target segments]} {
    set wanted_segments [expr {[dict get $target segments] * [llength [dict get $macros svc_slice]]}]
    result chains [expr {[dict size $segments] == $wanted_segments}] \
      "[dict size $segments] of $wanted_segments slice segments on a chain"
  }
}
# scan-only nets
# The scan inputs and the lockup latches must feed nothing but scan inputs, slice scan inputs and scan outputs,
# through buffers and latches, since the at-speed modes leave their paths without a setup check.
proc functional_loads {net} {
  global scan_flops
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [dict exists $scan_flops [$inst getName]]} {
        continue
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        continue
      } elseif {[passes_through $iterm]} {
        lappend queue [output_net $inst]
      } else {
        lappend found [$inst getName]/$pin
      }
    }
  }
  return $found
}
set scan_sources {}
foreach input $inputs {
  lappend scan_sources [list $input [[$block findBTerm $input] getNet]]
}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend scan_sources [list [$inst getName] [output_net $inst]]
  }
}
set functional {}
foreach source $scan_sources {
  lassign $source name net
  foreach load [functional_loads $net] {
    lappend functional "$name to $load"
  }
}
result chains [expr {[llength $inputs] && ![llength $functional]}] \
  "[llength $scan_sources] scan inputs and lockup latches feed [expr {[llength $functional] ? "functional loads: [first_names $functional]" : "only scan inputs and scan outputs"}]"

# scan enables
# Every flop on a chain must take its scan enable from the scan_en port through buffers only, since shift mode
# leaves out hold on data inputs that scan_en deselects (the crossings between the top's core and range registers).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en" && [$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return 0
}
set enable_cache [dict create]
set off_enable {}
foreach name [dict keys $scan_flops] {
  set net [[[$block findInst $name] findITerm SE] getNet]
  set key [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
  if {![dict exists $enable_cache $key]} {
    dict set enable_cache $key [expr {$net ne "NULL" && [from_scan_enable $net]}]
  }
  if {![dict get $enable_cache $key]} {
    lappend off_enable $name
  }
}
result chains [expr {[dict size $scan_flops] && ![llength $off_enable]}] \
  "[expr {[dict size $scan_flops] - [llength $off_enable]}] of [dict size $scan_flops] flops on the chains take scan_en through buffers[expr {[llength $off_enable] ? ", not: [first_names $off_enable]" : ""}]"

set names [lmap inst $kept_out {$inst getName}]
result chains [expr {![llength $loose]}] \
  "[llength $kept_out] flops kept off the chains ([expr {[llength $names] ? [first_names $names] : "none"}])[expr {[llength $loose] ? ", not tied low: [first_names $loose]" : ", scan pins tied low"}]"

verdict
