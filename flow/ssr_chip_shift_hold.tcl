set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# shift mode hold
# While shifting, the record and SPI registers run on the core clock, and every functional input reaches a
# flop's data pin against the core clock at its pad, with no hold margin outside. This session reads the
# shift constraints alone, since read over the functional ones they left the forwarded strobes in force and
# asked 6 ns of delay on each DQ input, which the functional read path can't give.
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_placement -verbose

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas
global_connect

# timing
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(BUILD)/8_shift_hold.odb
write_def $::env(BUILD)/8_shift_hold.def
