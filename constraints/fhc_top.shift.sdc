source /opt/signoff/sdc.tcl

# The layout flow sets ::flow_port_hold_margin (ps) and then asks every port path for that much
# more hold than the budgets below: the repair at global route counts with estimated wires and
# the clock's mean arrival of that moment, and both move in the routed layout (a partition scan
# input missed by 17.1 ps in runs record 18). Sign-off reads these constraints without it.
set port_hold [expr {[info exists ::flow_port_hold_margin] ? $::flow_port_hold_margin : 0}]
# The flow's global route and routed stages ask the scan inputs for ::flow_scan_hold_extra (ps)
# more: the partitions' timing views read their scan inputs' hold up to 26 ps easier than their
# netlists do (flat timing, runs record 23).
set scan_hold [expr {$port_hold + ([info exists ::flow_scan_hold_extra] ? $::flow_scan_hold_extra : 0)}]
# The flow's routed stage asks the reset inputs for ::flow_reset_hold_extra (ps) more: flat timing
# over both levels, whose mean test clock arrival counts the partitions' registers, read the
# removal at u_core_reset from rst_core_n 10.8 ps short at FF, where sign-off, with the
# partitions' views, read it met (runs record 27).
set reset_hold [expr {$port_hold + ([info exists ::flow_reset_hold_extra] ? $::flow_reset_hold_extra : 0)}]

# one test clock on every clock port
create_clock -name test_clk -period 10000 [get_ports {clk_core clk_lane* clk_ring}]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# shift mode: test mode high, so every synchronized reset follows its port
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan enable high, every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# derates, and 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan and functional ports, against the mean test clock arrival
set test_clock [at_mean_arrival test_clk]
set inputs [get_ports {lane*_rxd* mac_ready cpl_valid cpl_data* cpl_last fftr_* ring_rx_*}]
set resets [get_ports {rst_*}]
set outputs [get_ports {scan_out* mac_valid mac_data* mac_sop mac_eop mac_empty* cpl_ready ffts_* ring_tx_*}]
set_input_delay {*}$test_clock -max 4000 $inputs
set_input_delay {*}$test_clock -min [expr {0 - $port_hold}] $inputs
set_input_delay {*}$test_clock -max 4000 $resets
set_input_delay {*}$test_clock -min [expr {0 - $reset_hold}] $resets
set_input_delay {*}$test_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$test_clock -min [expr {0 - $scan_hold}] [get_ports scan_in*]
set_output_delay {*}$test_clock -max 4000 $outputs
set_output_delay {*}$test_clock -min [expr {0 - $port_hold}] $outputs

# the data pins of the scan flops (the kit's SDFHx* cells); the synthesized netlist, before the
# scan flops are swapped in, has none
set scan_data_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  lappend scan_data_pins [get_pins [get_full_name $cell]/D]
}
# Scan enable is high in shift mode, so every scan flop takes its scan input and its data pin is
# not captured. The kit's scan flop (SDFHx*) states no condition on the checks of its data pin,
# so the timer would time that pin's hold as if it were captured. At the global route of runs
# record 25 the shift-mode repair took 2,325 hold buffers, and 336 of the 384 endpoints below
# zero there were data pins of scan flops; its buffers on the ring-to-core crossing into
# u_top_regs.u_status.held_status took that path's 800 ps bound from +274 ps to -106 ps in
# functional mode. The data pins' hold is therefore not timed in this mode; their setup keeps
# its bound.
# Proof: with SE at 1 the cell's next state is SI alone (its Liberty function), and the flat
# check fails when a scan cell's enable is not held at 1 in this mode. Scan inputs, scan
# outputs, resets and the flops that are on no chain keep their hold checks, and so do the paths
# from the input ports, which a clocked port keeps (sign-off of runs record 26 counted 229 ports
# without it when the false path began anywhere): it begins at the registers.
if {[llength $scan_data_pins]} {
  set_false_path -hold -from [all_registers] -to $scan_data_pins
}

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
