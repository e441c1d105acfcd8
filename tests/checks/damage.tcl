set damage $::env(DAMAGE)
set output $::env(OUTPUT)
if {![string match build/ci/* $output]} {
  error "damaged copies go under build/ci/, not to $output"
}

read_db $::env(SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]

set sram NULL
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match fake* $name] && [$inst getOrient] in {R0 MY}} {
    set sram $inst
    break
  }
}
if {$sram eq "NULL"} {
  error "no SRAM in R0 or MY"
}

switch $damage {
  flip {
    # mirrored in place, so only the pin edge changes
    set box [$sram getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set orient [expr {[$sram getOrient] eq "R0" ? "MY" : "R0"}]
    $sram setPlacementStatus PLACED
    $sram setOrient $orient
    $sram setLocation $x $y
    $sram setPlacementStatus FIRM
    puts "damage: [$sram getName] turned to $orient"
  }
  pin {
    # first signal pin to the north edge
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] eq "SIGNAL"} {
        break
      }
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [$box xMin]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
    $bpin setPlacementStatus PLACED
    puts "damage: pin [$bterm getName] moved to the north edge"
  }
  cell {
    # one standard cell into the keep-out
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        break
      }
    }
    set box [$sram getBBox]
    $inst setLocation [expr {[$box xMax] + 108}] [$box yMin]
    puts "damage: cell [$inst getName] moved beside [$sram getName]"
  }
  chain {
    # one scan input moved back a flop, so the chain forks there and the flop it skips drops out
    set done 0
    foreach inst [$block getInsts] {
      set input [$inst findITerm SI]
      if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set previous [$iterm getInst]
        if {![$iterm isOutputSignal] || [$previous findITerm SI] eq "NULL"} {
          continue
        }
        set skipped [[$previous findITerm SI] getNet]
        if {$skipped eq "NULL" || $skipped eq $net} {
          continue
        }
        $input disconnect
        $input connect $skipped
        puts "damage: scan input of [$inst getName] moved from [$previous getName] to the net before it"
        set done 1
        break
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      error "no stitched scan flop"
    }
  }
  load {
    # a functional data input joined to the first scan input's net
    set net [[$block findBTerm "scan_in\[0\]"] getNet]
    foreach inst [$block getInsts] {
      set input [$inst findITerm D]
      if {$input ne "NULL" && [$inst findITerm SI] ne "NULL" && [$input getNet] ne "NULL"} {
        break
      }
    }
    $input disconnect
    $input connect $net
    puts "damage: data input of [$inst getName] joined to [$net getName]"
  }
  enable {
    # the scan enable of one stitched flop joined to its own data input's net
    foreach inst [$block getInsts] {
      set enable [$inst findITerm SE]
      set input [$inst findITerm D]
      if {$enable ne "NULL" && $input ne "NULL" && [[$inst findITerm SI] getNet] ne "NULL"
          && [$input getNet] ne "NULL" && [$enable getNet] ne "NULL"} {
        break
      }
    }
    set net [$input getNet]
    $enable disconnect
    $enable connect $net
    puts "damage: scan enable of [$inst getName] joined to [$net getName]"
  }
  overlap {
    # onto the lower left corner of another macro
    foreach inst [$block getInsts] {
      if {[$inst isBlock] && $inst ne $sram} {
        break
      }
    }
    set box [$inst getBBox]
    $sram setPlacementStatus PLACED
    $sram setLocation [$box xMin] [$box yMin]
    $sram setPlacementStatus FIRM
    puts "damage: [$sram getName] moved onto [$inst getName]"
  }
  outside {
    # half its width past the east edge of the die
    set box [$sram getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    $sram setPlacementStatus PLACED
    $sram setLocation [expr {[$die xMax] - $width / 2}] [$box yMin]
    $sram setPlacementStatus FIRM
    puts "damage: [$sram getName] moved across the east edge of the die"
  }
  supply {
    # the power pin of one standard cell cut from VDD
    foreach inst [$block getInsts] {
      set pin [$inst findITerm VDD]
      if {![$inst isBlock] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
        break
      }
    }
    $pin disconnect
    puts "damage: VDD pin of [$inst getName] disconnected"
  }
  unpowered {
    # a new buffer on a placed cell's site, with no supply connection
    foreach inst [$block getInsts] {
      if {![$inst isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        break
      }
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master damage_buffer]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "damage: [$buffer getName] added at [$inst getName] with no supply"
  }
  default {
    error "unknown damage $damage"
  }
}

file mkdir [file dirname $output]
write_db $output
