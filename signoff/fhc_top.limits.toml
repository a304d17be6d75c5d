# fhc_top: the Mauve-FHC top level, with eight fhc_lane partitions and 20 SRAMs.
# Limits from the specification.
kind = "block"
kit = "asap7"
cells = 36000                      # twice the estimate of 18,000 cells of the top's own

[limits]
ir_drop_pct = 1.5                  # the top's share of 2.5% per rail

[timing]
max_delay_ns = 0.8                 # launch to first synchronizer stage

[[timing.clock]]
name = "clk_core"                  # core clock, 1.125 GHz
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = "clk_lane*"                 # recovered lane clocks, 245.76 MHz each
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.010, 0.1221]

[[timing.clock]]
name = "clk_ring"                  # register ring, 100 MHz
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "test_clk"                  # scan shift, every clock pin
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets
[[timing.port]]
name = "lane*"                     # SerDes data, timed to its own forwarded clock at the pin
modes = ["func"]
input_ns = [1.8, 1.8]
against = "pin"

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.445, 0.445]
output_ns = [0.445, 0.445]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.400, 0.400]
output_ns = [0.400, 0.400]

[[timing.port]]
name = "fftr_*"
modes = ["func"]
input_ns = [0.355, 0.355]

[[timing.port]]
name = "ffts_*"
modes = ["func"]
output_ns = [0.355, 0.355]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [4.0, 4.0]
output_ns = [4.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput and return latency, printed by the workload run of the bench
[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_return_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_return_latency_cycles"
max = 16

# outline at the specification's 52% utilization: 33,961 um2 of routed top cells and SRAMs,
# beside eight partition outlines of 10,850 um2, with the pin margin
[[goal]]
figure = "die_area_um2"
max = 154100
