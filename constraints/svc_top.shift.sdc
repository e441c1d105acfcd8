create_clock -name clk_core -period 2000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Each group gate passes one test clock pulse in five. Slice k shifts on the pulse at 2k ns and the top,
# its channel stages and the range domain on the pulse at 8 ns of each 10 ns cycle.
foreach k {0 1 2 3} {
  create_generated_clock -name shift_g$k -source [get_ports clk_core] \
    -edges [list [expr {2 * $k + 1}] [expr {2 * $k + 2}] [expr {2 * $k + 11}]] \
    [get_pins u_test_control.u_gate_slice$k.u_cell/GCLK]
}
create_generated_clock -name shift_g4 -source [get_ports clk_core] -edges {9 10 19} \
  [get_pins {u_test_control.u_gate_top_west.u_cell/GCLK u_test_control.u_gate_top_mouth*.u_cell/GCLK}]
# The range domain shifts on the top group clock through the range clock multiplexer. Its output carries a clock of
# its own name, so that the range ports are budgeted against the range flops.
create_generated_clock -name shift_range -source [get_pins u_test_control.u_range_clock_mux.u_cell/A1] \
  -combinational [get_pins u_test_control.u_range_clock_mux.u_cell/Y]
set_clock_uncertainty -setup 30 [get_clocks shift_*]
set_clock_uncertainty -hold 8 [get_clocks shift_*]

# shift mode: chains shifting, staggered group clocks
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] svc_top.sdc]

# port budgets against the group clock that shifts each port's flops
# The tester strobes scan_out[k] once in each 10 ns test cycle, after the pulse of the group that shifts it.
set top [at_mean_arrival shift_g4]
set range [at_mean_arrival shift_range]
set range_ports [get_ports {range_tvalid range_tdata*}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {core_rst_n range_rst_n range_tvalid} && ![string match range_tdata* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set_input_delay {*}$top -max 1000 $inputs
set_input_delay {*}$top -min 0 $inputs
set_input_delay {*}$range -max 1000 $range_ports
set_input_delay {*}$range -min 0 $range_ports
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]] && [get_full_name $port] ne "range_tready"} {
    lappend outputs $port
  }
}
set_output_delay {*}$top -max 1000 $outputs
set_output_delay {*}$top -min 0 $outputs
set_output_delay {*}$range -max 1000 [get_ports range_tready]
set_output_delay {*}$range -min 0 [get_ports range_tready]
for {set chain 0} {$chain < 64} {incr chain} {
  set group [at_mean_arrival shift_g[expr {$chain / 16}]]
  set_output_delay {*}$group -max 1000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$group -min 0 [get_ports "scan_out\[$chain\]"]
}

# Both resets are asynchronous at the pins and enter through synchronizers, so their paths into registers are
# bounded to one core period. In test mode a pin also reaches ports through the reset bypass, untimed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n range_rst_n}] -to [all_registers -data_pins]
# an asynchronous pin has no edge to hold against
set_false_path -hold -from [get_ports {core_rst_n range_rst_n}]

# With scan_en high every scan flop takes its scan input, so the functional crossings between the core and range
# registers carry no data in shift. The range domain shifts on the top group clock behind the range clock
# multiplexer, about 240 ps after the core flops of the group at SS, so the crossings' data inputs would read hold
# misses that no shift pulse can cause. Their hold check is left out in shift; their setup stays bounded by the
# group clock, and the scan links between the domains keep both checks. The phase counter's flops, which stay off
# the chains with their scan enables tied low, are left out of the exception; that every flop on a chain takes
# scan_en through buffers only is an item of the project's floorplan and scan check.
set range_registers [all_registers -clock shift_range]
set range_names [lmap register $range_registers {get_full_name $register}]
set core_registers {}
foreach register [all_registers -clock shift_g4] {
  if {[get_full_name $register] ni $range_names} {
    lappend core_registers $register
  }
}
proc functional_inputs {registers} {
  set pins {}
  foreach register $registers {
    if {[string match u_test_control.phase* [get_full_name $register]]} {
      continue
    }
    # scan flops only: a lockup latch's data input is a scan link
    set inputs [dict create]
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      dict set inputs [get_property $pin lib_pin_name] $pin
    }
    if {[dict exists $inputs SI] && [dict exists $inputs D]} {
      lappend pins [dict get $inputs D]
    }
  }
  return $pins
}
# A netlist without scan flops yet (before the flow swaps them in) has no such inputs.
set range_inputs [functional_inputs $range_registers]
if {[llength $range_inputs]} {
  set_false_path -hold -from $core_registers -to $range_inputs
}
set core_inputs [functional_inputs $core_registers]
if {[llength $core_inputs]} {
  set_false_path -hold -from $range_registers -to $core_inputs
}
