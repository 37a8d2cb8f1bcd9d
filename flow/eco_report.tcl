source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set report_dir $::env(REPORTS_DIR)

# EXTRACTION
# ASAP7 has one set of extraction rules, so both corners get the same extraction.
read_db $results/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::parasitics {}
foreach corner $::env(CORNERS) {
    write_spef $results/6_final_$corner.spef
    read_spef -corner $corner $results/6_final_$corner.spef
    lappend ::parasitics $corner $results/6_final_$corner.spef
}

source $::env(PROJECT_ROOT)/flow/eco_constraints.tcl

# SLACK
# Setup is judged at the slow corner and hold at the fast one.
set setup_ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
set tns 0.0
foreach path $setup_ends {
    set tns [expr {$tns + [get_property $path slack]}]
}
set setup [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
set hold [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack] 0]
set hold_ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
set summary [format "period %.1f ps, setup SS WNS %.1f ps, TNS %.1f ps, %d ends failing; hold FF WNS %.1f ps, %d ends failing" \
    [get_property [get_clocks clk] period] [get_property $setup slack] $tns [llength $setup_ends] \
    [get_property $hold slack] [llength $hold_ends]]
puts "ECO round $::env(ECO_ROUND): $summary"
set channel [open $report_dir/eco_slack.txt w]
puts $channel $summary
close $channel

# PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    > $report_dir/eco_setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $report_dir/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt

# PATCHED REGISTERS
# The patch stage also reports the worst setup and hold path into each register that it gave a
# new cone.
if {[info exists ::env(PATCH_EDITS)]} {
    source $::env(PATCH_EDITS)
    set channel [open $report_dir/patch_paths.txt w]
    close $channel
    foreach pair $::patch_registers {
        set pin [get_pins "[lindex $pair 0]/D"]
        report_checks -path_delay max -corner slow -to $pin -fields {fanout capacitance slew} -digits 1 \
            >> $report_dir/patch_paths.txt
        report_checks -path_delay min -corner fast -to $pin -digits 1 >> $report_dir/patch_paths.txt
    }
}
