set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM

# threshold flavours
# LVT comes first, so flops and clock buffers are taken from it
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc kit_libs {corner} {
  global lib_dir vt_tags vt_names
  set letter [dict get {slow SS fast FF typical TT} $corner]
  set libs {}
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${letter}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${letter}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${letter}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${letter}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${letter}_nldm_220123.lib
  }
  return $libs
}

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and scan flops, clock gates and latches are placed on purpose only.
# The platform bars the xp sizes as well.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL*}

set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set clock_gate ICGx1_ASAP7_75t_L
set site asap7sc7p5t

# SRAM views
# the fakerams ship one typical Liberty, which serves both corners under a 10% derate in the SDC
set sram_names {fakeram_256x64 fakeram_32x46 fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64}

proc macro_lef {name} {
  global kit_dir
  return $kit_dir/lef/$name.lef
}

proc macro_lib {name} {
  global lib_dir
  return $lib_dir/$name.lib
}

# run-time state under build/
set build_dir [file normalize $::env(BUILD_DIR)]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# views and corners read by every stage
proc read_lefs {macros {blocks {}}} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach name $macros {
    read_lef [macro_lef $name]
  }
  foreach block $blocks {
    read_lef [dict get $block lef]
  }
}

proc read_libraries {macros {blocks {}} {corners {slow fast}}} {
  # the kit's Liberty has timing groups on output pins, which the timer ignores
  suppress_message STA 1212
  # the fast RVT SIMPLE view is a newer release whose arcs differ slightly from the slow one
  suppress_message STA 1111
  # each macro view is read once for every corner
  suppress_message STA 1140

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach name $macros {
      read_liberty -corner $corner [macro_lib $name]
    }
    foreach block $blocks {
      read_liberty -corner $corner [dict get $block $corner]
    }
  }
  set_thread_count $::threads
}

proc set_kit_rc {} {
  global kit_dir
  source $kit_dir/setRC.tcl
  # clock nets go on M5 and above, whose resistance is far below the platform's clock estimate
  set_wire_rc -clock -layer M5
}

proc mark_dont_use {} {
  foreach pattern $::dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# constraint check ahead of placement
# Asynchronous pins have no input delay, and endpoints fed only from them are bounded by set_max_delay,
# which check_setup does not count. Endpoints fed only from the held scan controls are left out as well, and
# scan outputs stay untimed until the chains are stitched. The check for registers with several clocks is left
# out, because it ignores the case analysis on the top's range clock mux.
proc check_constraints {async_ports loose_outputs} {
  set quiet_starts [concat $async_ports {scan_en scan_mode}]
  set problems {}
  foreach finding [sta::check_timing_cmd 0 1 0 1 0 1 1] {
    puts "check_setup: [lindex $finding 0] [lrange $finding 1 10]"
    lappend problems [lindex $finding 0]
  }
  foreach finding [sta::check_timing_cmd 1 0 0 0 0 0 0] {
    foreach name [lrange $finding 1 end] {
      if {$name ni $async_ports} {
        puts "check_setup: no input delay at $name"
        lappend problems $name
      }
    }
  }

  set loose 0
  foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach name [lrange $finding 1 end] {
      set matched 0
      foreach pattern $loose_outputs {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {$matched} {
        incr loose
        continue
      }
      set starts {}
      foreach start [get_fanin -to [concat [get_pins -quiet $name] [get_ports -quiet $name]] -startpoints_only -flat] {
        lappend starts [get_full_name $start]
      }
      set foreign 0
      foreach start $starts {
        if {$start ni $quiet_starts} {
          incr foreign
        }
      }
      if {![llength $starts] || $foreign} {
        if {[llength $problems] < 20} {
          puts "check_setup: unconstrained endpoint $name"
        }
        lappend problems $name
      }
    }
  }
  if {[llength $problems]} {
    error "check_setup: the constraints leave [llength $problems] items untimed"
  }
  puts "check_setup: clean, $loose scan outputs left for stitching"
}

# scan_en and scan_mode are left free in the flow, so that ports are buffered, the top's group gates keep a
# variable enable and shift paths get hold repair. Every sign-off mode holds both still, so no path starts at
# them and their nets are repaired for slew and load only. A level may hold some inner pins instead, given as
# pairs of pin and value.
proc free_scan_controls {held} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  set_false_path -from [get_ports {scan_en scan_mode}]
  foreach {pin value} $held {
    set_case_analysis $value [get_pins $pin]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# a pin by its full name, whose brackets are not patterns (a bus pin of a macro is found by its plain name); none for
# a port or a name that matches nothing
proc pin_named {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  return $pin
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# taps, supplies and the core grid that both levels share: M1 rails, M2 follow pins, M5 and M6 straps
# The halo cuts the rows around every macro, so no cell sits against a macro edge.
proc core_grid {pin_layer} {
  tapcell -distance 25 -tapcell_master $::tap_cell -endcap_master $::tap_cell \
    -halo_width_x $::halo -halo_width_y $::halo

  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
}
