# boxes for flow/image.py
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set file [open $::env(IMAGE_BOXES) w]

set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M5 M6 M7 M8 M9}} {
        puts $file "$layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $file
