source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/$::env(DESIGN)/setup.tcl

# Threshold swaps on the routed level. The kit's three flavours of a cell share one layout apart from the implant
# layers, so a swap keeps every wire and needs no new route.
# make runs this script in rounds, each a new session, because the timer's figures after replace_cell were not
# reliable in the same session: the first from the routed level (ROUTED), the next ones from the last round's
# database (VT_FROM, 5_vt). The parasitics are the routed level's in every round.
set from [expr {[info exists ::env(VT_FROM)] ? $::env(VT_FROM) : $::env(ROUTED)}]
read_libraries $macros $blocks
read_db $build_dir/$from.odb
set ::clock_tree_built 1
set_kit_rc
# The parasitics are read for each corner: read once with both corners loaded, they reached only the slow one, and
# slice-9v's flow read hold at -0.3 ps where sign-off, one corner a session, read -8.5 ps (the wires of a clock leaf
# to its clock gates had no delay at the fast corner).
proc read_routed_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$::env(ROUTED).spef
  }
}
read_routed_parasitics
# The parasitics are read before the SDC, as sign-off reads them: the SDC's port budgets take as reference the
# register nearest the mean clock arrival when it is read. Read after the SDC, top-20h's final database gave hold
# +6.35 ps against a reference pin about 5 ps off the extracted mean; read before it, +1.37 ps, where sign-off
# read -0.14 ps.
read_sdc $::env(SDC)
free_scan_controls $flow_case
set block [ord::get_db_block]

proc report_state {label} {
  puts [format "vt: %s, setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min]]
}
report_state before

# the same cell one flavour faster or slower, or nothing
proc vt_neighbour {master direction} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $base[lindex $order $index]
}

proc swap_vt {inst master} {
  replace_cell $inst $master
  incr ::swaps
}

# drivers of clock nets, which the timing swaps leave alone
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_drivers [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 1
      }
    }
  }
}

# output pins on a path's data part, each with the delay of its arc
# A swap retimes the design and leaves the paths found before it stale, so every path is read before the first
# swap of a pass.
proc path_stages {path_end} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    # a register's output starts its path, and its own delay is not read here
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      if {![dict exists $::clock_drivers [get_full_name $pin]]} {
        lappend stages [list [get_full_name $pin] [expr {$previous eq "" ? 0.0 : $arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $stages
}

# A swap leaves the timer's figures for the swapped cells unreliable until the parasitics are read again
# (slice-9r read -384.6 ps of setup in the session and +5.2 ps in a new one), so each pass swaps a batch, reads
# the parasitics again and then undoes the swaps that broke the other check.
proc refresh {} {
  read_routed_parasitics
}

set swaps 0
# slack that the swaps aim for at each check (ps), named for each level in flow.mk
set setup_target $::env(VT_SETUP_TARGET)
set hold_target $::env(VT_HOLD_TARGET)

# clock pins' slew
# The limit is 60 ps at the typical corner, and a clock pin's slew there is about 93% of that at the slow
# corner (slice-9r: 75.2 and 81.0 ps at one pin), so drivers whose sinks see more than 62 ps at the slow
# corner take a faster flavour.
set slew_limit [expr {[info exists vt_clock_slew] ? $vt_clock_slew : 62.0}]
for {set round 1} {$round <= 2} {incr round} {
  set faster {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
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
    if {$worst > $slew_limit} {
      set inst [$driver getInst]
      set master [vt_neighbour [[$inst getMaster] getName] faster]
      if {$master ne ""} {
        lappend faster [list [$inst getName] $master $worst]
      }
    }
  }
  foreach item $faster {
    lassign $item name master worst
    puts [format "vt: clock driver %s to %s, sinks at %.1f ps" $name $master $worst]
    swap_vt [get_cells $name] $master
  }
  if {![llength $faster]} {
    break
  }
  refresh
}
report_state "after clock drivers"

# data pins' slew
# A driver whose load pin is over its slew limit takes a faster flavour, which keeps its wires; the patch stage
# (flow/patch.tcl) buffers what this leaves. Top-20's swaps left one channel bus pin at 330.4 ps against 320 ps,
# the one load of an RVT INVx2 104 um away.
for {set round 1} {$round <= 2} {incr round} {
  tee -variable report -quiet {report_check_types -max_slew -violators -digits 1}
  set faster [dict create]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line - name limit slew]} {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [pin_named $name]] -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        set master [vt_neighbour [get_property $inst ref_name] faster]
        if {$master ne "" && ![dict exists $::clock_drivers [get_full_name $driver]]} {
          dict set faster [get_full_name $inst] [list $master $name $slew]
        }
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "vt: unread line of the slew report: $line"
    }
  }
  dict for {name item} $faster {
    lassign $item master load slew
    puts [format "vt: slew driver %s to %s, %s at %.1f ps" $name $master $load $slew]
    swap_vt [get_cells [string map {[ \\[ ] \\]} $name]] $master
  }
  if {![dict size $faster]} {
    break
  }
  refresh
}
report_state "after slew drivers"

# A later round whose new session finds both checks met and no clock driver to swap leaves the last round's
# database as it is.
if {$from ne $::env(ROUTED) && $swaps == 0 && [worst_slack -max] >= 0 && [worst_slack -min] >= 0} {
  puts "vt: both checks met as read in a new session"
  exit
}

# one pass: each failing path's chosen stage takes the next flavour, and swaps that break the other check are
# undone
proc vt_pass {check direction guard_property guard_target guard_margin} {
  global tried
  set target [expr {$check eq "max" ? $::setup_target : $::hold_target}]
  set paths [lmap path_end [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 \
                               -slack_max $target -sort_by_slack] {path_stages $path_end}]
  set batch [dict create]
  foreach stages $paths {
    set best ""
    set best_score -1e9
    foreach stage $stages {
      lassign $stage name delay
      set pin [pin_named $name]
      set inst [get_cells -of_objects $pin]
      set inst_name [get_full_name $inst]
      set master [vt_neighbour [get_property $inst ref_name] $direction]
      set guard [get_property $pin $guard_property]
      if {$master eq "" || [dict exists $tried $inst_name,$master] || [dict exists $batch $inst_name]
          || $guard < $guard_target + $guard_margin} {
        continue
      }
      # setup takes the slowest stage, hold the stage with the most setup slack
      set score [expr {$check eq "max" ? $delay : $guard}]
      if {$score > $best_score} {
        set best [list $master [get_property $inst ref_name] $name]
        set best_score $score
      }
    }
    if {$best ne ""} {
      dict set batch [get_full_name [get_cells -of_objects [pin_named [lindex $best 2]]]] $best
    }
  }
  dict for {inst_name item} $batch {
    dict set tried $inst_name,[lindex $item 0] 1
    swap_vt [get_cells [string map {[ \\[ ] \\]} $inst_name]] [lindex $item 0]
  }
  if {![dict size $batch]} {
    return 0
  }
  refresh
  set undone 0
  dict for {inst_name item} $batch {
    lassign $item master old name
    if {[get_property [pin_named $name] $guard_property] < $guard_target} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} $inst_name]] $old
      incr undone
    }
  }
  if {$undone} {
    refresh
  }
  return [expr {[dict size $batch] - $undone}]
}

# setup: the slowest stage of each failing path takes a faster flavour
set tried [dict create]
for {set pass 1} {$pass <= 20} {incr pass} {
  set changed [vt_pass max faster slack_min $hold_target 5.0]
  report_state "setup pass $pass, $changed swaps"
  if {!$changed} {
    break
  }
}

# hold: the stage with the most setup slack on each failing path takes a slower flavour
set tried [dict create]
for {set pass 1} {$pass <= 20} {incr pass} {
  set changed [vt_pass min slower slack_max $setup_target 10.0]
  report_state "hold pass $pass, $changed swaps"
  if {!$changed} {
    break
  }
}

# hold by the capture clock: the clock driver of a register that still misses hold takes a faster flavour, so
# that its sinks are clocked earlier. Where that driver is already the fastest, the next one up the tree is taken.
# A swap stays only if the total hold miss falls, the worst does not, and setup stays at the target, or where it
# was below it.
proc clock_drivers_of {pin_name} {
  set block [ord::get_db_block]
  set inst_name [lindex [split $pin_name /] 0]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return {}
  }
  # up the tree from the register's clock pin, nearest first
  set drivers {}
  set input [$inst findITerm CLK]
  while {[llength $drivers] < 6 && $input ne "NULL" && [$input getNet] ne "NULL"} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend drivers $inst
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input $iterm
        break
      }
    }
  }
  return $drivers
}

set tried [dict create]
for {set pass 1} {$pass <= 10} {incr pass} {
  set hold_before [worst_slack -min]
  set hold_total_before [total_negative_slack -min]
  set setup_before [worst_slack -max]
  if {$hold_before >= $hold_target} {
    break
  }
  set drivers {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    foreach driver [clock_drivers_of [get_full_name [get_property $path_end endpoint]]] {
      if {[vt_neighbour [[$driver getMaster] getName] faster] ne "" && ![dict exists $tried [$driver getName]]} {
        if {[lsearch -exact $drivers $driver] < 0} {
          lappend drivers $driver
        }
        break
      }
    }
  }
  set kept 0
  set attempts 0
  foreach driver $drivers {
    set old [[$driver getMaster] getName]
    set master [vt_neighbour $old faster]
    if {$master eq "" || [dict exists $tried [$driver getName]]} {
      continue
    }
    if {[incr attempts] > 6} {
      break
    }
    dict set tried [$driver getName] 1
    set name [string map {\\ {}} [$driver getName]]
    swap_vt [get_cells [string map {[ \\[ ] \\]} $name]] $master
    refresh
    set setup_floor [expr {min($setup_target, $setup_before)}]
    if {[worst_slack -min] >= $hold_before && [total_negative_slack -min] > $hold_total_before
        && [worst_slack -max] >= $setup_floor} {
      puts [format "vt: capture clock driver %s to %s, hold %.1f ps" $name $master [worst_slack -min]]
      incr kept
      break
    }
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $old
    refresh
  }
  report_state "capture clock pass $pass, $kept swaps"
  if {!$kept} {
    break
  }
}

# flavour counts
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
puts "vt: $swaps swaps made; cells by flavour: $counts"
report_state after
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
save_stage 5_vt
