set top_layer M7
# after the tree, port budgets count from the registers' mean clock arrival (see the constraints)
set ::clock_tree_built 1
# Over the SRAM pairs and the partition row only M6 runs horizontally, and the band's long buses
# (the packed words to the MAC staging, the read select's partial words) meet there: M6 keeps
# 95% of its tracks (record 11). The route goes on where overflow is left after 30 rounds, so
# that the detailed route and sign-off show where; a miss stands in the runs records.
set layer_adjustments {M6 0.05}
set global_route_options {-allow_congestion -congestion_iterations 30}
set balance_core_clock 1
# Routed slews came out up to 15% over the global route's on ordinary nets: 136 pins over the
# limit at the slow corner in runs record 22, against a margin of 15%. The margin was 30% from then
# on; since runs record 27 the routed stage repairs each net over 90% of the limit on its
# extracted route (size steps, buffers, repeaters), and in runs record 37 the 30% margin's 1,204
# buffers (about 180 um2) took the top's utilization over its 52% (52.04%). At 20% the stage
# repairs to 256 ps, which 15% more on the routed wires takes to 294 ps, within the limit.
set slew_margin 20
# see the constraints: the partitions' views read their scan inputs' hold easier than their netlists
set ::flow_scan_hold_extra 30
source $::env(PROJECT_ROOT)/flow/scripts/global_route.tcl
# the worst setup endpoints and paths with the global route's parasitics, for the routed stage's
# same reports on the extracted route (runs record 24: +10.2 ps here, -168.1 ps there)
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -format end \
  > $build_dir/reports/grt_setup_ends.rpt
report_checks -path_delay max -group_path_count 20 -fields {cap slew fanout} -digits 1 -scenes slow \
  > $build_dir/reports/grt_setup_paths.rpt
