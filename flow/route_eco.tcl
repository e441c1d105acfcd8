# procedures of a detailed route that patches a routed level, for eco_route.tcl and patch.tcl

# cells in the same row within reach (um) of the given cells, for the router's stops below
proc neighbour_insts {block changed reach} {
  set step [ord::microns_to_dbu 2.0]
  set reach [ord::microns_to_dbu $reach]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $step}]
    for {set col [expr {[$box xMin] / $step}]} {$col <= [$box xMax] / $step} {incr col} {
      dict lappend buckets "$col,$row" $inst
    }
  }
  set found [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set row [expr {[$box yMin] / $step}]
    for {set col [expr {$x1 / $step - 1}]} {$col <= $x2 / $step} {incr col} {
      if {![dict exists $buckets "$col,$row"]} {
        continue
      }
      foreach other [dict get $buckets "$col,$row"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x1 && [$other_box xMin] <= $x2 && [$other_box yMin] == [$box yMin]} {
          dict set found [$other getName] $other
        }
      }
    }
  }
  return [dict values $found]
}


# The router can still stop on a pin without an access point (DRT-1231) on a net that the repair did not touch.
# The nets of every cell that it has named, and of the cells beside them, then lose their wires as well, and the
# route is run again, at most five times; a cell named again takes a wider reach of neighbours (0.3, 1 and then
# 3 um). Clock nets keep their wires: on slice-13's patch, routed again from the incremental guides, the tree's
# nets next to a named cell ended 64 iterations with 107 spacing violations against the M1 and M2 rails. The error
# carries only its number, so the pins are read from the stage's log, where the router names them. A route that
# ends with violations stops the stage.
proc route_eco {block build_dir to} {
  for {set round 1} {$round <= 5} {incr round} {
    if {![catch {detailed_route -output_drc $build_dir/${to}_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1} err]} {
      set report [open $build_dir/${to}_drc.rpt]
      set violations [regexp -all {violation type:} [read $report]]
      close $report
      if {$violations} {
        error "eco: detailed routing ended with $violations violations (${to}_drc.rpt)"
      }
      return
    }
    set text $err
    if {[string match *DRT-1231* $err] && [file exists $build_dir/$to.log]} {
      set log [open $build_dir/$to.log]
      set text [read $log]
      close $log
    }
    set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text]
    if {![llength $found]} {
      error $err
    }
    # every cell named so far, with the cells beside it, loses the wires of its signal nets
    set insts [dict create]
    set times [dict create]
    foreach {- inst_name pin_name} $found {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        dict set insts $inst_name $inst
        dict incr times $inst_name
      }
    }
    set cells [dict values $insts]
    dict for {inst_name inst} $insts {
      set count [dict get $times $inst_name]
      set reach [expr {$count <= 1 ? 0.3 : ($count == 2 ? 1.0 : 3.0)}]
      lappend cells {*}[neighbour_insts $block [list $inst] $reach]
    }
    set destroyed 0
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
    }
    puts "eco: route round $round stopped at [join [dict keys $insts] {, }]; $destroyed more nets lose their wires"
  }
  error "eco: detailed routing stopped on pin access five times"
}
