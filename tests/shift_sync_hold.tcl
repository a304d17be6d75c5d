if {[info exists ::env(SYNC_LEVEL)] && $::env(SYNC_LEVEL) ne ""} {
  set ::env(LEVEL) $::env(SYNC_LEVEL)
}
source [file join [file dirname [info script]] flat_design.tcl]

if {$level ni {fhc_lane fhc_top}} {
  stop "SYNC_LEVEL must be fhc_lane or fhc_top, not $level"
}
set mode [expr {[info exists ::env(SYNC_MODE)] ? $::env(SYNC_MODE) : "shift"}]
if {$mode ni {shift func}} {
  stop "SYNC_MODE must be shift or func, not $mode"
}
set design [input_path SYNC_INPUT [dict get {fhc_lane build/fhc_lane/5_place.odb fhc_top build/fhc_top/synth.v} $level]]
set shift_sdc [input_path SYNC_SHIFT_SDC constraints/$level.shift.sdc]
set func_sdc [input_path SYNC_FUNC_SDC constraints/$level.func.sdc]
set launch_limit [limit SYNC_LAUNCH_PS 800]
set shown_count 5

proc shown_path {path} {
  global project_root
  set inside [string length $project_root/]
  if {[string equal -length $inside $project_root/ $path]} {
    return [string range $path $inside end]
  }
  return $path
}

switch [file extension $design] {
  .odb {
    if {!$in_openroad} {
      stop "the database is read by openroad: run this script with openroad"
    }
  }
  .v {
    if {$in_openroad} {
      stop "the netlist is read by sta, which links a partition without its views as a black box: run this script with sta"
    }
  }
  default {
    stop "SYNC_INPUT must be a database (.odb) or a synthesized netlist (.v), not $design"
  }
}
require_input $design "design of $level"
require_input $func_sdc "functional constraints"
require_input $shift_sdc "shift constraints"

# The functional bounds come from a session of their own, which runs beside this one: a session
# holds the constraints of one mode (scenes of several modes crashed OpenSTA in the flow).
if {$mode eq "shift"} {
  set tool [expr {$in_openroad ? "openroad" : "sta"}]
  set func_log [file tempfile func_log_path]
  close $func_log
  set func_session [open |[list env SYNC_MODE=func SYNC_LEVEL=$level SYNC_INPUT=$design SYNC_FUNC_SDC=$func_sdc \
    $tool -no_init -no_splash -exit [file normalize [info script]] >& $func_log_path] w]
}

# design and constraints of the mode, corners slow and fast, clocks ideal
set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
attempt {
  if {$in_openroad} {
    read_db $design
    load_libraries
  } else {
    read_corner_libraries {slow fast} [expr {$level eq "fhc_top"}]
    read_verilog $design
    link_design $level
  }
  read_sdc $sdc
}

# first stages of the two-stage synchronizers, by the name that the constraints use
set stages {}
foreach cell [get_cells -hierarchical *sync_first*] {
  set pin [pin_named $cell D]
  if {$pin eq ""} {
    stop "[get_full_name $cell] ([get_property $cell ref_name]) has no D pin"
  }
  lappend stages $pin
}
if {![llength $stages]} {
  stop "no synchronizer first stage (*sync_first*) in $level from [shown_path $design]"
}

# the paths from one launch point into a first stage at both corners: the hold ends, the setup
# ends, the largest max_delay bound among them and the ends timed to a clock edge instead
proc paths_between {start pin} {
  set hold [llength [find_timing_paths -from $start -to $pin -path_delay min -group_path_count 10 -endpoint_path_count 10]]
  set ends [find_timing_paths -from $start -to $pin -path_delay max -group_path_count 10 -endpoint_path_count 10]
  set bound ""
  set clocked 0
  foreach end $ends {
    if {[$end is_path_delay]} {
      # the exception's value is the required time before the capturing cell's setup time
      set value [format %.1f [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]]
      set bound [expr {$bound eq "" ? $value : max($bound, $value)}]
    } else {
      incr clocked
    }
  }
  return [list $hold [llength $ends] $bound $clocked]
}

# A first stage's paths, launch point by launch point: {registers hold setup bound clocked ports}.
# Paths from input ports are left to the port budgets, which in shift mode reach a first stage
# through a reset synchronizer's test-mode bypass.
proc first_stage_paths {pin} {
  set registers 0
  set hold 0
  set setup 1
  set bound ""
  set clocked 0
  set ports {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[llength [get_ports -quiet $name]]} {
      lappend ports $name
      continue
    }
    incr registers
    lassign [paths_between $start $pin] start_hold start_setup start_bound start_clocked
    incr hold $start_hold
    incr clocked $start_clocked
    if {!$start_setup} {
      set setup 0
    }
    if {$start_bound ne ""} {
      set bound [expr {$bound eq "" ? $start_bound : max($bound, $start_bound)}]
    }
  }
  return [list $registers $hold $setup $bound $clocked $ports]
}

if {$mode eq "func"} {
  foreach pin $stages {
    lassign [first_stage_paths $pin] registers hold setup bound clocked ports
    puts [list bound [get_full_name $pin] [expr {$clocked || !$setup ? "" : $bound}]]
  }
  exit 0
}

# shift mode, pin by pin
set shift_paths [dict create]
foreach pin $stages {
  dict set shift_paths [get_full_name $pin] [first_stage_paths $pin]
}

if {[catch {close $func_session} message]} {
  set log [open $func_log_path]
  set lines [split [string trim [read $log]] \n]
  close $log
  file delete $func_log_path
  puts [join [lrange $lines end-9 end] \n]
  stop "the functional session failed: $message"
}
set func_bounds [dict create]
set log [open $func_log_path]
while {[gets $log line] >= 0} {
  if {[string match "bound *" $line]} {
    dict set func_bounds [lindex $line 1] [lindex $line 2]
  }
}
close $log
file delete $func_log_path

# verdicts on the paths from registers
set hold_timed {}
set unbounded {}
set looser {}
set unlaunched {}
set from_ports {}
set func_missing {}
set launches 0
set shift_worst ""
set func_worst ""
set passed 0
set failed 0
dict for {name figures} $shift_paths {
  lassign $figures registers hold setup bound clocked ports
  set func_bound [expr {[dict exists $func_bounds $name] ? [dict get $func_bounds $name] : ""}]
  incr launches $registers
  foreach port $ports {
    lappend from_ports "$name (from $port)"
  }
  set pass 1
  if {!$registers && ![llength $ports]} {
    lappend unlaunched $name
    set pass 0
  }
  if {$hold} {
    lappend hold_timed $name
    set pass 0
  }
  if {$registers && (!$setup || $clocked || $bound eq "" || $bound > $launch_limit)} {
    lappend unbounded "$name ([expr {!$setup ? "no setup path" : $clocked ? "clock edge" : "$bound ps"}])"
    set pass 0
  }
  if {$registers && $func_bound eq ""} {
    lappend func_missing $name
  } elseif {$bound ne "" && $func_bound ne "" && $bound > $func_bound} {
    lappend looser "$name ($bound ps, func $func_bound ps)"
    set pass 0
  }
  if {$bound ne ""} {
    set shift_worst [expr {$shift_worst eq "" ? $bound : max($shift_worst, $bound)}]
  }
  if {$func_bound ne ""} {
    set func_worst [expr {$func_worst eq "" ? $func_bound : max($func_worst, $func_bound)}]
  }
  incr [expr {$pass ? "passed" : "failed"}]
}
if {!$launches} {
  stop "no path from a register into a first stage of $level"
}

set partitions [get_cells -quiet -filter "ref_name == fhc_lane" *]
if {[llength $partitions] && [get_property [lindex $partitions 0] liberty_cell] eq "NULL"} {
  puts "note: [llength $partitions] partitions read as black boxes, so only the top's own first stages count"
}
puts "note: $level from [shown_path $design], [shown_path $shift_sdc] against [shown_path $func_sdc],\
  slow and fast corners, clocks ideal"
set shift_figure [expr {$shift_worst eq "" ? "none" : "$shift_worst ps"}]
set func_figure [expr {$func_worst eq "" ? "none" : "$func_worst ps"}]
puts [format "%s: %d first stages, %d launch points from registers, %d with hold timed, %d without a bound of\
  at most %g ps, %d looser than func, largest bound %s in shift and %s in func, %d fed from ports: %s" \
  $level [llength $stages] $launches [llength $hold_timed] [llength $unbounded] $launch_limit [llength $looser] \
  $shift_figure $func_figure [llength $from_ports] [result_word [expr {$failed == 0}]]]
foreach {label names} [list "hold timed" $hold_timed "no bound of at most $launch_limit ps" $unbounded "looser than func" $looser \
    "no launch point" $unlaunched "no func bound" $func_missing "port paths, timed as ports" $from_ports] {
  if {![llength $names]} continue
  set more [expr {[llength $names] > $shown_count ? " and [expr {[llength $names] - $shown_count}] more" : ""}]
  puts "  $label: [join [lrange $names 0 $shown_count-1] ", "]$more"
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
