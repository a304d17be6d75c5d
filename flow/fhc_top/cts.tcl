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
# slow corner: estimates that only rank the tap points; the choice among them is measured
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffer_delay 45.0
set wire_delay_per_um 0.25
set reach 200.0
set candidates_per_sink 6

# the tap points that best meet a target by the estimates, best first, at most n
proc ranked_taps {x y target n} {
  global taps dbu buffer_delay wire_delay_per_um reach
  set scored {}
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance > $reach} continue
    lappend scored [list [expr {abs($arrival + $buffer_delay + $wire_delay_per_um * $distance - $target) + 0.1 * $distance}] $tap]
  }
  if {![llength $scored]} {
    error "cts: no tap point within $reach um of ($x, $y)"
  }
  set ranked {}
  foreach entry [lrange [lsort -real -index 0 $scored] 0 [expr {$n - 1}]] {
    lappend ranked [lindex $entry 1]
  }
  return $ranked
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

# the mean arrival at the n registers nearest a point
proc local_mean {x y n} {
  global core_registers
  set by_distance {}
  foreach register $core_registers {
    lassign $register inst register_x register_y
    lappend by_distance [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $inst]
  }
  set sum 0.0
  set count 0
  foreach entry [lrange [lsort -real -index 0 $by_distance] 0 [expr {$n - 1}]] {
    set arrival [clock_arrival [get_pins [[lindex $entry 1] getName]/CLK] clk_core slow max]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# the tree's path above a register, as tap points from its leaf buffer upwards
proc taps_above {register} {
  global dbu
  set found {}
  set net [[$register findITerm CLK] getNet]
  for {set level 0} {$level < 5} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    # a clock gate's clock input where a gate drives the register
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    lappend found [list $net {*}[$driver getLocation] 0]
  }
  return $found
}

# Each macro sink gets a buffer of its own beside a tap point of the register tree, and the tap
# point is chosen by measurement. An SRAM is clocked with the registers around it: its target is
# the arrival at the register nearest to its clock pin, less a lead, and its candidates are the
# points of the tree above that register, from its leaf buffer up. A partition's target is the mean arrival at
# the 64 top registers nearest its clock pin, less its own insertion, so that its registers land
# with those around it; its candidates are the tap points that best meet it by the estimates.
# Each round hooks every sink on its next candidate and measures; each sink then ends on the
# candidate of its smallest miss.
proc hook_sink {number pin tap} {
  global block tap_master
  lassign $tap net tap_x tap_y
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

# An SRAM's read path (access, bank select, register) is the band's longest, and its inputs
# need hold: it is clocked 60 ps before the register nearest to it.
set sram_lead 60.0

# sinks: pin, target, candidates, best candidate, its miss, buffer, net
set sinks {}
foreach {pin old_net} $macro_sinks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[[$pin getInst] getMaster] getName] eq "fhc_lane"} {
    set target [expr {[local_mean $x $y 64] - $lane_core_insertion}]
    set candidates [ranked_taps $x $y $target $candidates_per_sink]
  } else {
    set register [nearest_register $x $y]
    set target [expr {[clock_arrival [get_pins [$register getName]/CLK] clk_core slow max] - $sram_lead}]
    set candidates [taps_above $register]
  }
  lappend sinks [list $pin $target $candidates 0 "" "" ""]
}

set tap_report [open $build_dir/reports/clock_taps.rpt w]
set number 0
for {set round 0} {$round <= $candidates_per_sink} {incr round} {
  set final [expr {$round == $candidates_per_sink}]
  set hooked {}
  foreach sink $sinks {
    lassign $sink pin target candidates best best_miss buffer tap_net
    if {$buffer ne ""} {
      unhook_sink $pin $buffer $tap_net
    }
    set choice [expr {$final ? $best : min($round, [llength $candidates] - 1)}]
    lassign [hook_sink $number $pin [lindex $candidates $choice]] buffer tap_net
    incr number
    lappend hooked [list $pin $target $candidates $best $best_miss $buffer $tap_net $choice]
  }
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  puts $tap_report [expr {$final ? "final" : "round $round"}]
  puts $tap_report [spread_line "core registers" [core_register_arrivals]]
  set sinks {}
  set worst 0.0
  foreach entry $hooked {
    lassign $entry pin target candidates best best_miss buffer tap_net choice
    set arrival [sink_arrival $pin]
    set miss [expr {$arrival - $target}]
    set worst [expr {max($worst, abs($miss))}]
    puts $tap_report [format "  %-44s candidate %d  target %6.1f  arrival %6.1f  miss %+6.1f ps" \
      "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $choice $target $arrival $miss]
    if {$best_miss eq "" || abs($miss) < abs($best_miss)} {
      set best $choice
      set best_miss $miss
    }
    lappend sinks [list $pin $target $candidates $best $best_miss $buffer $tap_net]
  }
  puts $tap_report [format "  worst miss %.1f ps" $worst]
}

# A partition at the band's ends finds no tap point early enough within reach: it is driven by
# a chain of buffers, one every 90 um, from the tap point whose arrival plus the chain's
# estimated delay best meets its target. The estimate starts at 40 ps a buffer and, in each of
# three rounds, takes up the measured miss spread over the chain's buffers. Each partition ends
# on the chain or single tap of its smallest miss.
set chain_pitch 90.0
proc chain_sink {number pin target chain_stage_delay} {
  global block tap_master taps dbu chain_pitch
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_score 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($distance / $chain_pitch)))}]
    set score [expr {abs($arrival + $stages * $chain_stage_delay - $target) + 0.02 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $net $tap_x $tap_y $stages]
    }
  }
  lassign $best net tap_x tap_y stages
  set buffers {}
  set nets {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set buffer [odb::dbInst_create $block $tap_master clkchain_${number}_$stage]
    set out [odb::dbNet_create $block clkchain_net_${number}_$stage]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {int($tap_x + $fraction * ($x - $tap_x))}] [expr {int($tap_y + $fraction * ($y - $tap_y))}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend nets $out
    set net $out
  }
  $pin connect $net
  return [list $buffers $nets]
}
proc unchain_sink {pin buffers nets} {
  $pin disconnect
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# chained: pin, target, tap candidates, best tap, best miss, stage delay, best chain stage delay
# (empty while the single tap is best), buffers, nets
set chained {}
foreach sink $sinks {
  lassign $sink pin target candidates best best_miss buffer tap_net
  if {[[[$pin getInst] getMaster] getName] eq "fhc_lane" && abs($best_miss) > 30.0} {
    unhook_sink $pin $buffer $tap_net
    lappend chained [list $pin $target $candidates $best $best_miss 40.0 "" {*}[chain_sink $number $pin $target 40.0]]
    incr number
  }
}
for {set round 0} {$round < 4 && [llength $chained]} {incr round} {
  set final [expr {$round == 3}]
  detailed_placement
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  puts $tap_report [expr {$final ? "chains, final" : "chains, round $round"}]
  set next {}
  foreach entry $chained {
    lassign $entry pin target candidates best best_miss stage_delay best_stage_delay buffers nets
    set arrival [sink_arrival $pin]
    set miss [expr {$arrival - $target}]
    puts $tap_report [format "  %-44s chain of %d at %.0f ps a buffer  target %6.1f  arrival %6.1f  miss %+6.1f ps" \
      "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [llength $buffers] $stage_delay $target $arrival $miss]
    if {$final} continue
    if {abs($miss) < abs($best_miss)} {
      set best_miss $miss
      set best_stage_delay $stage_delay
    }
    unchain_sink $pin $buffers $nets
    if {$round < 2} {
      set stage_delay [expr {$stage_delay + $miss / [llength $buffers]}]
      lappend next [list $pin $target $candidates $best $best_miss $stage_delay $best_stage_delay {*}[chain_sink $number $pin $target $stage_delay]]
    } elseif {$best_stage_delay ne ""} {
      lappend next [list $pin $target $candidates $best $best_miss $best_stage_delay $best_stage_delay {*}[chain_sink $number $pin $target $best_stage_delay]]
    } else {
      set single [hook_sink $number $pin [lindex $candidates $best]]
      lappend next [list $pin $target $candidates $best $best_miss $stage_delay "" [lindex $single 0] [lindex $single 1]]
      puts $tap_report "    back on tap candidate $best"
    }
    incr number
  }
  if {!$final} {
    set chained $next
  }
}
close $tap_report
global_connect
puts [exec cat $build_dir/reports/clock_taps.rpt]
if {[info exists ::env(CTS_TRIAL)]} {
  report_clock_skew
  exit
}

# Sign-off holds clock pins to 60 ps of slew at the typical corner. The tap buffers' wires to
# the macros, the ring clock's few registers and some leaf nets ran over 100 um and reached 230
# to 380 ps (runs record 14): clock wires over 50 um get repeaters.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50
detailed_placement

# The core clock's port registers, measured. Moving late ones a stage up the tree and delaying
# early ones spread them further (388 to 587 ps by the estimates, then 448 to 639 ps after three
# rounds, runs record 15).
source $project_root/flow/scripts/port_skew.tcl
report_port_registers clk_core 44.4 $build_dir/reports/port_skew.rpt
puts [exec cat $build_dir/reports/port_skew.rpt]

# port budgets follow the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# the port budgets count from the mean clock arrival with the wires' parasitics (runs record 15)
read_sdc $project_root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
report_clock_skew
report_clock_latency

# setup, then functional hold with scan enable low as sign-off holds it (the scan inputs' hold
# checks stand in both modes). Global route repairs hold again with its parasitics, so the
# margin here is small: at 15 ps it buffered 3,053 scan inputs (runs record 15).
repair_timing -setup -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 5
detailed_placement
clear_port_strip
check_placement -verbose

source $project_root/flow/scripts/report_stage.tcl
write_db $build_dir/6_cts.odb
repair_shift_hold $build_dir/6_cts.odb 5
