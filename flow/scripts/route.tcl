source $::env(PROJECT_ROOT)/flow/scripts/platform.tcl
load_stage $build_dir/7_grt.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# detailed route, with the kit's fill and decap cells in every row after it
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter 64 -verbose 1
write_db $build_dir/8_drt.odb
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

source $project_root/flow/scripts/report_stage.tcl
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# parasitics for the partition's views and the project's own timing scripts; after the database
# and the DEF are written, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
