source flow/load.tcl
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# propagated clocks, port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# capacity
# Metal2 is cut hardest, since pin access crowds it and slows the detailed router. With Metal5 taken by the
# grid, Metal3 carries all horizontal signal wire and keeps most of its capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD)/8_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas
global_connect

# timing
estimate_parasitics -global_routing
report_clock_skew -corner slow -digits 3
report_clock_skew -corner fast -hold -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $::env(BUILD)/8_global_route.odb
write_def $::env(BUILD)/8_global_route.def
