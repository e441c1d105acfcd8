create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode: scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# A channel stage launches 75 ps after its clock at SS (DFFHQNx2 with the 5% derate) and its wire to the pin
# adds about 15 ps. With the 30 ps of skew allowed between the stage and the port registers, 150 ps leaves
# 30 ps spare on inputs, and more on outputs, where the stage's setup is about 25 ps.
set input_budget 150
set output_budget 150

source [file join [file dirname [info script]] svc_slice.sdc]
