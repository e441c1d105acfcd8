set core [at_mean_arrival clk_core]
set range [at_mean_arrival clk_range]

# command stream
set_input_delay {*}$core -max 500 [get_ports {cmd_tvalid cmd_tdata* cmd_tlast}]
set_input_delay {*}$core -min 0 [get_ports {cmd_tvalid cmd_tdata* cmd_tlast}]
set_output_delay {*}$core -max 500 [get_ports {cmd_tready cmd_irq cmd_status*}]
set_output_delay {*}$core -min 0 [get_ports {cmd_tready cmd_irq cmd_status*}]

# AXI master
set axi_inputs [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rvalid m_axi_awready m_axi_wready m_axi_bresp* m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_araddr* m_axi_arvalid m_axi_rready m_axi_awaddr* m_axi_awvalid m_axi_wdata* m_axi_wvalid m_axi_bready}]
set_input_delay {*}$core -max 400 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# range stream on clk_range
set_input_delay {*}$range -max 1800 [get_ports {range_tvalid range_tdata*}]
set_input_delay {*}$range -min 0 [get_ports {range_tvalid range_tdata*}]
set_output_delay {*}$range -max 1800 [get_ports range_tready]
set_output_delay {*}$range -min 0 [get_ports range_tready]

# scan pins, idle at speed
set_input_delay {*}$core -max 1000 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$core -max 1000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# In func and capture the tester holds scan_in still and does not sample scan_out, which carry data only in
# shift, on a group clock of 10 ns. Their paths at 1 GHz therefore have no setup check, while hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
# Each chain enters its slice from a lockup latch that opens half a test cycle after its top flop. The slices'
# scan inputs feed only the scan inputs of scan flops, which are selected only while scan_en is high, so at
# 1 GHz with scan_en low they have no setup check either.
set_false_path -setup -to [get_pins u_slice*/scan_in*]

# The range FIFO's Gray pointers, its entries and the reset handshake cross between the registers of the two
# clocks only through synchronizers or pointer-qualified reads, so each crossing is bounded to one core period.
set range_registers [all_registers -clock clk_range]
set range_names [lmap register $range_registers {get_full_name $register}]
set core_registers {}
foreach register [all_registers -clock clk_core] {
  if {[get_full_name $register] ni $range_names} {
    lappend core_registers $register
  }
}
set_max_delay 1000 -ignore_clock_latency -from $range_registers -to $core_registers
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $range_registers
# hold between the asynchronous clocks has no fixed edge to hold against
set_false_path -hold -from $range_registers -to $core_registers
set_false_path -hold -from $core_registers -to $range_registers

# The lockup latches stand on the chains alone, between a scan flop's output and the next scan input, so the
# paths into them carry data only in shift, where the latches are timed on the group clocks. From the core's
# registers they have no setup check; from the range domain's they cross clocks and keep the crossing's bound
# above. The flow adds the latches with the chains, so the placed netlist has none yet.
set lockup_inputs [get_pins -quiet scan_lockup_*/D]
if {[llength $lockup_inputs]} {
  set_false_path -setup -from $core_registers -to $lockup_inputs
}

# Both resets are asynchronous at the pins and enter through synchronizers, so their paths into registers are
# bounded to one core period. In test mode a pin also reaches ports through the reset bypass, untimed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n range_rst_n}] -to [all_registers -data_pins]
# an asynchronous pin has no edge to hold against
set_false_path -hold -from [get_ports {core_rst_n range_rst_n}]
