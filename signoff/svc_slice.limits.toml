# svc_slice, the hardened partition (four copies in svc_top)
kind = "block"
kit = "asap7"

# planned size 26,000 cells; held here at twice that as a ceiling
cells = 52000

# 3% per rail at 1.25 times workload power, shared 0.75% slice and 2.25% top;
# static drop scales with current, so 0.75% at 1.25x is 0.6% at the workload's own power
[limits]
ir_drop_pct = 0.6
# the ceiling is the setting 'cells' itself
size_ratio = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power of the specification
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram_32x46 = 1.0, fakeram7_256x32 = 1.0, fakeram7_64x28 = 1.0 }

# functional and at-speed capture clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# the slice's group clock in staggered shift: every fifth pulse of the 500 MHz test clock
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
