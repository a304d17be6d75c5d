# Repair on the detailed route's database: setup and hold by threshold swaps on extracted
# parasitics, which leave the routing as it is, then hold buffers; the nets of the buffers and of
# the router's last markers are routed locally (see route_locally); the kit's fill and decap cells
# of every threshold flavor fill the rows, and the level's routed database, DEF, netlist and
# parasitics are written (eco_finish.tcl).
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
    # words, not a list, which would drop the backslashes of escaped names; the database keeps
    # them in some names (see above), and not in others
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.*)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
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

# the signal nets within a micron of the markers of a detailed router's report
proc nets_near_markers {report} {
  global block
  set margin 1000
  set boxes {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
    }
  }
  close $channel
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x1 y1 x2 y2
      if {[$box xMax] < $x1 - $margin || [$box xMin] > $x2 + $margin || [$box yMax] < $y1 - $margin || [$box yMin] > $y2 + $margin} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# a net's routed wire length in um, vias left out
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set length 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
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

# Local routing in sessions of their own (local_route.tcl): access points once, then routes of
# the given nets on the database written here, each of all nets so far, since each starts from
# that database again; after a route with markers, the nets within a micron of them join, up to
# the level's rounds. The route with the fewest markers stands, and none if no route has fewer
# than the detailed route left (the database written here then stands, with its markers). The
# database in memory no longer holds the routing: the stage finishes on the result in a session
# of its own (eco_finish.tcl).
proc marker_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
proc route_locally {nets label rounds markers} {
  global build_dir project_root
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set placed $build_dir/${label}_placed.odb
  set access $build_dir/${label}_access.odb
  set routed $build_dir/${label}_routed.odb
  set best $build_dir/${label}_best.odb
  set list $build_dir/${label}_nets.txt
  write_db $placed
  exec env LOCAL_STEP=access LOCAL_DB_IN=$placed LOCAL_DB_OUT=$access openroad -no_init -no_splash -exit \
    -threads $threads $project_root/flow/scripts/local_route.tcl >@ stdout 2>@ stderr
  set names [lsort -unique [lmap net $nets {$net getName}]]
  set fewest $markers
  file copy -force $placed $best
  for {set round 1} {$round <= $rounds} {incr round} {
    set report $build_dir/reports/${label}_drc_$round.rpt
    set channel [open $list w]
    puts $channel [join $names "\n"]
    close $channel
    puts "eco_route: $label, local route $round of [llength $names] nets"
    exec env LOCAL_STEP=route LOCAL_DB_IN=$access LOCAL_DB_OUT=$routed LOCAL_NETS=$list LOCAL_REPORT=$report \
      openroad -no_init -no_splash -exit -threads $threads $project_root/flow/scripts/local_route.tcl \
      >@ stdout 2>@ stderr
    set count [marker_count $report]
    puts "eco_route: $label, local route $round: $count markers, [llength [marked_nets $report]] nets in them"
    if {$count < $fewest} {
      set fewest $count
      file rename -force $routed $best
    }
    if {!$count} break
    set marked [concat [marked_nets $report] [nets_near_markers $report]]
    set names [lsort -unique [concat $names [lmap net $marked {$net getName}]]]
  }
  if {$fewest} {
    puts "eco_route: $label, $fewest markers left after $rounds local routes (from $markers)"
  }
  file delete $placed $access $routed $list
  return $best
}


# each clock net's wire length on the detailed route, against which the stage's last route is read
set clock_lengths [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    dict set clock_lengths [$net getName] [wire_length $net]
  }
}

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
# a level's clock trim on the extracted route, where its stage names one (the top's eco.tcl)
if {[info exists ::eco_clock_trim]} {
  source $::eco_clock_trim
}
puts "eco_route: before the threshold swaps"
report_worst_slack -max
report_worst_slack -min
report_tns -max
# the worst setup endpoints and paths on the extracted route, beside the global route's (the top
# writes the same reports at its global route): where the routed wires cost what the estimates did not
report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -format end \
  > $build_dir/reports/eco_setup_ends.rpt
report_checks -path_delay max -group_path_count 20 -fields {cap slew fanout} -digits 1 -scenes slow \
  > $build_dir/reports/eco_setup_paths.rpt
# threshold swaps for setup and hold
source $project_root/flow/scripts/threshold_swaps.tcl
setup_swaps eco_setup_swapped
hold_swaps
report_worst_slack -max
report_worst_slack -min


# Then buffers, in both modes as sign-off reads them: each endpoint that still misses hold gets a
# buffer ahead of its pin where its setup slack takes one, in up to three rounds at the partition
# and two at the top, each judged in a session of its own per mode. The new buffers are legalized
# with every other cell held, and their nets and the nets they were cut from are routed locally.
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffer_setup 45.0
# At the top the buffers take misses within 8 ps, and a third round: the nets cut for the second
# round's buffers have no parasitics until the stage's last extraction, which read -0.6 ps of shift
# hold left at a buffered register in runs record 24. The whole route after these buffers moves
# hold again, and no buffer follows it: in runs record 35 a path that met a 2 ps margin lost 2.4 ps
# to that route and signed off at -0.4 ps, and in runs record 37 one that met a 4 ps margin
# (u_regroup_write4.stage_pos[10] to event_pos[10], +4.42 ps) lost 5.0 ps and signed off at
# -0.58 ps, with every cell on each path already of the slowest flavor.
set hold_buffer_margin [dict get {fhc_lane 0.0 fhc_top 8.0} $level]
set hold_buffer_rounds [dict get {fhc_lane 3 fhc_top 3} $level]
set hold_buffers {}
set cut_nets {}
proc hold_misses {database spef margin} {
  global project_root build_dir
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set misses [dict create]
  foreach mode {func shift} {
    set list $build_dir/reports/hold_endpoints_$mode.txt
    set scan_extra [expr {[info exists ::flow_scan_hold_extra] ? $::flow_scan_hold_extra : ""}]
    set reset_extra [expr {[info exists ::flow_reset_hold_extra] ? $::flow_reset_hold_extra : ""}]
    exec env HOLD_DB=$database HOLD_SPEF=$spef HOLD_MODE=$mode HOLD_MARGIN=$margin HOLD_OUT=$list \
      HOLD_SCAN_EXTRA=$scan_extra HOLD_RESET_EXTRA=$reset_extra \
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
set incremental 0

# A resized cell is legalized with every other cell held, and its nets join the local route of
# the hold buffers' nets below: their pins moved with the new master.
set resized {}
proc legalize_resized {cells} {
  global cut_nets resized
  set statuses [hold_all]
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  release_all $statuses
  foreach inst $cells {
    lappend resized $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend cut_nets [$net getName]
      }
    }
  }
}

# Slew on the extracted route, at the top: the driver of each net with a pin over its limit
# takes the next larger size of its cell and flavor (runs record 25: 58 pins over 320 ps at SS
# after the global route's 30% margin, about 40 of them on ordinary nets). A port's own net
# stays as it is.
proc larger_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)x(p?)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_\w+)$} $name -> base point whole fraction fast suffix]} {
    return ""
  }
  set size [drive_size $point $whole $fraction $fast]
  set best ""
  set best_size 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.*)x(p?)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_\w+)$} [$other getName] -> other_base p w f x other_suffix]} continue
      if {$other_base ne $base || $other_suffix ne $suffix} continue
      set other_size [drive_size $p $w $f $x]
      if {$other_size > $size && $other_size < $best_size} {
        set best $other
        set best_size $other_size
      }
    }
  }
  return $best
}
proc drive_size {point whole fraction fast} {
  set size [expr {$point eq "p" ? double("0.$whole") : double($whole)}]
  if {$fraction ne ""} {
    set size [expr {$size + double("0.[string range $fraction 1 end]")}]
  }
  return [expr {$size + ($fast eq "f" ? 0.01 : 0.0)}]
}
# Sign-off read 12 pins over the limit at SS on record 27's top, where this stage, one size step a
# driver, had left 6 by its own parasitics: the step repeats, in up to three rounds, against 90% of
# the limit, and a driver with no larger size gets a buffer beside it that drives its loads. The
# partition of runs record 34 had 117 pins over the limit at SS in sign-off (up to 420.5 ps at scan
# inputs fed from flops 60 um away, the chain's step between two groups of one clock gate): the
# partition takes the same repair.
if {$level in {fhc_lane fhc_top}} {
  set slew_limit 320.0
  set_max_transition [expr {0.9 * $slew_limit}] [current_design]
  report_check_types -max_slew -violators > $build_dir/reports/eco_slew_before.rpt
  set upsized {}
  set slew_buffers {}
  for {set round 1} {$round <= 3} {incr round} {
    report_check_types -max_slew -violators > $build_dir/reports/eco_slew_round.rpt
    set channel [open $build_dir/reports/eco_slew_round.rpt]
    set drivers [dict create]
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[$iterm getInst] isBlock]} {
          dict set drivers [[$iterm getInst] getName] [list [$iterm getInst] $net $iterm]
        }
      }
    }
    close $channel
    if {![dict size $drivers]} break
    if {!$incremental} {
      global_route -start_incremental
      set incremental 1
    }
    set changed {}
    dict for {name driver} $drivers {
      lassign $driver inst net output
      # A register is not sized: its clock pin's net would be cut and routed anew by the
      # incremental global route, which gave record 31's ring-clock leaf net low-layer guides (84
      # to 140 um of wire; hold -0.2 ps in shift mode by the stage) and its D input's net a detour
      # (43 to 125 um, 362 ps at u_scheduler.start_later). It gets a buffer beside it instead.
      set master [expr {[[$inst getMaster] isSequential] ? "" : [larger_master [$inst getMaster]]}]
      if {$master ne ""} {
        $inst swapMaster $master
        lappend upsized $inst
        lappend changed $inst
        continue
      }
      if {[string match eco_slew_* $name]} {
        puts "eco_route: slew at the loads of $name: no larger [[$inst getMaster] getName]"
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set load [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          if {[llength $load] != 1} {
            error "eco_route: no single pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
          lappend loads $load
        }
      }
      lassign [$output getAvgXY] found x y
      set index [llength $slew_buffers]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name eco_slew_$index -net_name eco_slew_${index}_net]]
      lappend slew_buffers $buffer
      lappend changed $buffer
    }
    if {[llength $changed]} {
      legalize_resized $changed
    }
    puts "eco_route: slew, round $round: [dict size $drivers] drivers of nets over 90% of the limit, [llength $changed] sized up or buffered"
  }
  # A net still over 90% of the limit after the size steps, whose farthest load lies over 50 um
  # from its driver, is bound by its wire (record 28: place9229 from BUFx6f to BUFx10 took its
  # 116 um net from 451 to 412 ps, and sign-off read 412 ps). It gets repeaters on the line from
  # its driver to its farthest load, evenly spaced, one segment for each 130 um of that reach and
  # at least two; the last repeater drives all its loads, and the driver keeps the size that the
  # steps gave it. Record 29 put such repeaters in place of the size steps, and sign-off read four
  # of their inputs over the limit behind the small drivers left upstream. In record 37 one
  # repeater halfway on nets of 393.4 um (ring_data[0]) and 384.5 um left about 196 um of wire
  # ahead of each, and sign-off read 383.3 and 326.8 ps at their inputs at SS. The stage has no
  # parasitics for the segments until its last extraction: their slew is read there.
  # The nets of the buffers that the rounds put beside a driver have no parasitics either, so they
  # are judged by their reach alone: in record 35 the top's eco_slew_15, a BUFx8 beside its driver
  # with 27 loads up to 150 um away, read 519.8 ps at SS on the last route.
  report_check_types -max_slew -violators > $build_dir/reports/eco_slew_round.rpt
  set channel [open $build_dir/reports/eco_slew_round.rpt]
  set long_nets [dict create]
  set dbu [$block getDbUnitsPerMicron]
  set slew_nets {}
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} continue
    lappend slew_nets [[sta::sta_to_db_pin $pin] getNet] $slew
  }
  foreach buffer $slew_buffers {
    lappend slew_nets [[$buffer findITerm Y] getNet] 0
  }
  foreach {net slew} $slew_nets {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [dict exists $long_nets [$net getName]]} continue
    set output ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [[$output getInst] isBlock]} continue
    lassign [$output getAvgXY] found x y
    set reach 0
    set far_x $x
    set far_y $y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance > $reach} {
        set reach $distance
        set far_x $load_x
        set far_y $load_y
      }
      set load [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $load] != 1} {
        error "eco_route: no single pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend loads $load
    }
    if {$reach <= 50 * $dbu} continue
    dict set long_nets [$net getName] [list $output $loads $x $y $far_x $far_y $slew [expr {$reach / double($dbu)}]]
  }
  close $channel
  set repeater_reach 130.0
  set repeaters {}
  dict for {name long} $long_nets {
    lassign $long output loads x y far_x far_y slew reach
    if {!$incremental} {
      global_route -start_incremental
      set incremental 1
    }
    # from the farthest repeater back to the nearest: each new one drives the one put before it
    set segments [expr {max(2, int(ceil($reach / $repeater_reach)))}]
    set driven $loads
    for {set step [expr {$segments - 1}]} {$step >= 1} {incr step -1} {
      set at_x [expr {($x * ($segments - $step) + $far_x * $step) / double($segments) / $dbu}]
      set at_y [expr {($y * ($segments - $step) + $far_y * $step) / double($segments) / $dbu}]
      set index [llength $slew_buffers]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $driven \
        -location [list $at_x $at_y] -buffer_name eco_slew_$index -net_name eco_slew_${index}_net]]
      lappend slew_buffers $buffer
      lappend repeaters $buffer
      set driven [get_pins [$buffer getName]/A]
      puts [format "eco_route: slew, repeater %s on %s (driver %s, %.0f ps, farthest load %.1f um, %d of %d) at (%.1f %.1f)" \
        [$buffer getName] $name [[[$output getInst] getMaster] getName] $slew $reach $step [expr {$segments - 1}] $at_x $at_y]
    }
  }
  if {[llength $repeaters]} {
    legalize_resized $repeaters
  }
  set_max_transition $slew_limit [current_design]
  puts "eco_route: slew, [llength $upsized] drivers sized up, [llength $slew_buffers] buffers, [llength $repeaters] of them repeaters"
  report_check_types -max_slew -violators > $build_dir/reports/eco_slew_after.rpt
}

# Where setup still misses after the swaps (the top in runs record 24: -7.1 ps, with no cell left
# on the failing paths to swap), the resizer sizes up cells on them.
if {[sta::worst_slack_cmd max] < 0} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  if {!$incremental} {
    global_route -start_incremental
    set incremental 1
  }
  repair_timing -setup -sequence sizeup -setup_margin 1 -skip_last_gasp
  set setup_sized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "eco_route: the setup sizing made a cell, $name"
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend setup_sized $inst
    }
  }
  legalize_resized $setup_sized
  puts "eco_route: setup sizing, [llength $setup_sized] cells resized"
  report_worst_slack -max
}
for {set round 1} {$round <= max(1, $hold_buffer_rounds)} {incr round} {
  write_db $build_dir/eco_work.odb
  set misses [hold_misses $build_dir/eco_work.odb $build_dir/eco_work.spef $hold_buffer_margin]
  set added {}
  set refused 0
  dict for {name slacks} $misses {
    lassign $slacks hold setup
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts [format "eco_route: hold at %s (%.1f ps) not buffered: a port" $name $hold]
      incr refused
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$setup < $hold_buffer_setup} {
      puts [format "eco_route: hold at %s (%.1f ps) not buffered: setup slack %.1f ps" $name $hold $setup]
      incr refused
      continue
    }
    # the global router follows the edits from the first buffer on, for the new nets' guides
    if {!$incremental} {
      global_route -start_incremental
      set incremental 1
    }
    set net [$iterm getNet]
    lappend cut_nets [$net getName]
    lassign [$iterm getAvgXY] found x y
    # A partition's input pin (its scan inputs in record 27: sign-off read -1.2 ps of hold at FF at
    # u_lane1/scan_in[6]) gets its buffer in the band, a row beyond the partition's edge nearest to
    # the pin, and the legalization takes it to the nearest free site.
    set partition [$iterm getInst]
    if {[$partition isBlock]} {
      set box [$partition getBBox]
      set row [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
      set edges [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
      switch [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]] {
        0 { set y [expr {[$box yMin] - $row}] }
        1 { set y [expr {[$box yMax] + $row}] }
        2 { set x [expr {[$box xMin] - $row}] }
        3 { set x [expr {[$box xMax] + $row}] }
      }
    }
    set index [llength $hold_buffers]
    # insert_buffer appends a number to the names that it is given: the instance is its result
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [$hold_buffer getName] -load_pins $pin \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name eco_hold_$index -net_name eco_hold_${index}_net]]
    foreach pin_name {A Y} {
      lappend cut_nets [[[$buffer findITerm $pin_name] getNet] getName]
    }
    lappend hold_buffers [$buffer getName]
    lappend added [$buffer getName]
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

# the nets of the hold buffers and of the detailed route's last markers are routed locally
set local_nets [marked_nets $build_dir/reports/route_drc.rpt]
puts "eco_route: [llength $local_nets] signal nets in the detailed route's markers"
if {$incremental} {
  destroy_wires [lsort -unique $cut_nets]
  global_route -end_incremental
  foreach name $cut_nets {
    lappend local_nets [$block findNet $name]
  }
}
# At the top a second round, of the 247 nets near record 22's five last markers in a crowded
# corner, went from 9,928 markers to 700 in six iterations, and one round stood there. Record 23's
# one round left an M2 short at a hold buffer's net: two rounds, the better stands.
set local_rounds [dict get {fhc_lane 3 fhc_top 2} $level]
# At the top the local route leaves what sign-off finds and the router does not: runs record 26
# routed 744 nets locally (59 hold buffers, 37 drivers sized up for slew, 97 cells sized up for
# setup) to no marker of the router's, and sign-off read 131 routing markers and one short beside
# them; record 27 routed 104 nets locally (4 hold buffers, 27 drivers sized up) to no marker, and
# sign-off read 30 markers and two M2 shorts. At the top, with any net to route, every signal
# net loses its wire, keeps its guides, and the level is routed again as at its detailed route
# stage; the nets of any marker left are then routed locally. The partition's local routes had
# passed its sign-off in records 20 to 27; in record 34, 154 nets routed locally to no marker of
# the router's gave sign-off 49 routing markers and an M4 short, so the partition is routed again
# in the same way.
set full_route_nets [dict get {fhc_lane 0 fhc_top 0} $level]
if {[llength [lsort -unique $local_nets]] > $full_route_nets} {
  puts "eco_route: [llength [lsort -unique $local_nets]] nets to route, over $full_route_nets: the whole level is routed again"
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco_route: $cleared wires destroyed"
  detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 24 -verbose 1
  set markers [marker_count $build_dir/reports/eco_route_drc.rpt]
  puts "eco_route: the level routed again, $markers markers"
  # The tree was balanced, and hold repaired, on the detailed route's clock wires, and this route
  # routes them anew (record 29: one ring-clock leaf net from 84 to 152 um, 154.1 ps of clock slew
  # in sign-off): each clock net whose wire grew by over 10% and 5 um is named here.
  set before 0.0
  set after 0.0
  set grown 0
  dict for {name length} $clock_lengths {
    set routed [wire_length [$block findNet $name]]
    set before [expr {$before + $length}]
    set after [expr {$after + $routed}]
    if {$routed > 1.1 * $length && $routed > $length + 5.0} {
      puts [format "eco_route: clock net %s from %.1f to %.1f um" $name $length $routed]
      incr grown
    }
  }
  puts [format "eco_route: %d clock nets, %.0f um of wire before and %.0f um after, %d grown" \
    [dict size $clock_lengths] $before $after $grown]
  if {$markers} {
    set finish_db [route_locally [marked_nets $build_dir/reports/eco_route_drc.rpt] eco_local $local_rounds $markers]
  } else {
    set finish_db $build_dir/eco_full.odb
    write_db $finish_db
  }
  exec env FINISH_DB=$finish_db openroad -no_init -no_splash -exit \
    -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}] \
    $project_root/flow/scripts/eco_finish.tcl >@ stdout 2>@ stderr
  file delete $finish_db
} elseif {[llength $local_nets]} {
  # with hold buffers or resized cells any route stands, since their nets have no wires before it
  set markers [expr {[llength $hold_buffers] || [llength $resized] ? 1000000 : [marker_count $build_dir/reports/route_drc.rpt]}]
  set finish_db [route_locally $local_nets eco_local $local_rounds $markers]
  exec env FINISH_DB=$finish_db openroad -no_init -no_splash -exit \
    -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}] \
    $project_root/flow/scripts/eco_finish.tcl >@ stdout 2>@ stderr
  file delete $finish_db
} else {
  source $project_root/flow/scripts/eco_finish.tcl
}
file delete $build_dir/eco_work.odb $build_dir/eco_work.spef
