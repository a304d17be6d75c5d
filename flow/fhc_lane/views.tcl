# abstract and timing views of the partition for the top, one corner per session
source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
set corner $::env(VIEW_CORNER)
set source_db $::env(VIEW_SOURCE)
set view_dir $build_dir/$::env(VIEW_DIR)
set kit [dict get {slow SS typical TT fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/$source_db
foreach lib [corner_libs $kit] {
  read_liberty $lib
}
set ::timing_view 1
read_sdc $project_root/constraints/fhc_lane.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# after the clock tree the views carry its insertion, which the top's tree makes up for; clocks
# are propagated before the parasitics are estimated, which leaves out the wires of ideal clocks
if {$source_db ne "5_place.odb"} {
  set_propagated_clock [all_clocks]
}
if {[file exists $build_dir/routed.spef] && $source_db eq "routed.odb"} {
  read_spef $build_dir/routed.spef
} else {
  estimate_parasitics -placement
}

file mkdir $view_dir
write_timing_model -library_name fhc_lane_$corner $view_dir/fhc_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/fhc_lane.lef
  # the layer-wide obstructions cover the partition's own pins: cut them out for the top's router
  puts [exec python3 $project_root/flow/scripts/abstract_cutouts.py $view_dir/fhc_lane.lef]
}

# the mean insertion from each clock pin to the partition's registers, for the top's tree,
# which drives the partition's clk_core pin early by this much
source $project_root/flow/scripts/clock_arrival.tcl
set corner_name [sta::cmd_scene]
sta::find_timing_cmd 1
set insertion [open $view_dir/fhc_lane_$corner.insertion w]
foreach clock {clk_core clk_lane clk_ring} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [clock_arrival $pin $clock $corner_name max]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "views: no register of $clock has a clock arrival"
  }
  puts $insertion [format "%s %.1f %d" $clock [expr {$sum / $count}] $count]
}
close $insertion
