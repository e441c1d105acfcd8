# run on its own, the check reads the database that DATABASE names
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set findings [dict create]

proc finding {kind text} {
  global findings
  dict incr findings $kind
  if {[dict get $findings $kind] <= 10} {
    puts "placement: $text"
  }
}

proc microns {box} {
  global units
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [format %.3f [expr {double($value) / $units}]]
  }
  return $corners
}

# macros placed inside the die and clear of each other
# Macros are held to the die, not the core, because the slice's SRAMs along its north edge stand 12 to 28 nm over
# the core's upper edge, where no row lies.
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}

foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    finding "illegal macros" "macro [$macro getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    finding "illegal macros" "macro [$macro getName] at [microns $box] um reaches outside the die at [microns $die] um"
  }
}

set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set first [lindex $macros $i]
  set a [$first getBBox]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set second [lindex $macros $j]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      finding "illegal macros" "macro [$first getName] at [microns $a] um overlaps [$second getName] at [microns $b] um"
    }
  }
}

# every power pin on VDD and every ground pin on VSS
set supplies [dict create POWER VDD GROUND VSS]
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {![dict exists $supplies $type]} {
      continue
    }
    incr pins
    set wanted [dict get $supplies $type]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      finding "unconnected supply pins" "[$inst getName]/[[$iterm getMTerm] getName] is on no net, $wanted wanted"
    } elseif {[$net getName] ne $wanted} {
      finding "unconnected supply pins" "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], $wanted wanted"
    }
  }
}

if {!$pins} {
  error "placement: the database has no supply pin"
}
if {[dict size $findings]} {
  set parts {}
  dict for {kind number} $findings {
    lappend parts "$kind ($number)"
  }
  error "placement: failed on [join $parts { and }]"
}
puts "placement: clean, $count macros inside the die and apart, $pins supply pins on VDD and VSS"
