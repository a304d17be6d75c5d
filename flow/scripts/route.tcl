source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
load_stage $build_dir/7_grt.odb
set_propagated_clock [all_clocks]
# The detailed router takes its layers from the signal range, and refuses the clock nets' guides
# on a layer above it (DRT-0155): the range reaches the clock's top layer, while the signals'
# guides from global route end at the signal layer.
set_routing_layers -signal M2-$clock_top_layer -clock M4-$clock_top_layer

# Detailed route; the repair stage that follows (eco_route.tcl) routes the nets of any last markers
# locally, fills the rows and writes the routed database. The router stops after 24 iterations:
# at the top its last markers stood at one spot of crowded buffers from iteration 22 on, and its
# iteration after the 52nd had not ended after over an hour in runs record 21 and 25 minutes in
# record 22.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 24 -verbose 1
write_db $build_dir/8_drt.odb
