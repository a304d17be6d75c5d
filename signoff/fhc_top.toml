include = ["signoff/fhc_top.limits.toml", "signoff/fhc_top.bumps.toml"]
design = "design.json"
patience = 4

# the database to judge: the routed one, or an earlier stage's while working (-D stage=7_grt)
[vars]
stage = "routed"

[files]
synth = "build/fhc_top/synth.v"
odb = "build/fhc_top/$stage.odb"
gds = "build/fhc_top/routed.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fhc_lane"
lef = "build/fhc_lane/views/fhc_lane.lef"
gds = "build/fhc_lane/routed.gds"
lib = { slow = "build/fhc_lane/views/fhc_lane_slow.lib", typical = "build/fhc_lane/views/fhc_lane_typical.lib", fast = "build/fhc_lane/views/fhc_lane_fast.lib" }

# scan ports in functional mode, against their chain's clock, with 100 ps outside for the chip's
# test multiplexers; in shift mode every port against the test clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of the neighbours
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement; the RTL declares the ports and ties the outputs low"

# the SRAMs' power for the drop analysis, from the specification; the supply feed points, on the
# M9 straps under the bumps, stand in the included bumps file
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.0
