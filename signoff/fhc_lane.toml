include = "signoff/fhc_lane.limits.toml"
design = "designs/fhc_lane.json"

# the database to judge: the routed one, or an earlier stage's while working (-D stage=7_grt)
[vars]
stage = "routed"

[files]
synth = "build/fhc_lane/synth.v"
odb = "build/fhc_lane/$stage.odb"
gds = "build/fhc_lane/routed.gds"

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

# clock-domain crossings and asynchronous inputs (specification, clock domains and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.g_fifo[*].read_gray_reg", "u_elastic_buffer.g_fifo[*].write_gray_reg", "u_position_crossing.count_gray", "u_position_crossing.running", "u_registers.u_control.acknowledge_toggle", "u_registers.u_control.request_toggle", "u_registers.u_core_status.acknowledge_toggle", "u_registers.u_core_status.request_toggle", "u_registers.u_lane_status.acknowledge_toggle", "u_registers.u_lane_status.request_toggle", "u_up_control.core_ready", "u_up_control.stalled"]
reason = "the elastic buffer's Gray pointers, the frame-position Gray count and its running flag, the request and acknowledge toggles of the three register handshakes, and the lane-up controller's ready and stall flags, each into a two-stage synchronizer; each acknowledge toggle is gated by the ring reset's copy in its own domain, so that a ring reset clears it at once with that domain's clock stopped"
gated_by = ["u_ring_lane_reset.reset_second", "u_ring_core_reset.reset_second"]

[[crossing]]
scheme = "reset"
from = ["u_ring_lane_reset.reset_second", "u_ring_core_reset.reset_second"]
reason = "the ring reset's copy in the lane and core domain gates each acknowledge toggle into its ring-side synchronizer; it asserts at once with the ring reset and releases only after the toggle it gates is cleared"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n", "rst_lane_n", "rst_core_n"]
reason = "each reset port is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_lane_reset.reset_second", "u_ring_reset.reset_second"]
reason = "the synchronized lane and ring resets reach the core-side and lane-side copies only through reset synchronizers of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_lane_status.held_status", "u_registers.u_lane_status.refused", "u_registers.u_core_status.held_status", "u_registers.u_core_status.refused"]
reason = "status held in its own clock and read in the ring clock once the synchronized acknowledge matches the request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_node.reg_address"]
reason = "the register address is held in the ring clock and sampled in the status clock on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_control.held_data", "u_registers.u_control.refused"]
reason = "configuration data held in the ring clock and taken in the lane clock on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_position_crossing.held_hfn", "u_position_crossing.held_bfn"]
reason = "the frame numbers held beside the Gray position count and taken in the core clock when the synchronized count shows a new frame"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_fifo[*].g_row[*].row_word"]
reason = "elastic-buffer entries written in the lane clock and read in the core clock only behind the synchronized Gray write pointer"
