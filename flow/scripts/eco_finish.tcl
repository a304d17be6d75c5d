# The routed stage's last steps: fill, reports, the level's routed database, DEF, netlist and
# parasitics. Sourced by eco_route.tcl on the database in memory, or run on its own (FINISH_DB)
# after a route of the whole level or of some nets. After such a route, timing is repaired again by
# threshold swaps on its own extraction: in runs record 34 the partition's swaps and hold buffers
# were made on the detailed route's wires, the whole partition was routed again after them, and
# sign-off read -11.2 ps of setup at SS and -0.4 ps of hold at FF on the new wires, where the stage,
# still on the old parasitics, had read +8.3 ps and +0.5 ps.
if {[info exists ::env(FINISH_DB)]} {
  source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
  set ::clock_tree_built 1
  set finish_spef [file rootname $::env(FINISH_DB)].spef
  extract_child $::env(FINISH_DB) $finish_spef
  load_stage $::env(FINISH_DB)
  set_routing_layers -signal M2-$clock_top_layer -clock M4-$clock_top_layer
  read_spef -corner slow $finish_spef
  read_spef -corner fast $finish_spef
  read_sdc $project_root/constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  source $project_root/flow/scripts/dont_use.tcl
  puts "eco_finish: on the last route, before the threshold swaps"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  source $project_root/flow/scripts/threshold_swaps.tcl
  setup_swaps eco_finish_setup_swapped
  slew_swaps 320.0
  hold_swaps
  file delete $finish_spef
}

# fill and decap cells of each flavor, so that every gap matches the implant of its neighbours
set fillers {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement

source $project_root/flow/scripts/report_stage.tcl
write_db $build_dir/routed.odb
write_def $build_dir/routed.def
write_verilog $build_dir/routed.v

# parasitics for the partition's views and the project's own timing scripts
extract_child $build_dir/routed.odb $build_dir/routed.spef

# the shift mode's timing on the same parasitics, for the log
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
exec env SHIFT_DB=$build_dir/routed.odb SHIFT_SPEF=$build_dir/routed.spef openroad -no_init -no_splash -exit \
  -threads $threads $project_root/flow/scripts/shift_report.tcl >@ stdout 2>@ stderr
