set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# figures for the run table
set figures [open $::env(BUILD)/routed_timing_$::env(MODE).txt w]
puts $figures "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $figures
