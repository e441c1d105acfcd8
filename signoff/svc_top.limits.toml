# svc_top, the strip with its four svc_slice partitions
kind = "block"
kit = "asap7"

# planned size of the top's own logic 14,000 cells; held here at twice that as a ceiling
cells = 28000

# 3% per rail at 1.25 times workload power, shared 0.75% slice and 2.25% top;
# static drop scales with current, so 2.25% at 1.25x is 1.8% at the workload's own power
[limits]
ir_drop_pct = 1.8
# the ceiling is the setting 'cells' itself
size_ratio = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power of the specification
[power]
macro_mw = { fakeram7_256x32 = 1.0, fakeregfile_128x64 = 1.0 }

[timing]
# longest bound on the clk_range and clk_core crossings and on the asynchronous resets
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_range"]
modes = ["func", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# 500 MHz test clock in shift
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# five staggered group clocks, each on every fifth test clock pulse
[[timing.clock]]
name = ["shift_g*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets outside the block
[[timing.port]]
name = ["cmd_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["range_*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# in shift every port is timed against the test clock with the scan budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload throughput, pixels per 1000 clk_core cycles (333 is the rate at an interval of 12)
[[goal]]
figure = "bench_px_per_kcycle"
min = 333
