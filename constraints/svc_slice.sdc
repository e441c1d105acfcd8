# drivers and loads
# Every input is driven from a channel stage register at the slice's mouth. The flow leaves the drivers out
# when it writes the slice's timing views, because write_timing_model would add them to every arc.
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakerams have one typical view, which both corners use, so their own delays carry 10% each way.
foreach sram {fakeram_256x64 fakeram_32x46 fakeram7_256x32 fakeram7_64x28} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# fill, control and credit buses from the channel stages
set_input_delay {*}$outside -max $input_budget [get_ports {fill_* control_* credit_*}]
set_input_delay {*}$outside -min 0 [get_ports {fill_* control_* credit_*}]

# request bus to its channel stage
set_output_delay {*}$outside -max $output_budget [get_ports {request_valid request_kind* request_data*}]
set_output_delay {*}$outside -min 0 [get_ports {request_valid request_kind* request_data*}]
set_input_delay {*}$outside -max $input_budget [get_ports request_ready]
set_input_delay {*}$outside -min 0 [get_ports request_ready]

# reset and index
set_input_delay {*}$outside -max $input_budget [get_ports {core_rst_n slice_id*}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n slice_id*}]

# scan
set_input_delay {*}$outside -max $input_budget [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
