# the mean clock arrival at the registers, in ps at each loaded corner, for the top's balance against the slice
proc clock_latency_report {path} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set file [open $path w]
  dict for {corner seconds} $means {
    puts $file [format "%s %.1f" $corner [sta::time_sta_ui $seconds]]
  }
  close $file
}

# SRAM clock pins are taken off the net while the tree is built and hung on the nearest leaf afterwards, because
# the tree builder puts macros on a tree of their own and clocks them well ahead of the registers.
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach name {clk rclk wclk} {
      set pin [$inst findITerm $name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      lappend detached $pin [[$pin getNet] getName]
      $pin disconnect
    }
  }
  return $detached
}

# Each macro clock pin gets a buffer of its own, driven from the net that feeds the nearest leaf buffer, so that
# the macro is clocked with the leaf's registers. Hung on the leaf net itself, a macro pin at the far end took the
# leaf's clock-pin slew to 166 ps at TT on the routed slice.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set count 0
  foreach {pin name} $detached {
    # leaves of the net that the pin came from, so that a macro never moves behind a clock gate
    set pattern "^clknet_leaf_\\d+_[string map {. \\. [ \\[ ] \\]} $name](_regs)?$"
    lassign [$pin getAvgXY] - x y
    set best NULL
    set distance 0
    foreach net [$block getNets] {
      if {![regexp $pattern [$net getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "NULL" || $d < $distance} {
          set best $iterm
          set distance $d
        }
      }
    }
    if {$best eq "NULL"} {
      error "clock: no leaf of $name for [[$pin getInst] getName]"
    }

    # a copy of the leaf buffer at the macro's clock pin
    set leaf [$best getInst]
    set feed NULL
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set feed [$iterm getNet]
        set input [[$iterm getMTerm] getName]
      }
    }
    if {$feed eq "NULL"} {
      error "clock: leaf buffer [$leaf getName] has no input net"
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm $input] connect $feed
    [$buffer findITerm [[$best getMTerm] getName]] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
    puts [format "clock: %s from %s, leaf %.1f um away" [[$pin getInst] getName] [$feed getName] \
      [ord::dbu_to_microns $distance]]
  }
}

# the slice's mean register latency at one corner, as its clock stage wrote it
proc slice_clock_latency {path corner} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    if {[lindex $line 0] eq $corner} {
      return [lindex $line 1]
    }
  }
  error "no $corner latency in $path"
}

# clock arrival of a rising edge at a pin, in ps
proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "no clock arrival at $name"
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# register clock pins below a clock net, through the tree's buffers, inverters and clock gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# Each clock gate is split into copies that drive at most size sinks within span um (width plus height), placed
# at the middle of their sinks, so that no buffer is needed below a gate and its clock pin is timed next to its
# registers.
proc split_clock_gates {size span master} {
  set block [ord::get_db_block]
  set new_master [[ord::get_db] findMaster $master]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set outputs {}
  set copies 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y]
      }
    }
    $gate swapMaster $new_master
    set groups [split_by_location $sinks $size [ord::microns_to_dbu $span]]

    set part 0
    foreach group $groups {
      if {$part == 0} {
        set copy $gate
        set copy_net $net
      } else {
        set copy [odb::dbInst_create $block $new_master [$gate getName]_part$part]
        set copy_net [odb::dbNet_create $block [$net getName]_part$part]
        $copy_net setSigType CLOCK
        foreach name {CLK ENA SE} {
          [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        incr copies
      }
      set x 0
      set y 0
      foreach sink $group {
        lassign $sink iterm sink_x sink_y
        if {$part > 0} {
          $iterm disconnect
          $iterm connect $copy_net
        }
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
      set count [llength $group]
      $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
      $copy setPlacementStatus PLACED
      lappend outputs $copy_net
      incr part
    }
  }
  puts "clock: [llength $gates] gates split into [expr {[llength $gates] + $copies}] of $master"
  return $outputs
}

# halves of a list of {iterm x y}, cut across the longer side at the median until each is small enough
proc split_by_location {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

# Tree buffers whose sinks see more slew than the limit (ps, at the slow corner) take the next size, in at most two
# rounds. The clock-pin limit is 60 ps at TT, and slews at SS read 1.31 to 1.56 times those at TT on slice-7's clock
# gates, so the levels use 72 ps.
proc size_tree_buffers {limit} {
  set block [ord::get_db_block]
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  for {set round 1} {$round <= 2} {incr round} {
    set resized 0
    foreach inst [$block getInsts] {
      set size [lsearch $sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
          }
        }
      }
      if {$worst > $limit} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
        incr resized
      }
    }
    puts "clock: round $round, $resized tree buffers sized up for clock-pin slew"
    if {!$resized} {
      break
    }
  }
}

# the test gate, clock multiplexer or port at the head of a register's clock, traced up through buffers and clock gates
proc clock_branch {inst heads} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    foreach pattern $heads {
      if {[string match $pattern [$cell getName]]} {
        return [$cell getName]
      }
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return [$cell getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Register leaf nets whose sinks still see more slew than the limit are split. Each half of the sinks, by location
# along the net's longer side, gets a buffer of its own at its middle. Nets of the tree's upper levels, which drive
# only buffers, gates and slice clock pins, and nets of one sink are left to the tree's sizing: a repeater there
# delays every register below it (top-12 had five on the trunk, and its west gate saw the clock at 726 ps).
set clock_splits 0
proc split_slow_clock_nets {limit master} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set worst 0.0
    set sinks {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lappend sinks $iterm
      }
    }
    if {$worst > $limit && $registers > 0 && [llength $sinks] > 1} {
      lappend slow [list $net $sinks]
    }
  }
  set buffers 0
  foreach entry $slow {
    lassign $entry net sinks
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set keyed [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
    foreach part $parts {
      set sum_x 0
      set sum_y 0
      foreach iterm $part {
        lassign [$iterm getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $part]}]
      set y [expr {$sum_y / [llength $part]}]
      set loads [lmap iterm $part {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      insert_buffer -buffer_cell $master -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_split_$::clock_splits
      incr ::clock_splits
      incr buffers
    }
  }
  puts "clock: [llength $slow] clock nets over [format %.0f $limit] ps split by $buffers buffers"
}
