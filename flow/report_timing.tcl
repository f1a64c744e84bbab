source flow/load.tcl

estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# figures for the run table
set block [ord::get_db_block]
set cells [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isCore] ? $inst : [continue]} }]]
set figures [open $::env(BUILD)/timing_$::env(MODE).txt w]
puts $figures "wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "cells $cells"
close $figures
report_design_area
