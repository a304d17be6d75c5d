include = "signoff/fhc_lane.limits.toml"
design = "designs/fhc_lane.json"

[files]
synth = "build/fhc_lane/synth.v"
odb = "build/fhc_lane/final.odb"
gds = "build/fhc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhc_lane.shift.sdc"]

# the partition's own port budgets, from the top's: the serdes bus keeps the top's 1.8 ns, which
# is also its earliest change, and 0.2 ns of wire to the partition edge; the core side leaves
# half the period to the top's register
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [1.8, 2.0]
against = "pin"

[[timing.port]]
name = "ent_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
