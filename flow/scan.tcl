# scan flop swap
# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the SDFH of its size and threshold under its own name
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] - size flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # Until the chains are stitched by location, each scan input holds its own flop's output.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_hold]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  incr swapped
}

# clock gates from synthesis open in shift
# A gate whose enable synthesis reduced to a tie-high is removed, because OpenSTA passes no clock through a
# gate with a constant enable and its flops would go untimed.
set gates 0
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *clock_gate_* [$inst getName]]} {
    continue
  }
  set tied_high 0
  foreach iterm [[[$inst findITerm ENA] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied_high 1
    }
  }
  if {$tied_high} {
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not -exact [$gated getITerms] [$inst findITerm GCLK]]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $clock
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gated
    incr bypassed
    continue
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $scan_enable
  incr gates
}

puts "scan: $swapped flops swapped, $gates clock gates on scan_en, $bypassed gates with a tied enable removed"

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
