source /opt/signoff/sdc.tcl

# The layout flow sets ::flow_port_hold_margin (ps) and then asks every port path for that much
# more hold than the budgets below: the repair at global route counts with estimated wires and
# the clock's mean arrival of that moment, and both move in the routed layout (a partition scan
# input missed by 17.1 ps in runs record 18). Sign-off reads these constraints without it.
set port_hold [expr {[info exists ::flow_port_hold_margin] ? $::flow_port_hold_margin : 0}]

# one test clock on every clock port
create_clock -name test_clk -period 10000 [get_ports {clk_lane clk_core clk_ring}]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# shift mode: test mode high, so every synchronized reset follows its port
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan enable high, every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan and functional ports, against the mean test clock arrival
set test_clock [at_mean_arrival test_clk]
set inputs [get_ports {scan_in* rx_data* ent_ready ring_in_* rst_lane_n rst_core_n rst_ring_n}]
set outputs [get_ports {scan_out* ent_valid ent_axc* ent_pos* ent_data* lane_pos* lane_hfn* lane_bfn* lane_up ring_out_*}]
set_input_delay {*}$test_clock -max 4000 $inputs
set_input_delay {*}$test_clock -min [expr {0 - $port_hold}] $inputs
set_output_delay {*}$test_clock -max 4000 $outputs
set_output_delay {*}$test_clock -min [expr {0 - $port_hold}] $outputs

# clock-domain crossings: the paths from the registers into the first stage of every two-stage
# synchronizer keep the functional mode's 800 ps bound from launch to capture, hold not timed.
# The single test clock would otherwise time hold on each crossing path, and its repair buffers
# would use up that bound. Proof that the hold is not needed: a first stage is a plain flop on
# no chain whose output reaches only its second stage, also on no chain. What the second stage
# passes on reaches scan flops only at their data pins, which are not captured with scan enable
# at 1, so what a first stage captures while the chains shift is never observed. Paths from the
# input ports, which in this mode include each reset port through its synchronizer's bypass,
# keep their hold checks as clocked ports.
set sync_first_pins {}
foreach cell [get_cells -hierarchical *sync_first*] {
  lappend sync_first_pins [get_pins [get_full_name $cell]/D]
}
if {![llength $sync_first_pins]} {
  error "shift constraints: no synchronizer first stage found"
}
set_max_delay 800 -ignore_clock_latency -from [all_registers] -to $sync_first_pins
set_false_path -hold -from [all_registers] -to $sync_first_pins
