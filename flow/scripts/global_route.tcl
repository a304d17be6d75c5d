source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
ask_port_hold_margin
load_stage $build_dir/6_cts.odb
set_propagated_clock [all_clocks]
source $project_root/flow/scripts/dont_use.tcl

if {![info exists layer_adjustments]} {
  set layer_adjustments {}
}
if {![info exists global_route_options]} {
  set global_route_options {}
}
route_globally $top_layer $layer_adjustments $global_route_options $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
# the port budgets count from the mean clock arrival with the wires' parasitics (runs record 15)
read_sdc $project_root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# each clock's register arrival at the slow corner with the global route's parasitics
source $project_root/flow/scripts/clock_arrival.tcl
sta::find_timing_cmd 1
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [clock_arrival $pin $clock slow max]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} continue
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  puts [format "grt: %s at %d registers, slow: min %.1f p1 %.1f mean %.1f p99 %.1f max %.1f ps" $clock $count \
    [lindex $sorted 0] [lindex $sorted [expr {$count / 100}]] [expr {[tcl::mathop::+ {*}$sorted] / $count}] \
    [lindex $sorted [expr {$count * 99 / 100}]] [lindex $sorted end]]
}

# the top's core clock balanced again on these parasitics, and the port budgets with it
if {[info exists balance_core_clock]} {
  source $project_root/flow/scripts/clock_balance.tcl
  read_sdc $project_root/constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  sta::find_timing_cmd 1
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [clock_arrival $pin clk_core slow max]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  if {!$count} {
    error "grt: no clk_core register with a clock arrival after the balance"
  }
  puts [format "grt: clk_core balanced, at %d registers, slow: min %.1f p1 %.1f mean %.1f p99 %.1f max %.1f ps" \
    $count [lindex $sorted 0] [lindex $sorted [expr {$count / 100}]] [expr {[tcl::mathop::+ {*}$sorted] / $count}] \
    [lindex $sorted [expr {$count * 99 / 100}]] [lindex $sorted end]]
}

# slew with margin, since routed scan wires came out over the limit; setup with margin for the
# routed parasitics
if {![info exists slew_margin]} {
  set slew_margin 15
}
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 10

# hold in both modes, functional with scan enable low as sign-off holds it, then shift mode in a
# session of its own. The margin covers the routed parasitics and what flat timing loses inside
# a block.
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 10
# Where the margin could not be met without breaking setup by the estimates, the repair stopped
# (RSZ-0064) and left misses against zero, most of them on scan inputs, whose buffer serves the
# scan load alone (runs record 19: 47 buffers, -5.7 ps on u_top_regs.u_lane_mask.value[6]/SI).
# A second pass repairs to a smaller margin regardless of setup, which global-route parasitics
# read 20 to 45 ps worse than the routed layout.
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
clear_port_strip
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
write_db $build_dir/7_grt.odb
repair_shift_hold $build_dir/7_grt.odb 10 [list $top_layer $layer_adjustments $global_route_options]
