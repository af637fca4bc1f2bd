estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/${stage}_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/${stage}_hold_ends.txt
report_design_area > $report_dir/${stage}_area.txt
report_wns -digits 1 > $report_dir/${stage}_wns.txt
report_tns -digits 1 > $report_dir/${stage}_tns.txt
report_worst_slack -min -digits 1 > $report_dir/${stage}_hold.txt
