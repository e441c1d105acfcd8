yosys -import
source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
set slow_libs [kit_libs slow]

# kit cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach name $sram_names {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $name]
}
# hardened blocks by their own Liberty
set blackboxes {}
foreach block [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}] {
  read_liberty -overwrite -setattr liberty_cell -lib $block
  lappend blackboxes --blackboxed-module [regsub {_(slow|fast)$} [file rootname [file tail $block]] {}]
}

read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$blackboxes --top $design {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# units stay whole until they are counted
set units [tee -q -s result.string select -list-mod $design/c:* %M]
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}

# Register arrays are mapped to flops word by word before synthesis, because its memory pass merges the write
# ports of a delay line into one wide port and names the flops of every word after the first one.
procs
memory_collect
memory_map
opt_clean

synth -top $design -flatten -noabc
chformal -remove
delete t:\$print
opt -purge

# Flops are named after the single-bit net that they drive. A bit of a wider register is not a whole wire, so
# the nets are split first, and otherwise the flop gets a numbered name that no longer matches the RTL.
splitnets
renames -wire t:*DFF*

# clock gates on bit-level flops
# The AXI output registers load while their port's ready is high. Behind a gate, the port would reach the gate's
# enable, which the top's tree clocks about 265 ps ahead of the balanced registers, so these keep a multiplexer.
dffunmap -ce-only */w:m_axi_*ready */i:* %i %co3 {t:$_*DFF*} %i
# the scan enable of each gate is tied low here and joined to scan_en when the flops are swapped
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size 8
yosys rename -enumerate -pattern clock_gate_% t:$clock_gate

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
# SLVT is left to timing repair after placement, because ABC took it for about half of the cells when offered
set dont_use_args {}
foreach pattern [concat $dont_use *_ASAP7_75t_SL] {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# technology mapping
# ABC maps for delay at the SDC's clock period, with no adder map, because the stock FA and HA cells are slow at SS
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[list $tie_high H] -locell {*}[list $tie_low L]
check -assert -mapped

# private names are numbered within each unit, so that placement can find a unit's cells by prefix
yosys rename -enumerate -pattern cell_%

# per-unit counts
set stat_args {}
foreach lib $slow_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $build_dir/synth_units.txt stat {*}$stat_args

setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
splitnets
tee -q -o $build_dir/synth_flat.txt stat {*}$stat_args
tee -q -o $build_dir/synth_check.txt check

# unit table and threshold mix
proc cell_counts {path} {
  set file [open $path]
  set counts {}
  foreach line [split [read $file] \n] {
    if {[regexp {^=== (\S+) ===} $line - module]} {
      continue
    }
    if {[regexp {^\s+(\d+)\s+(\S+)\s+cells$} $line - count area] && ![dict exists $counts $module]} {
      dict set counts $module [list $count $area]
    }
  }
  close $file
  return $counts
}

set table [open $build_dir/synth_stat.txt w]
puts $table [format "%-32s %8s %10s" unit cells area_um2]
dict for {module figures} [cell_counts $build_dir/synth_units.txt] {
  if {$module ne $design} {
    lassign $figures count area
    if {![string is double -strict $area]} {
      set area 0
    }
    puts $table [format "%-32s %8d %10.1f" [lindex [split $module $] end] $count $area]
  }
}
lassign [dict get [cell_counts $build_dir/synth_flat.txt] $design] total total_area
puts $table [format "%-32s %8d %10.1f" "$design flat" $total $total_area]

set file [open $build_dir/synth_flat.txt]
set flavours {L 0 R 0 SL 0}
foreach line [split [read $file] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line - count tag]} {
    dict incr flavours $tag $count
  }
}
close $file
dict for {tag count} $flavours {
  puts $table [format "%-32s %8d %9.1f%%" "cells $tag" $count [expr {100.0 * $count / $total}]]
}
close $table

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
