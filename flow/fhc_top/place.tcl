source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
source $project_root/flow/scripts/scan_stitch.tcl
load_stage $build_dir/4_scan.odb
source $project_root/flow/scripts/dont_use.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# port buffers first, so that the placer puts those of the wide buses behind the partition
# row. The lane buses, clocks and resets go straight into their partitions, which buffer
# them inside, 5 um from the pin.
set direct_nets {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend direct_nets {*}[get_nets "lane${lane}_rxd* clk_lane$lane rst_lane${lane}_n"]
}
set_dont_touch $direct_nets
buffer_ports
unset_dont_touch $direct_nets

# scan enable reaches 7,800 scan flops from its port buffer. The timing-driven placer's own
# buffering stops on that net (RSZ-2008, then a crash), so the net is held through global
# placement and buffered by repair_design after it.
set scan_enable_nets {}
foreach iterm [[[ord::get_db_block] findNet scan_en] getITerms] {
  lappend scan_enable_nets [get_nets [[[[$iterm getInst] findITerm Y] getNet] getName]]
}
set_dont_touch $scan_enable_nets

# timing-driven global placement around the fixed partitions and srams
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
unset_dont_touch $scan_enable_nets

# the buffers of the south-edge buses go to the first rows behind the partition row, straight
# north of their pins: the wires cross the partitions on M6 and M7 without repeaters
set block [ord::get_db_block]
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fhc_lane"} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set band_row [expr {$row_top + 1080}]
foreach bterm [$block getBTerms] {
  set pin_box [$bterm getBBox]
  if {[$pin_box yMin] > 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isBlock] || ![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setLocation [$pin_box xMin] $band_row
  }
}

# the top's own chains follow the partitions' chains on the scan ports
set first [expr {[package_value LANES] * ([package_value LANE_CLOCK_CHAINS] + [package_value LANE_CORE_CHAINS] + [package_value LANE_RING_CHAINS])}]
set core_chains [package_value TOP_CORE_CHAINS]
set ring_chains [package_value TOP_RING_CHAINS]
stitch_chains [ord::get_db_block] [list \
  clk_core $core_chains $first \
  clk_ring $ring_chains [expr {$first + $core_chains}]]

write_db $build_dir/5_gpl.odb

# electrical repair, legalization, setup repair
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

source $project_root/flow/scripts/report_stage.tcl
write_db $build_dir/5_place.odb
