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
set_clock_uncertainty -setup 30 [get_clocks shift_g*]
set_clock_uncertainty -hold 8 [get_clocks shift_g*]

# shift mode: chains shifting, staggered group clocks
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] svc_top.sdc]

# scan budget at every port against the test clock
set core [at_mean_arrival clk_core]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {core_rst_n range_rst_n}} {
    lappend inputs $port
  }
}
set_input_delay {*}$core -max 1000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 1000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Both resets are asynchronous at the pins and enter through synchronizers, so their paths into registers are
# bounded to one core period. In test mode a pin also reaches ports through the reset bypass, untimed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n range_rst_n}] -to [all_registers -data_pins]
# an asynchronous pin has no edge to hold against
set_false_path -hold -from [get_ports {core_rst_n range_rst_n}]
