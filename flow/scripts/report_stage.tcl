# timing and area at the slow corner, written beside the database
set report $build_dir/reports
file mkdir $report
set stage [file rootname [file tail [info script]]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow > $report/$level.setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $report/$level.hold.rpt
report_worst_slack -max -corner slow
report_worst_slack -min -corner fast
report_tns -corner slow
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/$level.electrical.rpt
