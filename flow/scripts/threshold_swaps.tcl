# Setup and hold repair by threshold swaps on the extracted parasitics in memory. The flavors of a
# cell share its layout, so a swap needs no new wire. Sourced by the routed stage twice: on the
# detailed route, ahead of its slew and hold buffers, and on the level's last route (eco_finish.tcl).
set block [ord::get_db_block]

# Every cell on a path that misses by the margin takes its fastest flavor of the same size, in
# rounds; repair_timing restricted to threshold swaps crashed here (signal 11), runs record 15.
proc faster_flavor {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  set other [[ord::get_db] findMaster $faster]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

# the next slower flavor of the same size: SLVT, then LVT, then RVT, the slowest
proc slower_flavor {master} {
  set name [$master getName]
  set slower [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} $name]
  if {$slower eq $name || ![string match *_ASAP7_75t_* $name]} {
    return ""
  }
  set other [[ord::get_db] findMaster $slower]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

# The instances of a path between its startpoint and its endpoint, the endpoint's first. The
# path's pins run from the endpoint back to the clock source, and a launch clock buffer that a swap
# slows delays the capture clock of other paths: in runs record 20 the hold swaps took the top's
# worst hold from -23.3 to -33.2 ps that way.
proc data_instances {path_end} {
  set pins [[$path_end path] pins]
  set start [lsearch -exact $pins [get_property $path_end startpoint]]
  if {$start < 0} {
    error "threshold_swaps: a path without its startpoint among its pins"
  }
  if {[lindex $pins 0] ne [get_property $path_end endpoint]} {
    error "threshold_swaps: a path whose pins do not begin at its endpoint"
  }
  set instances {}
  foreach pin [lrange $pins 0 $start] {
    set instance [$pin instance]
    if {$instance ne "NULL"} {
      lappend instances $instance
    }
  }
  return $instances
}

# the worst slack of a side over an instance's pins, or "" where none is timed
proc instance_slack {instance side} {
  set worst ""
  foreach pin [get_pins -of_objects $instance] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc setup_swaps {report_name} {
  global build_dir
  set swapped 0
  for {set round 1} {$round <= 4} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 5] {
      foreach instance [data_instances $path_end] {
        dict set candidates [get_full_name $instance] $instance
      }
    }
    set count 0
    dict for {name instance} $candidates {
      # the database's own instance: a name with brackets is escaped there, and findInst by the
      # timer's name missed it (runs record 34: 8 of the 24 cells on the partition's failing paths)
      set inst [sta::sta_to_db_inst $instance]
      if {$inst eq "NULL" || [$inst isBlock]} continue
      set master [faster_flavor [$inst getMaster]]
      if {$master eq ""} continue
      $inst swapMaster $master
      incr count
    }
    puts "threshold_swaps: setup, round $round: [dict size $candidates] cells on paths within 5 ps, $count swapped"
    incr swapped $count
    if {!$count} break
    report_worst_slack -max
  }
  puts "threshold_swaps: $swapped swaps for setup"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 20 -fields {cap slew fanout} -digits 1 -scenes slow \
    > $build_dir/reports/$report_name.rpt
}

# Slew on the level's last route: the driver of each net with a pin over 90% of the limit takes its
# fastest flavor, in up to three rounds. In runs record 35 the partition's routed stage sized and
# buffered for slew on the detailed route's wires, the whole partition was routed again, and
# sign-off read 13 scan-enable pins over the 320 ps limit at SS (327.6 ps), all on the net of a
# BUFx8 LVT slew buffer with 88 loads; its SLVT flavor took them under the limit. Hold swaps leave
# these drivers alone.
set slew_swapped [dict create]
proc slew_report {} {
  global build_dir
  set report $build_dir/reports/slew_swaps.rpt
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  return $text
}
proc slew_swaps {limit} {
  global slew_swapped
  set_max_transition [expr {0.9 * $limit}] [current_design]
  for {set round 1} {$round <= 3} {incr round} {
    set count 0
    set drivers [dict create]
    foreach line [split [slew_report] "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        puts "threshold_swaps: slew at $pin_name: no single pin of that name, left"
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[$iterm getInst] isBlock]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    dict for {name inst} $drivers {
      set master [faster_flavor [$inst getMaster]]
      if {$master eq ""} continue
      $inst swapMaster $master
      dict set slew_swapped $name 1
      incr count
    }
    puts "threshold_swaps: slew, round $round: [dict size $drivers] drivers of nets over 90% of the limit, $count swapped"
    if {!$count} break
  }
  set_max_transition $limit [current_design]
  set over [regexp -all -line {\(VIOLATED\)} [slew_report]]
  puts "threshold_swaps: slew, [dict size $slew_swapped] drivers swapped, $over pins over the limit"
}

# Each cell on a path that misses hold by less than the margin takes the next slower flavor, where
# the setup paths through it keep 20 ps. The capture register is never slowed. The launch register
# is slowed where its own input pins keep 10 ps of hold as well: a register's output straight into
# the next register's scan input has no other cell (runs record 34: -0.4 ps at FF at
# u_elastic_buffer.g_fifo[6].g_row[2].row_word[123]/SI).
proc hold_swaps {} {
  global slew_swapped
  set slowed 0
  for {set round 1} {$round <= 4} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 3] {
      set instances [data_instances $path_end]
      set launch [lindex $instances end]
      foreach instance [lrange $instances 1 end] {
        dict set candidates [get_full_name $instance] [list $instance [expr {$instance eq $launch}]]
      }
      # the endpoint's own instance, where it is no register (a buffer ahead of a port)
      set first [lindex $instances 0]
      if {$first ne $launch} {
        dict set candidates [get_full_name $first] [list $first 0]
      }
    }
    set count 0
    dict for {name candidate} $candidates {
      lassign $candidate instance is_launch
      set inst [sta::sta_to_db_inst $instance]
      if {$inst eq "NULL" || [$inst isBlock] || [dict exists $slew_swapped [$inst getName]]} continue
      if {[[$inst getMaster] isSequential]} {
        if {!$is_launch} continue
        set hold_inputs ""
        foreach pin [get_pins -of_objects $instance] {
          if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
          set slack [get_property $pin slack_min]
          if {$slack ne "" && ($hold_inputs eq "" || $slack < $hold_inputs)} {
            set hold_inputs $slack
          }
        }
        if {$hold_inputs ne "" && $hold_inputs < 10} continue
      }
      set master [slower_flavor [$inst getMaster]]
      if {$master eq ""} continue
      set setup [instance_slack $instance max]
      if {$setup eq "" || $setup < 20} continue
      $inst swapMaster $master
      incr count
    }
    puts "threshold_swaps: hold, round $round: [dict size $candidates] cells on paths within 3 ps, $count slowed"
    incr slowed $count
    if {!$count} break
    report_worst_slack -min
  }
  puts "threshold_swaps: $slowed swaps for hold"
}
