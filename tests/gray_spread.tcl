source [file join [file dirname [info script]] flat_design.tcl]

set level [expr {[info exists ::env(GRAY_LEVEL)] ? $::env(GRAY_LEVEL) : "fhc_lane"}]
set stage [expr {[info exists ::env(GRAY_STAGE)] ? $::env(GRAY_STAGE) : "routed"}]
set spread_limit [limit GRAY_SPREAD_PS 150]
set launch_limit [limit GRAY_LAUNCH_PS 800]
set csv [input_path GRAY_CSV build/reports/gray_spread_$level.csv]
if {$level ni {fhc_lane fhc_top}} {
  stop "GRAY_LEVEL must be fhc_lane or fhc_top, not $level"
}
if {$stage ni {placed routed}} {
  stop "GRAY_STAGE must be placed or routed, not $stage"
}

# placed partition: its database with placement parasitics, clocks ideal until the tree is built
if {$level eq "fhc_lane" && $stage eq "placed"} {
  if {!$in_openroad} {
    stop "the placed database is read by openroad: run this script with openroad"
  }
  set database [input_path GRAY_DB build/fhc_lane/5_place.odb]
  require_input $database "placed database"
  attempt {
    read_db $database
    load_libraries
    set tree [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
    if {$tree} {
      set ::clock_tree_built 1
    }
    read_sdc $project_root/constraints/fhc_lane.func.sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$tree} {
      set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
  }
  puts "note: before routing: $database, parasitics estimated from placement, clocks [expr {$tree ? "propagated" : "ideal"}]"
  set prefixes {""}
}

if {$stage eq "routed"} {
  if {$in_openroad} {
    stop "the final netlists are read by sta: run this script with sta"
  }
  set lane_netlist [input_path LANE_NETLIST build/fhc_lane/routed.v]
  set lane_spef [input_path LANE_SPEF build/fhc_lane/routed.spef]
  require_input $lane_netlist "partition netlist"
  require_input $lane_spef "partition parasitics"
  set ::clock_tree_built 1
  if {$level eq "fhc_lane"} {
    attempt {
      read_corner_libraries slow 0
      read_verilog $lane_netlist
      link_design fhc_lane
      read_corner_spef $lane_spef slow
      read_sdc $project_root/constraints/fhc_lane.func.sdc
    }
    set prefixes {""}
  } else {
    set top_netlist [input_path TOP_NETLIST build/fhc_top/routed.v]
    set top_spef [input_path TOP_SPEF build/fhc_top/routed.spef]
    require_input $top_netlist "top netlist"
    require_input $top_spef "top parasitics"
    attempt {
      read_flat $top_netlist $lane_netlist slow
      read_flat_parasitics $top_spef $lane_spef slow
      read_sdc $project_root/constraints/fhc_top.func.sdc
      bound_partition_crossings
    }
    set prefixes [lmap instance $lane_instances { string cat $instance / }]
  }
  set_propagated_clock [all_clocks]
  puts "note: after routing: netlists and parasitics from files, clocks propagated"
}

# first synchronizer stages by bus, under each instance
set buses [dict create]
foreach prefix $prefixes {
  dict set buses $prefix {}
}
foreach cell [get_cells -hierarchical *sync_first*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*)\.sync_first\[([0-9]+)\]} $name -> bus bit]} continue
  set prefix ""
  regexp {^(u_lane[0-7]/)(.*)$} $bus -> prefix bus
  if {![dict exists $buses $prefix]} continue
  dict set buses $prefix $bus $bit [pin_named $cell D]
}

# worst path into each bit at the slow corner: launch delay without clock latency, arrival with it
set rows {}
set passed 0
set failed 0
foreach prefix $prefixes {
  set instance [expr {$prefix eq "" ? $level : [string trimright $prefix /]}]
  set found 0
  dict for {bus bits} [dict get $buses $prefix] {
    if {[dict size $bits] < 2} continue
    set arrivals {}
    set launches {}
    set problems {}
    set to_core 1
    dict for {bit pin} $bits {
      set ends [find_timing_paths -to $pin -path_delay max -scenes slow]
      if {![llength $ends]} {
        lappend problems "bit $bit unconstrained"
        continue
      }
      set end [lindex $ends 0]
      set capture [get_name [get_property $end endpoint_clock]]
      set launch_clock [get_name [get_property $end startpoint_clock]]
      if {$capture ne "clk_core" || $launch_clock eq "clk_core"} {
        set to_core 0
        break
      }
      if {![$end is_path_delay]} {
        lappend problems "bit $bit has no set_max_delay"
      }
      set sources [get_fanin -to $pin -startpoints_only -flat]
      if {[llength $sources] != 1} {
        lappend problems "bit $bit has [llength $sources] launch points"
      }
      set launch_cell [get_cells -of_objects [get_property $end startpoint]]
      set launch_clock_pin [pin_named $launch_cell CLK]
      set latency [clock_arrival $launch_clock_pin $launch_clock slow max]
      if {$latency eq ""} {
        lappend problems "bit $bit launch clock not found"
        continue
      }
      set delay [get_property [lindex [get_property $end points] end] arrival]
      lappend launches $delay
      lappend arrivals [expr {$delay + $latency}]
    }
    if {!$to_core} continue
    set found 1
    if {[llength $arrivals]} {
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      set launch [tcl::mathfunc::max {*}$launches]
    } else {
      set spread nan
      set launch nan
    }
    set pass [expr {![llength $problems] && $spread <= $spread_limit && $launch <= $launch_limit}]
    incr [expr {$pass ? "passed" : "failed"}]
    lappend rows [list $instance $bus [dict size $bits] [format %.1f $spread] [format %.1f $launch] [result_word $pass] [join $problems "; "]]
  }
  if {!$found} {
    incr failed
    lappend rows [list $instance - 0 - - FAIL "no gray bus into clk_core found"]
  }
}

# table and csv
puts [format "gray buses into clk_core, slow corner: spread at most %g ps, launch at most %g ps" $spread_limit $launch_limit]
puts [format "%-10s %-44s %4s %9s %9s  %s" instance bus bits spread launch result]
foreach row $rows {
  lassign $row instance bus bits spread launch result problems
  puts [format "%-10s %-44s %4s %9s %9s  %s %s" $instance $bus $bits $spread $launch $result $problems]
}
file mkdir [file dirname $csv]
set out [open $csv w]
puts $out "instance,bus,bits,spread_ps,launch_ps,result,problems"
foreach row $rows {
  puts $out [join $row ,]
}
close $out
puts "table written to $csv"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
