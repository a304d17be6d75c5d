source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
load_stage $build_dir/5_place.odb
source $project_root/flow/scripts/dont_use.tcl
source $project_root/flow/scripts/scan_stitch.tcl
source $project_root/flow/scripts/clock_arrival.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The core tree reaches the top's own registers, the eight partitions' clk_core pins and the
# 20 SRAMs. The tree builder would put the partitions and SRAMs on a macro tree of their own and
# clock them far from the registers that share their paths, so they leave the net before the
# tree is built, and each is then driven by a buffer of its own from the point of the register
# tree whose arrival matches its target: the registers' mean arrival for an SRAM, and that less
# the partition's own core insertion for a partition, so that the partition's registers land
# with the top's.
set macro_sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set pin [$inst findITerm clk]
  } elseif {$master eq "fhc_lane"} {
    set pin [$inst findITerm clk_core]
  } else {
    continue
  }
  lappend macro_sinks $pin [$pin getNet]
  $pin disconnect
}

set cluster_diameter [expr {[info exists ::env(CTS_DIAMETER)] ? $::env(CTS_DIAMETER) : 20}]
set cluster_size [expr {[info exists ::env(CTS_SIZE)] ? $::env(CTS_SIZE) : 16}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -balance_levels -apply_ndr root_only -dont_use_dummy_load
repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the top's core registers and their arrivals at the slow corner
proc core_register_arrivals {} {
  global block
  set arrivals {}
  sta::find_timing_cmd 1
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFF* $master]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL" || [clock_source [$iterm getNet]] ne "clk_core"} continue
    set arrival [clock_arrival [get_pins [$inst getName]/CLK] clk_core slow max]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}
proc spread_line {what arrivals} {
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  return [format "%-28s %6d sinks  min %6.1f  mean %6.1f  max %6.1f  p1 %6.1f  p99 %6.1f ps" $what $count \
    [lindex $sorted 0] $mean [lindex $sorted end] [lindex $sorted [expr {$count / 100}]] \
    [lindex $sorted [expr {$count * 99 / 100}]]]
}
set arrivals [core_register_arrivals]
puts [spread_line "core registers, tree only" $arrivals]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# the partition's own core insertion at the slow corner, from its views
set insertion_file $project_root/build/fhc_lane/$lane_views/fhc_lane_slow.insertion
set lane_core_insertion ""
foreach line [split [string trim [read [set channel [open $insertion_file]]]] "\n"] {
  if {[lindex $line 0] eq "clk_core"} {
    set lane_core_insertion [lindex $line 1]
  }
}
close $channel
if {$lane_core_insertion eq ""} {
  error "cts: no clk_core insertion in $insertion_file"
}
puts [format "register mean %.1f ps, partition core insertion %.1f ps" $register_mean $lane_core_insertion]

# the input of every buffer of the register tree, as a tap point: its net, location and arrival
set taps {}
sta::find_timing_cmd 1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} continue
  set pin_name A
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [clock_source $net] ne "clk_core"} continue
  set arrival [clock_arrival [get_pins [$inst getName]/$pin_name] clk_core slow max]
  if {$arrival eq ""} continue
  lassign [$inst getLocation] x y
  lappend taps [list $net $x $y $arrival]
}
puts "cts: [llength $taps] tap points on the core register tree"

# a tap buffer's delay beside its tap point, and the delay of its wire to the sink, per um, at the
# slow corner (the mean of a first trial's 28 sinks); each sink is then corrected by its measured miss
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set buffer_delay 45.0
set wire_delay_per_um 0.25
set reach 200.0

proc choose_tap {x y target} {
  global taps dbu buffer_delay wire_delay_per_um reach
  set best ""
  set best_score 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance > $reach} continue
    set score [expr {abs($arrival + $buffer_delay + $wire_delay_per_um * $distance - $target) + 0.1 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $tap
    }
  }
  if {$best eq ""} {
    error "cts: no tap point within $reach um of ($x, $y)"
  }
  return $best
}

# the top's core registers with their locations, and the register nearest a point
set core_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [clock_source $net] ne "clk_core"} continue
  lappend core_registers [list $inst {*}[$inst getLocation]]
}
proc nearest_register {x y} {
  global core_registers
  set best ""
  set best_distance 1e18
  foreach register $core_registers {
    lassign $register inst register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

# Each macro sink gets a buffer of its own beside its tap point. An SRAM is clocked with the
# registers around it: its tap is the input of the leaf buffer that clocks the register nearest
# to its clock pin, and its target that register's arrival. A partition's target is the
# registers' mean less its own insertion, and its tap the point that best meets it by the delay
# estimates above; in two more rounds a partition that missed by more than 20 ps moves to the
# tap point chosen for its target less that miss, and each ends on the tap point of its
# smallest miss.
proc hook_sink {number pin kind target} {
  global block tap_master
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$kind eq "sram"} {
    set register [nearest_register $x $y]
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    # a clock gate's clock input where a gate drives the register
    set input [$leaf findITerm A]
    if {$input eq "NULL"} {
      set input [$leaf findITerm CLK]
    }
    set net [$input getNet]
    lassign [$leaf getLocation] tap_x tap_y
  } else {
    lassign [choose_tap $x $y $target] net tap_x tap_y arrival
  }
  set buffer [odb::dbInst_create $block $tap_master clktap_$number]
  set tap_net [odb::dbNet_create $block clktap_net_$number]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap_net
  $pin connect $tap_net
  # the buffer beside its tap point, so that the tree's own nets keep their load
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  return [list $buffer $tap_net]
}
proc unhook_sink {pin buffer tap_net} {
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $tap_net
}
proc sink_arrival {pin} {
  return [clock_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] clk_core slow max]
}

set sinks {}
set number 0
foreach {pin old_net} $macro_sinks {
  if {[[[$pin getInst] getMaster] getName] eq "fhc_lane"} {
    set kind partition
    set target [expr {$register_mean - $lane_core_insertion}]
  } else {
    set kind sram
    set box [$pin getBBox]
    set register [nearest_register [$box xMin] [$box yMin]]
    set target [clock_arrival [get_pins [$register getName]/CLK] clk_core slow max]
  }
  lappend sinks [list $pin $kind $target 0.0 {*}[hook_sink $number $pin $kind $target] "" 0.0]
  incr number
}
set tap_report [open $build_dir/reports/clock_taps.rpt w]
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  puts $tap_report "round $round"
  puts $tap_report [spread_line "core registers" [core_register_arrivals]]
  set moved {}
  set worst 0.0
  foreach sink $sinks {
    lassign $sink pin kind target offset buffer tap_net best_miss best_offset
    set arrival [sink_arrival $pin]
    set error [expr {$arrival - $target}]
    set worst [expr {max($worst, abs($error))}]
    puts $tap_report [format "  %-44s target %6.1f  arrival %6.1f  error %+6.1f ps" \
      "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $target $arrival $error]
    if {$best_miss eq "" || abs($error) < abs($best_miss)} {
      set best_miss $error
      set best_offset $offset
    }
    if {$kind eq "sram"} {
      lappend moved $sink
      continue
    } elseif {$round < $rounds - 1 && abs($error) > 20.0} {
      set offset [expr {$offset + $error}]
    } elseif {$round == $rounds - 1 && $best_offset != $offset} {
      set offset $best_offset
    } else {
      lappend moved [list $pin $kind $target $offset $buffer $tap_net $best_miss $best_offset]
      continue
    }
    unhook_sink $pin $buffer $tap_net
    lappend moved [list $pin $kind $target $offset {*}[hook_sink $number $pin $kind [expr {$target - $offset}]] $best_miss $best_offset]
    incr number
  }
  set sinks $moved
  puts $tap_report [format "  worst miss %.1f ps" $worst]
}
close $tap_report
global_connect
puts [exec cat $build_dir/reports/clock_taps.rpt]
if {[info exists ::env(CTS_TRIAL)]} {
  report_clock_skew
  exit
}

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
