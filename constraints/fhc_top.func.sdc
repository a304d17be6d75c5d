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

# clocks
create_clock -name clk_core -period 888.8 [get_ports clk_core]
create_clock -name clk_lane0 -period 4069 [get_ports clk_lane0]
create_clock -name clk_lane1 -period 4069 [get_ports clk_lane1]
create_clock -name clk_lane2 -period 4069 [get_ports clk_lane2]
create_clock -name clk_lane3 -period 4069 [get_ports clk_lane3]
create_clock -name clk_lane4 -period 4069 [get_ports clk_lane4]
create_clock -name clk_lane5 -period 4069 [get_ports clk_lane5]
create_clock -name clk_lane6 -period 4069 [get_ports clk_lane6]
create_clock -name clk_lane7 -period 4069 [get_ports clk_lane7]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -setup 122.1 [get_clocks clk_lane*]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode: test mode and scan enable held low by the chip's test controller
set_case_analysis 0 [get_ports test_mode]
# The layout flow reads these constraints with ::flow_test_free set and leaves scan enable free,
# so that repair buffers its net to every scan flop and times the scan paths in every stage;
# sign-off holds it.
if {![info exists ::flow_test_free]} {
  # functional mode: scan enable low, every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# derates, and 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# lane inputs, against each forwarded clock at its pin
set_input_delay -clock clk_lane0 -max 1800 [get_ports lane0_rxd*]
set_input_delay -clock clk_lane0 -min [expr {1800 - $port_hold}] [get_ports lane0_rxd*]
set_input_delay -clock clk_lane1 -max 1800 [get_ports lane1_rxd*]
set_input_delay -clock clk_lane1 -min [expr {1800 - $port_hold}] [get_ports lane1_rxd*]
set_input_delay -clock clk_lane2 -max 1800 [get_ports lane2_rxd*]
set_input_delay -clock clk_lane2 -min [expr {1800 - $port_hold}] [get_ports lane2_rxd*]
set_input_delay -clock clk_lane3 -max 1800 [get_ports lane3_rxd*]
set_input_delay -clock clk_lane3 -min [expr {1800 - $port_hold}] [get_ports lane3_rxd*]
set_input_delay -clock clk_lane4 -max 1800 [get_ports lane4_rxd*]
set_input_delay -clock clk_lane4 -min [expr {1800 - $port_hold}] [get_ports lane4_rxd*]
set_input_delay -clock clk_lane5 -max 1800 [get_ports lane5_rxd*]
set_input_delay -clock clk_lane5 -min [expr {1800 - $port_hold}] [get_ports lane5_rxd*]
set_input_delay -clock clk_lane6 -max 1800 [get_ports lane6_rxd*]
set_input_delay -clock clk_lane6 -min [expr {1800 - $port_hold}] [get_ports lane6_rxd*]
set_input_delay -clock clk_lane7 -max 1800 [get_ports lane7_rxd*]
set_input_delay -clock clk_lane7 -min [expr {1800 - $port_hold}] [get_ports lane7_rxd*]

# core interfaces, against the mean clock arrival
set core_clock [at_mean_arrival clk_core]
set mac_inputs [get_ports mac_ready]
set mac_outputs [get_ports {mac_valid mac_data* mac_sop mac_eop mac_empty*}]
set_input_delay {*}$core_clock -max 445 $mac_inputs
set_input_delay {*}$core_clock -min [expr {445 - $port_hold}] $mac_inputs
set_output_delay {*}$core_clock -max 445 $mac_outputs
set_output_delay {*}$core_clock -min [expr {445 - $port_hold}] $mac_outputs
set cpl_inputs [get_ports {cpl_valid cpl_data* cpl_last}]
set_input_delay {*}$core_clock -max 400 $cpl_inputs
set_input_delay {*}$core_clock -min [expr {400 - $port_hold}] $cpl_inputs
set_output_delay {*}$core_clock -max 400 [get_ports cpl_ready]
set_output_delay {*}$core_clock -min [expr {400 - $port_hold}] [get_ports cpl_ready]
set_input_delay {*}$core_clock -max 355 [get_ports fftr_*]
set_input_delay {*}$core_clock -min [expr {355 - $port_hold}] [get_ports fftr_*]
set_output_delay {*}$core_clock -max 355 [get_ports ffts_*]
set_output_delay {*}$core_clock -min [expr {355 - $port_hold}] [get_ports ffts_*]

# ring
set ring_clock [at_mean_arrival clk_ring]
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_rx_valid ring_rx_data*}]
set_input_delay {*}$ring_clock -min [expr {4000 - $port_hold}] [get_ports {ring_rx_valid ring_rx_data*}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_tx_valid ring_tx_data*}]
set_output_delay {*}$ring_clock -min [expr {4000 - $port_hold}] [get_ports {ring_tx_valid ring_tx_data*}]

# resets are asynchronous inputs into the reset synchronizers of both levels; bounded, hold not timed
set resets [get_ports {rst_core_n rst_ring_n rst_lane*_n}]
set_max_delay 800 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ring to core handshakes of the top's register block: toggles into two-stage synchronizers and
# held data qualified by them; bounded from launch to capture, hold not timed
foreach {launch capture} {clk_core clk_ring clk_ring clk_core} {
  set_max_delay 800 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# scan ports in functional mode: static while scan enable is low, timed against the clock of
# their chain, half a period for the slow clocks and 100 ps for the core clock, for the chip's
# test multiplexers. Each partition has chains 0 to 8 on its lane clock, 9 and 10
# on the core clock and 11 on the ring clock; the top's own chains 96 to 106 are on the core
# clock and 107 on the ring clock.
for {set index 0} {$index < 108} {incr index} {
  set lane [expr {$index / 12}]
  set chain [expr {$index % 12}]
  if {$index < 96 && $chain < 9} {
    set clock [list -clock clk_lane$lane]
    set budget 2000
  } elseif {($index < 96 && $chain < 11) || ($index >= 96 && $index < 107)} {
    set clock $core_clock
    set budget 100
  } else {
    set clock $ring_clock
    set budget 5000
  }
  set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$clock -min [expr {0 - $scan_hold}] [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$clock -min [expr {0 - $port_hold}] [get_ports "scan_out\[$index\]"]
}
