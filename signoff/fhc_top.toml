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
# At the fast corner, where hold is judged, the partition's early view: its clocked outputs change at
# their earliest, where the plain view gives each output the latest of its paths. On runs record 35's
# layout the plain view read +8.6 ps of hold at u_boundary3/entry_data[101], the early view +1.3 ps
# and flat timing over both levels -1.8 ps. Setup at the fast corner is then read early too.
lib = { slow = "build/fhc_lane/views/fhc_lane_slow.lib", typical = "build/fhc_lane/views/fhc_lane_typical.lib", fast = "build/fhc_lane/views/early/fhc_lane_fast.lib" }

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

# clock-domain crossings and asynchronous inputs at the top (specification, clock domains and resets);
# those inside the partitions are in the partition's own configuration
[[crossing]]
scheme = "other"
from = ["rst_ring_n", "rst_core_n", "rst_lane*_n"]
to = ["u_lane*.rst_ring_n", "u_lane*.rst_core_n", "u_lane*.rst_lane_n"]
reason = "the reset ports go straight to the partitions' reset pins, each of which feeds only a reset synchronizer inside the partition; the partition's own sign-off checks that scheme (its crossings check)"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_regs.u_control.acknowledge_toggle", "u_top_regs.u_control.request_toggle", "u_top_regs.u_lane_mask.acknowledge_toggle", "u_top_regs.u_lane_mask.request_toggle", "u_top_regs.u_status.acknowledge_toggle", "u_top_regs.u_status.request_toggle"]
reason = "the request and acknowledge toggles of the top's three register handshakes, each into a two-stage synchronizer; each acknowledge toggle is gated by the ring reset's copy in the core domain, so that a ring reset clears it at once with the core clock stopped"
gated_by = ["u_ring_core_reset.reset_second"]

[[crossing]]
scheme = "reset"
from = ["u_ring_core_reset.reset_second"]
reason = "the ring reset's copy in the core domain gates each acknowledge toggle into its ring-side synchronizer; it asserts at once with the ring reset and releases only after the toggle it gates is cleared"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n", "rst_core_n"]
reason = "each reset port is asserted asynchronously and released through reset synchronizers of its own clock: the core's, and one each for the MAC and FFT ports"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.reset_second"]
reason = "the synchronized ring reset reaches the core clock only through a reset synchronizer of the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_status.held_status", "u_top_regs.u_status.refused"]
reason = "status held in the core clock and read in the ring clock once the synchronized acknowledge matches the request"

[[crossing]]
scheme = "qualified"
from = ["u_top_node.reg_address"]
reason = "the register address is held in the ring clock and sampled in the core clock on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.u_lane_mask.held_data", "u_top_regs.u_lane_mask.refused", "u_top_regs.u_control.held_data", "u_top_regs.u_control.refused"]
reason = "configuration data held in the ring clock and taken in the core clock on the synchronized request"

[[allow]]
what = "unread_input"
names = ["cpl_data[0]", "cpl_data[1]", "cpl_data[2]", "cpl_data[3]", "cpl_data[4]", "cpl_data[5]", "cpl_data[6]", "cpl_data[7]"]
reason = "bits 7 to 0 of a C-plane descriptor are reserved and ignored (interface specification, C-plane descriptors)"
