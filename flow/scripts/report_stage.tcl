# timing, electrical checks and area, written beside the database
set report $build_dir/reports
file mkdir $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -scenes slow > $report/setup.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast > $report/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
