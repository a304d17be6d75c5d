source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
source $project_root/flow/scripts/scan_stitch.tcl
load_stage $build_dir/4_scan.odb
source $project_root/flow/scripts/dont_use.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# timing- and routability-driven global placement: the first detailed route's markers gathered
# in the middle columns of the partition, over the elastic buffer's read multiplexers
global_placement -timing_driven -routability_driven -density 0.70 -pad_left 1 -pad_right 1

# chains by location, per clock domain
set lane_chains [package_value LANE_CLOCK_CHAINS]
set core_chains [package_value LANE_CORE_CHAINS]
set ring_chains [package_value LANE_RING_CHAINS]
stitch_chains [ord::get_db_block] [list \
  clk_lane $lane_chains 0 \
  clk_core $core_chains $lane_chains \
  clk_ring $ring_chains [expr {$lane_chains + $core_chains}]]

write_db $build_dir/5_gpl.odb

# electrical repair, legalization, setup repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

source $project_root/flow/scripts/report_stage.tcl
write_db $build_dir/5_place.odb
