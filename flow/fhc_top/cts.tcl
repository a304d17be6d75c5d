source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
load_stage $build_dir/5_place.odb
source $project_root/flow/scripts/dont_use.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# the srams leave the tree builder: it would put them on one macro tree with the partitions
# and clock them far from the registers that use their data. They join the register tree after.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm clk]
    lappend srams $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# core tree from the north-edge pin; each partition's clk_core pin counts with its own
# insertion from its timing view, so the partitions' registers land with the top's
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr root_only -dont_use_dummy_load

# each sram on the leaf net of the core register nearest to it
source $project_root/flow/scripts/scan_stitch.tcl
set core_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[clock_source $net] eq "clk_core"} {
    lappend core_registers $inst
  }
}
foreach {inst net} $srams {
  set pin_box [[$inst findITerm clk] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set best ""
  set best_distance 1e12
  foreach sink $core_registers {
    lassign [$sink getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $sink
    }
  }
  if {$best eq ""} {
    error "cts: no core register for [$inst getName]"
  }
  [$inst findITerm clk] connect [[$best findITerm CLK] getNet]
}
repair_clock_nets

# port budgets follow the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $project_root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

source $project_root/flow/scripts/report_stage.tcl
write_db $build_dir/6_cts.odb
