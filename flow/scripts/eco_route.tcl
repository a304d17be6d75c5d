# Routing repair on the detailed route's database: the signal nets that the router's last markers
# name lose their wires and are routed again, in up to three rounds; then the kit's fill and decap
# cells of every threshold flavor fill the rows, and the level's routed database, DEF, netlist and
# parasitics are written. Where the route left no marker, no net is routed again.
source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
set ::clock_tree_built 1
load_stage $build_dir/8_drt.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# the signal nets named in a marker report of the detailed router
proc marked_nets {report} {
  global block
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {![regexp {^net:(.*)$} $source -> name]} continue
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        error "eco_route: no net $name in the database"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      lappend nets $net
    }
  }
  close $channel
  return [lsort -unique $nets]
}

set report $build_dir/reports/route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  if {![file exists $report]} {
    error "eco_route: marker report $report missing"
  }
  set nets [marked_nets $report]
  puts "eco_route: round $round, [llength $nets] signal nets in markers"
  if {![llength $nets]} break
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set report $build_dir/reports/eco_drc_$round.rpt
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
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

# parasitics for the partition's views and the project's own timing scripts; after the database
# and the DEF are written, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
