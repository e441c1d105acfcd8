# The slice shifts on its own group clock, one pulse in five of the 500 MHz test clock.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# shift mode: chains shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# scan budget at every port
set input_budget 1000
set output_budget 1000

source [file join [file dirname [info script]] svc_slice.sdc]
