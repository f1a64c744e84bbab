source flow/load.tcl

estimate_parasitics -placement
set latency_corner slow
source flow/forwarded_clocks.tcl
report_checks -path_delay max -format full_clock_expanded -digits 3
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]

set latency_corner fast
source flow/forwarded_clocks.tcl
report_checks -path_delay min -format full_clock_expanded -digits 3
set hold_wns [sta::worst_slack_cmd min]

# figures for the run table
set block [ord::get_db_block]
set cells [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isCore] ? $inst : [continue]} }]]
set figures [open $::env(BUILD)/timing_$::env(MODE).txt w]
puts $figures "wns [format %.3f [sta::time_sta_ui $setup_wns]]"
puts $figures "tns [format %.3f [sta::time_sta_ui $setup_tns]]"
puts $figures "hold [format %.3f [sta::time_sta_ui $hold_wns]]"
puts $figures "cells $cells"
close $figures
report_design_area
