# abstract and timing views of the partition for the top, one corner per session
source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
set corner $::env(VIEW_CORNER)
set source_db $::env(VIEW_SOURCE)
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
if {[file exists $build_dir/final.spef] && $source_db eq "final.odb"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# after the clock tree the views carry its insertion, which the top's tree makes up for
if {$source_db ne "5_place.odb"} {
  set_propagated_clock [all_clocks]
}

file mkdir $build_dir/views
write_timing_model -library_name fhc_lane_$corner $build_dir/views/fhc_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/fhc_lane.lef
}
