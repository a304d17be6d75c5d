# Repair on the detailed route's database: the signal nets of the router's last markers are routed
# again, then setup and hold by threshold swaps on extracted parasitics, which leave the routing
# as it is; the kit's fill and decap cells of every threshold flavor fill the rows, and the
# level's routed database, DEF, netlist and parasitics are written.
source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
set ::clock_tree_built 1
load_stage $build_dir/8_drt.odb
set_propagated_clock [all_clocks]
# the detailed router's range reaches the clock's top layer (see the detailed route stage)
set_routing_layers -signal M2-$clock_top_layer -clock M4-$clock_top_layer
set block [ord::get_db_block]

# The top's tree names each SRAM's clock chain after the SRAM's path, and keeps the backslash of
# its escaped brackets (clk_u_regroup_banks_g_bank\_5\_u_sram_u_ram_delay1), which the SPEF
# reader refuses (STA-1670): those names lose the backslash.
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\_" $name] < 0} continue
  $object rename [string map {"\\_" "_"} $name]
  incr renamed
}
puts "eco_route: $renamed clock-chain names without a backslash"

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

# the marker nets of a detailed route lose their wires and are routed again, up to three rounds
proc repair_markers {report label} {
  global block build_dir
  for {set round 1} {$round <= 3} {incr round} {
    if {![file exists $report]} {
      error "eco_route: marker report $report missing"
    }
    set nets [marked_nets $report]
    puts "eco_route: $label round $round, [llength $nets] signal nets in markers"
    if {![llength $nets]} return
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    set report $build_dir/reports/${label}_drc_$round.rpt
    route_edit $report
  }
}

# the signal nets of the given instances and of every instance within a row and a micron of them
proc neighbourhood_nets {names} {
  global block
  set bin 2000
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - 1000}]
    set x_max [expr {[$box xMax] + 1000}]
    set y_min [expr {[$box yMin] - 270}]
    set y_max [expr {[$box yMax] + 270}]
    for {set bx [expr {$x_min / $bin - 1}]} {$bx <= $x_max / $bin} {incr bx} {
      for {set by [expr {$y_min / $bin - 1}]} {$by <= $y_max / $bin} {incr by} {
        if {![dict exists $bins "$bx,$by"]} continue
        foreach other [dict get $bins "$bx,$by"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max || [$other_box yMax] < $y_min || [$other_box yMin] > $y_max} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
              lappend nets [$net getName]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc destroy_wires {names} {
  global block
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# detailed route after an edit. A pin that the edit left without an access point stops the router
# (DRT-1231), on nets that were not touched: the pin's neighbourhood loses its wires and the route
# runs again, which needs the router's message from this session's log.
proc route_edit {report} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter 30 -verbose 1} message]} return
    set log [file readlink /proc/self/fd/1]
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "eco_route: detailed route failed: $message"
    }
    set pin [string map {\\ {}} [lindex $pins end]]
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    puts "eco_route: no access point on $pin, its neighbourhood routed again"
    global_route -start_incremental
    destroy_wires [neighbourhood_nets [list $inst]]
    global_route -end_incremental
  }
  error "eco_route: detailed route failed after $attempt attempts"
}

repair_markers $build_dir/reports/route_drc.rpt eco

# Setup repair on the extracted parasitics by threshold swaps alone. The flavors of a cell share
# its layout, so the routing stands; the router's ECO pass on the partition ripped up and
# routed the whole block again (15,810 markers in its first iteration, runs record 15).
source $project_root/flow/scripts/dont_use.tcl
write_db $build_dir/eco_work.odb
extract_child $build_dir/eco_work.odb $build_dir/eco_work.spef
read_spef -corner slow $build_dir/eco_work.spef
read_spef -corner fast $build_dir/eco_work.spef
# the port budgets count from the mean clock arrival with the wires' parasitics (runs record 15)
read_sdc $project_root/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
puts "eco_route: before the threshold swaps"
report_worst_slack -max
report_worst_slack -min
report_tns -max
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
# The instances of a path between its startpoint and its endpoint. The path's pins run from the
# endpoint back to the clock source, and a launch clock buffer that a swap slows delays the capture
# clock of other paths: in runs record 20 the hold swaps took the top's worst hold from -23.3 to
# -33.2 ps that way.
proc data_instances {path_end} {
  set pins [[$path_end path] pins]
  set start [lsearch -exact $pins [get_property $path_end startpoint]]
  if {$start < 0} {
    error "eco_route: a path without its startpoint among its pins"
  }
  if {[lindex $pins 0] ne [get_property $path_end endpoint]} {
    error "eco_route: a path whose pins do not begin at its endpoint"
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

set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 5] {
    foreach instance [data_instances $path_end] {
      dict set candidates [get_full_name $instance] 1
    }
  }
  set count 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isBlock]} continue
    set master [faster_flavor [$inst getMaster]]
    if {$master eq ""} continue
    $inst swapMaster $master
    incr count
  }
  puts "eco_route: threshold swaps, round $round: [dict size $candidates] cells on paths within 5 ps, $count swapped"
  incr swapped $count
  if {!$count} break
  report_worst_slack -max
}
puts "eco_route: $swapped threshold swaps"
report_worst_slack -max
report_worst_slack -min

# Hold on the extracted parasitics, first by threshold swaps: each cell on a path that misses hold
# by less than the margin takes the next slower flavor of the same size (SLVT, then LVT, then RVT,
# the slowest), where the setup paths through it keep 20 ps.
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
set slowed 0
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 3] {
    foreach instance [data_instances $path_end] {
      dict set candidates [get_full_name $instance] $instance
    }
  }
  set count 0
  dict for {name instance} $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isBlock] || [[$inst getMaster] isSequential]} continue
    set master [slower_flavor [$inst getMaster]]
    if {$master eq ""} continue
    set setup ""
    foreach pin [get_pins -of_objects $instance] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
        set setup $slack
      }
    }
    if {$setup eq "" || $setup < 20} continue
    $inst swapMaster $master
    incr count
  }
  puts "eco_route: hold swaps, round $round: [dict size $candidates] cells on paths within 3 ps, $count slowed"
  incr slowed $count
  if {!$count} break
  report_worst_slack -min
}
puts "eco_route: $slowed threshold swaps for hold"
report_worst_slack -max
report_worst_slack -min

# Then buffers, in both modes as sign-off reads them: each endpoint that still misses hold gets a
# buffer ahead of its pin where its setup slack takes one, in up to three rounds, each judged in
# a session of its own per mode. The new buffers are legalized with every other cell held, and
# their nets and the nets they were cut from lose their wires. The detailed router then routes
# the whole block again, not only those nets: seven buffers in the partition took a first
# iteration of 16 minutes with 15,918 markers (runs record 21), so the margin is zero and the
# global route's repair keeps the margin for flat timing. At the top such a route took over two
# and a half hours (record 20): its misses are listed instead, and the stage goes on.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffer_setup 45.0
set hold_buffer_margin 0.0
set hold_buffer_rounds [dict get {fhc_lane 3 fhc_top 0} $level]
set hold_buffers {}
set cut_nets {}
proc hold_misses {database spef margin} {
  global project_root build_dir
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set misses [dict create]
  foreach mode {func shift} {
    set list $build_dir/reports/hold_endpoints_$mode.txt
    exec env HOLD_DB=$database HOLD_SPEF=$spef HOLD_MODE=$mode HOLD_MARGIN=$margin HOLD_OUT=$list \
      openroad -no_init -no_splash -exit -threads $threads $project_root/flow/scripts/hold_endpoints.tcl \
      >@ stdout 2>@ stderr
    set channel [open $list]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {$line eq ""} continue
      if {[llength $line] != 3} {
        error "eco_route: unreadable hold endpoint line: $line"
      }
      lassign $line pin hold setup
      if {[dict exists $misses $pin]} {
        lassign [dict get $misses $pin] other_hold other_setup
        set hold [expr {min($hold, $other_hold)}]
        set setup [expr {min($setup, $other_setup)}]
      }
      dict set misses $pin [list $hold $setup]
    }
    close $channel
  }
  return $misses
}
# insert_buffer legalizes each new cell through the detailed placer, whose map of the macros
# exists only once it has run in the session (SIGFPE in pointOffMacro at the top otherwise): it
# runs once with every cell held
proc hold_all {} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $statuses
}
proc release_all {statuses} {
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}
if {[llength [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]]} {
  set statuses [hold_all]
  detailed_placement
  release_all $statuses
}
for {set round 1} {$round <= max(1, $hold_buffer_rounds)} {incr round} {
  write_db $build_dir/eco_work.odb
  set misses [hold_misses $build_dir/eco_work.odb $build_dir/eco_work.spef $hold_buffer_margin]
  set added {}
  set refused 0
  dict for {name slacks} $misses {
    lassign $slacks hold setup
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      puts [format "eco_route: hold at %s (%.1f ps) not buffered: a port or a partition pin" $name $hold]
      incr refused
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {!$hold_buffer_rounds} {
      puts [format "eco_route: hold at %s (%.1f ps) not buffered: no buffers after routing at this level" $name $hold]
      incr refused
      continue
    }
    if {$setup < $hold_buffer_setup} {
      puts [format "eco_route: hold at %s (%.1f ps) not buffered: setup slack %.1f ps" $name $hold $setup]
      incr refused
      continue
    }
    set net [$iterm getNet]
    lappend cut_nets [$net getName]
    lassign [$iterm getAvgXY] found x y
    set index [llength $hold_buffers]
    insert_buffer -buffer_cell [$hold_buffer getName] -load_pins $pin \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
    lappend hold_buffers eco_hold_$index
    lappend added eco_hold_$index
  }
  puts "eco_route: hold buffers, round $round: [dict size $misses] endpoints within $hold_buffer_margin ps, [llength $added] buffered, $refused refused"
  if {![llength $added]} break

  # only the new buffers move
  set statuses [hold_all]
  foreach name $added {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  release_all $statuses
}
puts "eco_route: [llength $hold_buffers] hold buffers"
if {[llength $hold_buffers]} {
  global_route -start_incremental
  destroy_wires [lsort -unique $cut_nets]
  global_route -end_incremental
  route_edit $build_dir/reports/eco_hold_drc.rpt
  repair_markers $build_dir/reports/eco_hold_drc.rpt eco_hold
}
file delete $build_dir/eco_work.odb $build_dir/eco_work.spef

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
