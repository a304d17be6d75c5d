# shift-mode hold repair of a placed stage's database, in a session of its own (see load_stage):
# reads SHIFT_DB and writes it again. With SHIFT_ROUTE (top layer, adjustments, options) the
# database is routed globally first, and the repair counts with global-route parasitics.
source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
set ::clock_tree_built 1
set database $::env(SHIFT_DB)
ask_port_hold_margin
if {[info exists ::env(SHIFT_SCAN_EXTRA)] && $::env(SHIFT_SCAN_EXTRA) ne ""} {
  set ::flow_scan_hold_extra $::env(SHIFT_SCAN_EXTRA)
}
load_stage $database shift
set_propagated_clock [all_clocks]
source $project_root/flow/scripts/dont_use.tcl
set route $::env(SHIFT_ROUTE)
if {$route eq ""} {
  estimate_parasitics -placement
} else {
  route_globally {*}$route $build_dir/reports/congestion_shift.rpt
  estimate_parasitics -global_routing
}
# the port budgets count from the mean clock arrival with the wires' parasitics (runs record 15)
read_sdc $project_root/constraints/$level.shift.sdc
set_propagated_clock [all_clocks]

# the scan and reset bypass paths, and ports against the test clock's mean arrival, are timed
# only here; the functional margin, for the routed parasitics and for flat timing at the top
report_worst_slack -min
repair_timing -hold -hold_margin $::env(SHIFT_MARGIN)
# a second pass where the first stopped short (RSZ-0064), as in the functional repair
repair_timing -hold -hold_margin [expr {$::env(SHIFT_MARGIN) / 2.0}] -allow_setup_violations
detailed_placement
clear_port_strip
check_placement
if {$route ne ""} {
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_shift_repair.rpt
}
report_worst_slack -min
report_worst_slack -max
write_db $database
