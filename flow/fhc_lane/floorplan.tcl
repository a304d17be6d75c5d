source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
read_netlist $build_dir/synth.v fhc_lane

# outline from the synthesized area: scan flops replace plain ones, and placement repair, the
# clock tree and hold repair add 12% (runs record 15 grew 14% with the scan inputs' hold buffers,
# which are now repaired in shift mode alone). The partition is planned at 58% utilization and
# 1.65 times as tall as wide, so that the top's die keeps to its area goal at about 3 : 1.
set db [ord::get_db]
set scan_growth [expr {[[$db findMaster SDFHx1_ASAP7_75t_L] getWidth] - [[$db findMaster DFFHQNx1_ASAP7_75t_L] getWidth]}]
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[string match DFFHQN* [$master getName]] && ![regexp {sync_first|sync_second} [$inst getName]]} {
    set width [expr {$width + $scan_growth}]
  }
  set cell_area [expr {$cell_area + double($width) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area * 1.12 / 0.58}]
set site_width 0.054
set row_height 0.270
set margin [expr {4 * $row_height}]
set core_width [expr {sqrt($core_area / 1.65)}]
# the width on the top's 0.432 um placement grid, so that a small change of the synthesized area
# keeps the outline that the top's floorplan is built around
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($core_area / $core_width + 2 * $margin) / $row_height) * $row_height}]
puts [format "outline: cells %.0f um2, core %.0f um2, die %.2f x %.2f um" $cell_area $core_area $die_width $die_height]
if {$die_width * $die_height > 10850} {
  error "floorplan: die [format %.0f [expr {$die_width * $die_height}]] um2 over the partition's 10,850 um2"
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# pins keep clear of the M5 supply straps, which the power grid extends to the die edge as pins:
# pairs of 0.12 um straps 0.072 um apart, from 0.3 um into the core, every 5.4 um
set strap_pattern [list [expr {$margin + 0.3}] 5.4 0.312]

# south edge: serdes bus, clock and reset in the left third, so that the top's
# mac port fits left of lane 0's and the fft and c-plane ports right of lane 7's
set south [concat [bus_bits rx_data 40] clk_lane rst_lane_n]
place_pin_row $south south M5 14.0 0.288

# north edge, left to right: ring, entry port, core clock and reset, lane status, test
set entry [concat ent_valid ent_ready [bus_bits ent_axc 3] [bus_bits ent_pos 17] [bus_bits ent_data 120]]
set status [concat [bus_bits lane_pos 9] [bus_bits lane_hfn 8] [bus_bits lane_bfn 12] lane_up]
set ring [concat clk_ring rst_ring_n ring_in_valid [bus_bits ring_in_data 16] ring_out_valid [bus_bits ring_out_data 16]]
set chains [llength [get_ports scan_in*]]
set test [concat test_mode scan_en [bus_bits scan_in $chains] [bus_bits scan_out $chains]]
set north [concat $ring $entry clk_core rst_core_n $status $test]
set step [expr {floor(($die_width - 4.0) / [llength $north] / 1.12 / 0.048) * 0.048}]
place_pin_row $north north M5 2.0 $step

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $build_dir/2_floorplan.odb
report_design_area
