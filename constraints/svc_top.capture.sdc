create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_range -period 4000 [get_ports clk_range]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_range}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_range}]

# at-speed capture: test mode, both domains on their own clocks
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] svc_top.sdc]
source [file join [file dirname [info script]] svc_top.speed.sdc]
