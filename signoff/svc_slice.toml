include = "signoff/svc_slice.limits.toml"
design = "designs/svc_slice.json"
# the tools' time-outs are set for small blocks; this level is far larger
patience = 4

[files]
synth = "build/svc_slice/1_synth.v"
odb = "build/svc_slice/6_final.odb"
gds = "build/svc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svc_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/svc_slice.capture.sdc"]

# Every slice port faces a register stage in the channel at the slice's mouth. The stage's
# clock-to-output (75 ps at SS), its wire to the pin (15 ps) and the 30 ps of skew allowed
# between the stage and the port registers leave 30 ps of the 150 ps budget spare.
[[timing.port]]
name = ["*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]

# in shift the slice's group clock runs at 100 MHz and the scan budget applies
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SRAMs: the kit's views, with the Liberty power groups removed
[[macro]]
name = "fakeram_256x64"
lib = "build/flow/sram/fakeram_256x64.lib"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
lib = "build/flow/sram/fakeram_32x46.lib"
model = ["tb/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/flow/sram/fakeram7_256x32.lib"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
lib = "build/flow/sram/fakeram7_64x28.lib"
model = ["tb/macros/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after synthesis and the chains are stitched in the layout"

# The slice has no test multiplexer of its own, and its clock gates take their test enable from scan_en, so
# scan_mode is read nowhere inside it. The port stays so that the slice carries the same test controls as the
# strip.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice's test logic needs only scan_en; scan_mode is kept for a uniform test interface"
