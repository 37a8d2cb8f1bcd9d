source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report_dir $::env(REPORTS_DIR)

# SLACK
# Setup is judged at the slow corner and hold at the fast one.
report_worst_slack -max -digits 1 > $report_dir/place_slack.txt
report_tns -max -digits 1 >> $report_dir/place_slack.txt
report_worst_slack -min -digits 1 >> $report_dir/place_slack.txt
report_tns -min -digits 1 >> $report_dir/place_slack.txt

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 1 > $report_dir/place_setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
    -format end -digits 1 > $report_dir/place_setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# CONGESTION
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
