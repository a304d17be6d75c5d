# fhc_lane: one lane partition of Mauve-FHC, hardened once and placed eight times.
# Limits from the specification; the partition's own port budgets follow the
# implementation and stand in signoff/fhc_lane.toml.
kind = "block"
kit = "asap7"
cells = 44000                      # twice the estimate of 22,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of 2.5% per rail

[timing]
max_delay_ns = 0.8                 # launch to first synchronizer stage

[[timing.clock]]
name = "clk_lane"                  # recovered lane clock, 245.76 MHz
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.010, 0.1221]

[[timing.clock]]
name = "clk_core"                  # core clock, 1.125 GHz
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.0267]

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

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.0

# outline at the specification's 58% utilization: 6,026 um2 of routed cells, with the pin margin
[[goal]]
figure = "die_area_um2"
max = 10850
