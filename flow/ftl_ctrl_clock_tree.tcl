source flow/load.tcl
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# port buffers
# Every port that switches gets a buffer of its own between it and the logic, scan ports too, so they are
# added only now that the chain is stitched. The clock port gets the root of the tree.
buffer_ports -inputs -outputs
detailed_placement

# tree
# The cells' fanout limit of 8 binds the tree too, so no leaf buffer drives more than 8 clock pins. The skew
# bound keeps the tree builder from spending skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.1
set_propagated_clock [all_clocks]

# port budgets against the built tree
# The SDC is read again so that the port delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# repair
# Setup and hold keep 0.05 ns in hand for the wires still to come and for sign-off's own extraction, whose
# capacitance differs from these estimates at each corner.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

# clock tree figures
estimate_parasitics -placement
report_clock_skew -corner slow -digits 3
report_clock_skew -corner fast -hold -digits 3
report_clock_latency -corner slow -digits 3
report_clock_latency -corner fast -digits 3
report_clock_min_period

# timing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect

write_db $::env(BUILD)/7_clock_tree.odb
write_def $::env(BUILD)/7_clock_tree.def
