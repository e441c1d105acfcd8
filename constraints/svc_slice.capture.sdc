create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# at-speed capture: test mode with the chains in functional order
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# same budgets as the functional mode, since capture runs at speed through the same channel stages
set input_budget 150
set output_budget 150

source [file join [file dirname [info script]] svc_slice.sdc]
