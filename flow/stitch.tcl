source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/tree.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

read_db $build_dir/3_place.odb
set_thread_count $threads
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# half-perimeter length of a net in um, from its pins
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($width + $height) / $::dbu}]
}

# scan flops and the ones kept off the chains
set flops {}
set kept_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set kept 0
  foreach pattern $scan_kept_out {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {$kept} {
    lappend kept_out $inst
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
puts "stitch: $flop_count scan flops, [llength $kept_out] kept off the chains"

# wire of the nets that will carry the chains, before stitching
set scan_nets [dict create]
foreach entry $flops {
  set net [[[lindex $entry 0] findITerm QN] getNet]
  dict set scan_nets [$net getName] $net
}
set length_before 0.0
dict for {name net} $scan_nets {
  set length_before [expr {$length_before + [net_length $net]}]
}

# The phase counter and other flops kept out must count during shift, so scan enable and scan input are tied
# low. The swap put them on scan_en, which would load each one from its own output in shift.
if {[llength $kept_out]} {
  set tie [odb::dbInst_create $block [$db findMaster $tie_low] scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation {*}[[lindex $kept_out 0] getLocation]
  $tie setPlacementStatus PLACED
  foreach inst $kept_out {
    foreach pin {SE SI} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $tie_net
    }
    puts "stitch: [$inst getName] kept off the chains, SE and SI tied low"
  }
}

# segment sizes, within one flop of each other
set segments 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr segments
  }
}
set base [expr {$flop_count / $segments}]
set extra [expr {$flop_count % $segments}]
set sizes {}
for {set i 0} {$i < $segments} {incr i} {
  lappend sizes [expr {$base + ($i < $extra)}]
}

# Bands of rows up (or down), each band crossed in the other direction to the last. A band of height b over
# flops of area a each costs about a/b across and b/3 up and down a link, so b is the square root of 3a.
proc serpentine {items upward} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) *
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1) / [llength $items]}]
  set band [expr {max($::row_height, $::row_height * round(sqrt(3.0 * $area) / $::row_height))}]
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    set rank [expr {$upward ? $row : -$row}]
    lappend keyed [list [expr {$rank * 100000000 + $along}] $item]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the net after a chain of buffers, and the pin it ends on
proc follow {net} {
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}

set chains {}
if {![llength $blocks]} {
  # Each segment takes a strip of equal flop count. It runs up the half of the strip nearer its scan input and
  # down the other half, so that both ends lie near the pins on the south edge.
  set order {}
  for {set j 0} {$j < $segments} {incr j} {
    set input [center [$block findBTerm "scan_in\[$j\]"]]
    set output [center [$block findBTerm "scan_out\[$j\]"]]
    lappend order [list $j [expr {([lindex $input 0] + [lindex $output 0]) / 2}] $input $output]
  }
  set order [lsort -integer -index 1 $order]
  set by_x [lsort -integer -index 1 $flops]
  set start 0
  foreach entry $order size $sizes {
    lassign $entry j - input output
    set strip [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {$size / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    if {[lindex $input 0] <= [lindex $output 0]} {
      set path [concat [serpentine $west 1] [serpentine $east 0]]
    } else {
      set path [concat [serpentine $east 1] [serpentine $west 0]]
    }
    dict set chains $j [dict create input "scan_in\[$j\]" output "scan_out\[$j\]" path $path]
  }
} else {
  # The top's flops are ordered along a snake of columns from the west edge eastwards and cut into equal
  # pieces. Piece k goes to chain k, whose lockup latch stands at the mouth of slice k/16, so the chains that
  # reach furthest east take the flops furthest east.
  set column_width [expr {round($scan_column * $dbu)}]
  proc snake {items} {
    set keyed {}
    foreach entry $items {
      lassign $entry inst x y
      set column [expr {$x / $::column_width}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list [expr {$column * 100000000 + $along}] $entry]
    }
    return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  }

  # clock branch of every flop
  set branch [dict create]
  set core_flops {}
  set range_flops {}
  foreach entry $flops {
    set inst [lindex $entry 0]
    set group [clock_branch $inst $scan_clock_heads]
    dict set branch [$inst getName] $group
    if {[string match $scan_range_head $group]} {
      lappend range_flops $entry
    } else {
      lappend core_flops $entry
    }
  }
  puts "stitch: [llength $core_flops] core flops and [llength $range_flops] range flops"

  # The range flops go to the westmost segments, at most half of each, behind that segment's core flops. No scan
  # input or core flop then feeds a range flop but through a lockup latch.
  set range_snake [snake $range_flops]
  set range_share [expr {max(1, $base / 2)}]
  set range_pieces {}
  for {set k 0} {$k < $segments} {incr k} {
    set count [expr {min($range_share, [llength $range_snake])}]
    lappend range_pieces [lrange $range_snake 0 [expr {$count - 1}]]
    set range_snake [lrange $range_snake $count end]
  }
  if {[llength $range_snake]} {
    error "stitch: [llength $range_snake] range flops left over"
  }

  set snake [snake $core_flops]
  set start 0
  for {set k 0} {$k < $segments} {incr k} {
    set range_piece [lindex $range_pieces $k]
    set size [expr {[lindex $sizes $k] - [llength $range_piece]}]
    set path [lrange $snake $start [expr {$start + $size - 1}]]
    incr start $size

    # the slice segment that the netlist joins to this scan input, and the scan output it leaves by
    set head [follow [[$block findBTerm "scan_in\[$k\]"] getNet]]
    set mouth ""
    foreach iterm [$head getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        set mouth $iterm
      }
    }
    if {$mouth eq ""} {
      error "stitch: scan_in\[$k\] reaches no slice scan input"
    }
    set slice [$mouth getInst]
    set pin [[$mouth getMTerm] getName]
    set segment [string range $pin 8 end-1]
    set tail [follow [[$slice findITerm "scan_out\[$segment\]"] getNet]]
    set output [[lindex [$tail getBTerms] 0] getName]

    # the latch stands in the channel row just under the slice pin
    lassign [center $mouth] mouth_x mouth_y
    set latch_at [list $mouth_x [expr {[[$slice getBBox] yMin] - $row_height}]]
    set port_at [center [$block findBTerm "scan_in\[$k\]"]]
    set forward [expr {[distance $port_at [lrange [lindex $path 0] 1 2]] + [distance [lrange [lindex $path end] 1 2] $latch_at]}]
    set reverse [expr {[distance $port_at [lrange [lindex $path end] 1 2]] + [distance [lrange [lindex $path 0] 1 2] $latch_at]}]
    if {$reverse < $forward} {
      set path [lreverse $path]
    }

    # flops of one clock branch kept together, in the order in which the branches first appear
    set order {}
    set grouped [dict create]
    foreach entry $path {
      set group [dict get $branch [[lindex $entry 0] getName]]
      if {$group ni $order} {
        lappend order $group
      }
      dict lappend grouped $group $entry
    }
    set path {}
    foreach group $order {
      set path [concat $path [dict get $grouped $group]]
    }
    set path [concat $path $range_piece]
    dict set chains $k [dict create input "scan_in\[$k\]" output $output path $path head $head mouth $mouth \
      slice [$slice getName] segment $segment latch_at $latch_at]
  }
}

# A segment never ends on a synchronizer flop, so the last other flop is moved to the end.
dict for {index chain} $chains {
  set path [dict get $chain path]
  set last [llength $path]
  while {$last > 0 && [string match $scan_synchronizer [[lindex $path $last-1 0] getName]]} {
    incr last -1
  }
  if {$last == 0} {
    error "stitch: segment $index holds synchronizer flops only"
  }
  if {$last < [llength $path]} {
    set moved [lindex $path $last-1]
    set path [concat [lreplace $path $last-1 $last-1] [list $moved]]
    puts "stitch: segment $index ends on [[lindex $moved 0] getName] instead of a synchronizer"
    dict set chains $index path $path
  }
}

# links, scan input to first flop and each output to the next scan input
set latches 0
dict for {index chain} $chains {
  set path [dict get $chain path]
  if {[llength $blocks]} {
    set net [dict get $chain head]
    [dict get $chain mouth] disconnect
  } else {
    set net [[$block findBTerm [dict get $chain input]] getNet]
  }
  set previous ""
  set inner {}
  foreach entry $path {
    set inst [lindex $entry 0]

    # Where the chain passes to another clock branch, a lockup latch clocked with the flop before it holds the bit
    # for half a clock, which covers the skew between the branches in every mode.
    if {[llength $blocks] && $previous ne ""
        && [dict get $branch [$previous getName]] ne [dict get $branch [$inst getName]]} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_${index}_[llength $inner]]
      set output [odb::dbNet_create $block scan_lockup_output_${index}_[llength $inner]]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      dict set scan_nets [$output getName] $output
      lappend inner [list [$inst getName] [$latch getName]]
      set net $output
      incr latches
    }

    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }
  dict set chains $index inner $inner

  if {[llength $blocks]} {
    # Each lockup latch is clocked with its segment's last flop and opens while that clock is low, so the
    # top's bit reaches the slice half a test clock later and holds until the slice's own pulse.
    set last [lindex $path end 0]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_$index]
    set output [odb::dbNet_create $block scan_lockup_output_$index]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    [dict get $chain mouth] connect $output
    lassign [dict get $chain latch_at] x y
    $latch setLocation [expr {$x - [[$latch getMaster] getWidth] / 2}] $y
    $latch setPlacementStatus PLACED
    dict set scan_nets scan_lockup_output_$index $output
    dict set chains $index latch [$latch getName]
    incr latches
  } else {
    # the scan output leaves its tie cell for a buffer behind the last flop, beside the port
    set port [$block findBTerm [dict get $chain output]]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tied
    lassign [center $port] x y
    set core [$block getCoreArea]
    $buffer setLocation [expr {max($x, [$core xMin])}] [expr {max($y, [$core yMin])}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect

# legal placement of the latches and the tie
# The legalizer puts every cell back in its row's orientation, so the mirroring of placement is done again.
detailed_placement
optimize_mirroring
check_placement -verbose

set length_after 0.0
dict for {name net} $scan_nets {
  set length_after [expr {$length_after + [net_length $net]}]
}
puts [format "stitch: %d segments, %d lockup latches, scan nets %.1f um before and %.1f um after, %.1f um added" \
  $segments $latches $length_before $length_after [expr {$length_after - $length_before}]]

# the slice's map, for the top's chains
if {[llength $blocks]} {
  set slice_map [dict create]
  set file [open $slice_dir/chains.txt]
  foreach line [split [read $file] \n] {
    set fields [split [string trim $line] " "]
    if {[lindex $fields 0] eq "segment"} {
      set current [dict get [lrange $fields 2 end] input]
      dict set slice_map $current {}
    } elseif {[llength $fields] == 3} {
      dict lappend slice_map $current $fields
    }
  }
  close $file
}

# chain map
# Each element is listed by its name in the netlist, with its cell and 1 where it holds the complement of the bit
# given at the scan input.
set map [open $build_dir/chains.txt w]
set lengths {}
dict for {index chain} $chains {
  set inverted 0
  set lines {}
  set path [dict get $chain path]
  set inner [expr {[dict exists $chain inner] ? [dict get $chain inner] : {}}]
  foreach entry $path {
    set inst [lindex $entry 0]
    foreach pair $inner {
      if {[lindex $pair 0] eq [$inst getName]} {
        lappend lines [list [lindex $pair 1] $lockup_latch $inverted]
      }
    }
    set inverted [expr {!$inverted}]
    lappend lines [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $inverted]
  }
  set links 0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    incr links [distance [lrange $from 1 2] [lrange $to 1 2]]
  }
  if {[llength $blocks]} {
    lappend lines [list [dict get $chain latch] $lockup_latch $inverted]
    set slice [dict get $chain slice]
    set segment_input "scan_in\[[dict get $chain segment]\]"
    if {![dict exists $slice_map $segment_input]} {
      error "stitch: the slice's map has no segment from $segment_input"
    }
    set slice_flops 0
    foreach element [dict get $slice_map $segment_input] {
      lassign $element name cell polarity
      lappend lines [list $slice/$name $cell [expr {$polarity ^ $inverted}]]
      incr slice_flops
    }
    set total [expr {[llength $path] + $slice_flops}]
    set summary [list chain $index input [dict get $chain input] output [dict get $chain output] \
      top_flops [llength $path] latch [dict get $chain latch] slice $slice slice_input $segment_input \
      flops $total output_inverted [lindex $lines end 2]]
  } else {
    set total [llength $path]
    set summary [list segment $index input [dict get $chain input] output [dict get $chain output] \
      flops $total output_inverted $inverted]
  }
  lappend lengths $total
  puts $map [join $summary " "]
  foreach line $lines {
    puts $map "  [join $line { }]"
  }
  puts [format "stitch: %s, %.1f um from flop to flop" [join $summary " "] [expr {double($links) / $dbu}]]
}
close $map
puts "stitch: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

save_stage 3_scan
