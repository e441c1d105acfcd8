# trunk and group trees
# clk_core runs from the west edge along the channel to the group gates at each mouth, and every gate output gets
# its own tree. The slices' clock pins are sinks of their group gates alone. The tree builder is not told the
# slices' latency, because it then strings some 300 delay buffers on the trunk, where the channel has no room for
# them. The balance below adds that delay at the leaves of the top's trees instead.
set detached [detach_macro_clocks $macros]

# group gates and the range clock multiplexer
# The wrappers hold the smallest cells, which cannot drive a slice's clock pin or a tree's root across the
# channel. Each slice gate stands under its slice's clock pin.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_test_control.u_gate_*.u_cell $name]} {
    $inst swapMaster [[ord::get_db] findMaster $group_gate]
  } elseif {$name eq "u_test_control.u_range_clock_mux.u_cell"} {
    $inst swapMaster [[ord::get_db] findMaster $range_clock_mux]
  }
}
foreach index {0 1 2 3} {
  lassign [[[$block findInst u_slice$index] findITerm clk_core] getAvgXY] - x y
  set gate [$block findInst u_test_control.u_gate_slice$index.u_cell]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - 10 * [[$gate getMaster] getHeight]}]
}

# lockup latches on the mouth clocks
# Only the latch ahead of each slice segment moves. A latch inside a top segment keeps the clock of the flop
# before it, whose branch it guards. A chain's last top flop is often in the west region or behind a clone of a functional clock gate, while its
# latch stands at a slice mouth up to 650 um away. Each such latch moves to the nearest mouth gate, which opens
# on the same top group phase, and clock gates left without loads are removed, so that the west tree stays
# inside the west region.
set west_edge [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu $west_width]}]
set mouth_clocks {}
foreach index {0 1 2 3} {
  set gate [$block findInst u_test_control.u_gate_top_mouth$index.u_cell]
  lappend mouth_clocks [list [lindex [$gate getLocation] 0] [[$gate findITerm GCLK] getNet]]
}
set moved 0
foreach latch [$block getInsts] {
  if {[[$latch getMaster] getName] ne $lockup_latch || ![regexp {^scan_lockup_\d+$} [$latch getName]]} {
    continue
  }
  set x [lindex [$latch getLocation] 0]
  set clock [$latch findITerm CLK]
  if {$x < $west_edge} {
    continue
  }
  set best {}
  foreach mouth $mouth_clocks {
    lassign $mouth gate_x net
    set distance [expr {abs($gate_x - $x)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {[$clock getNet] ne [lindex $best 1]} {
    $clock disconnect
    $clock connect [lindex $best 1]
    incr moved
  }
}
set removed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "clock: $moved lockup latches moved to mouth clocks, $removed clock gates without loads removed"

# the west gate at the middle of its registers
set west_gate [$block findInst u_test_control.u_gate_top_west.u_cell]
set west_clock [[$west_gate findITerm GCLK] getNet]
set sum_x 0
set sum_y 0
set count 0
foreach pin [tree_sinks $west_clock] {
  lassign [[$block findInst [file dirname $pin]] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
$west_gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
puts [format "clock: west gate at %.1f %.1f um for %d registers" \
  [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]] $count]

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -no_insertion_delay \
  -obstruction_aware -repair_clock_nets
attach_macro_clocks $detached
set_propagated_clock [all_clocks]
# Leaves along the channel and the trunk's wire to the west gate kept over 100 ps of slew at the slow corner after sizing.
for {set round 0} {$round < 2} {incr round} {
  split_slow_clock_nets $clock_split_slew $clock_split_buffer
}
# the slices leave rows only in the west region and the channel, so a buffer may travel far to a legal site
detailed_placement -max_displacement {2000 400}

# balance against the slices
# Each slice clocks its port registers its own latency after its clock pin, so every top register must see the
# clock that much after the slice pins, and the slice pins must see one arrival. Delay buffers go at the driver
# of every early leaf of the top's trees and between each early slice gate and its slice.
# The latency comes from the stage that the slice's views were written from (VIEWS_STAGE in the make file).
set latency_file [file normalize $build_dir/../svc_slice/$::env(VIEWS_STAGE).latency]
set slice_latency [slice_clock_latency $latency_file slow]
puts [format "clock: slice latency %.1f ps at the slow corner" $slice_latency]

# clock nets that drive registers, below a tree's root net
proc tree_leaves {net} {
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || (![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK")} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $registers]} {
    lappend leaves [list $net $registers]
  }
  return $leaves
}

# The first buffer takes only the leaf's own pins, since a leaf net can also feed the next level of the tree.
# Later buffers go behind the last one.
proc add_delay {entry count name} {
  lassign $entry driver pins offset
  lassign [$driver getAvgXY] - x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set block [ord::get_db_block]
  set first [lindex $pins 0]
  set first [[$block findInst [string range $first 0 [string last / $first]-1]] findITerm [file tail $first]]
  for {set i 0} {$i < $count} {incr i} {
    set tail [[$first getNet] getFirstOutput]
    if {$tail eq $driver} {
      set loads {}
      foreach pin $pins {
        lappend loads [get_pins $pin]
      }
      insert_buffer -buffer_cell $::balance_buffer -load_pins $loads -location $location \
        -buffer_name clock_balance_${name}_$i
    } else {
      insert_buffer -buffer_cell $::balance_buffer -net [[$tail getNet] getName] -location $location \
        -buffer_name clock_balance_${name}_$i
    }
  }
  return $entry
}

# every leaf by its driver and group gate, and each slice pin by its gate, whose arrival is taken the slice
# latency later
set entries {}
foreach group {west mouth0 mouth1 mouth2 mouth3} {
  set gate [[$block findInst u_test_control.u_gate_top_$group.u_cell] findITerm GCLK]
  foreach leaf [tree_leaves [$gate getNet]] {
    lassign $leaf net pins
    lappend entries [list [$net getFirstOutput] $pins 0.0 $gate]
  }
}
foreach index {0 1 2 3} {
  set gate [[$block findInst u_test_control.u_gate_slice$index.u_cell] findITerm GCLK]
  lappend entries [list $gate [list u_slice$index/clk_core] $slice_latency $gate]
}
set count [llength $entries]

proc entry_arrivals {entries} {
  estimate_parasitics -placement
  set arrivals {}
  foreach entry $entries {
    lassign $entry driver pins offset
    lappend arrivals [expr {[mean_arrival $pins slow] + $offset}]
  }
  set sorted [lsort -real $arrivals]
  puts [format "clock: %d leaves and slice pins from %.1f to %.1f ps, median %.1f ps" [llength $arrivals] \
    [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
  return $arrivals
}

# common delay at each group gate, up to the latest leaf of the strip
# The first pass assumes a long step, so that no group overshoots, and the second takes each gate's own step.
set groups [lsort -unique [lmap entry $entries {lindex $entry 3}]]
set common [dict create]
for {set pass 0} {$pass < 2} {incr pass} {
  set arrivals [entry_arrivals $entries]
  set target [tcl::mathfunc::max {*}$arrivals]
  foreach gate $groups {
    set latest 0.0
    foreach entry $entries arrival $arrivals {
      if {[lindex $entry 3] eq $gate} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
    if {$pass == 0} {
      dict set common $gate [list $latest 0]
      set step $first_step
    } else {
      lassign [dict get $common $gate] first number
      set step [expr {$number ? max(($latest - $first) / $number, 1.0) : $first_step}]
    }
    set number [expr {int(($target - $balance_window / 2 - $latest) / $step)}]
    if {$number <= 0} {
      continue
    }
    lassign [$gate getAvgXY] - x y
    for {set i 0} {$i < $number} {incr i} {
      insert_buffer -buffer_cell $balance_buffer -net [[$gate getNet] getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_common_[string map {. _} [[$gate getInst] getName]]_${pass}_$i
    }
    dict set common $gate [list [lindex [dict get $common $gate] 0] \
      [expr {[lindex [dict get $common $gate] 1] + $number}]]
  }
}

# leaf trim toward the latest leaf, with each leaf's own step from the second round on
# The target stays where the common delay left it, and a step counts as at least the minimum, so that a leaf
# that barely moved cannot take a long chain.
set steps [lrepeat $count 0.0]
set before [lrepeat $count 0.0]
set added [lrepeat $count 0]
set arrivals [entry_arrivals $entries]
set target [tcl::mathfunc::max {*}$arrivals]
for {set round 0} {$round < $balance_rounds} {incr round} {
  if {$round} {
    set arrivals [entry_arrivals $entries]
  }
  set inserted 0
  for {set i 0} {$i < $count} {incr i} {
    set arrival [lindex $arrivals $i]
    if {[lindex $added $i]} {
      lset steps $i [expr {max(($arrival - [lindex $before $i]) / [lindex $added $i], $minimum_step)}]
    }
    set gap [expr {$target - $balance_window / 2 - $arrival}]
    if {$gap < $balance_window / 2 || [lindex $added $i] >= $max_balance_buffers} {
      continue
    }
    set step [lindex $steps $i]
    set number [expr {$step > 0.0 ? int($gap / $step + 0.5) : int($gap / $first_step)}]
    set number [expr {max(1, min($number, $max_balance_buffers - [lindex $added $i]))}]
    add_delay [lindex $entries $i] $number ${i}_$round
    if {![lindex $added $i]} {
      lset before $i $arrival
    }
    lset added $i [expr {[lindex $added $i] + $number}]
    incr inserted $number
  }
  puts "clock: round $round added $inserted leaf buffers"
  if {!$inserted} {
    break
  }
}
set arrivals [entry_arrivals $entries]
