set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# fill
# Decap cells are left out, because beside routed wires they break the kit's Metal1 spacing rule. The
# kit's filler cells carry Activ and GatPoly, which the empty rows need for the density rules.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v

# routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_skew -corner slow -digits 3
report_clock_skew -corner fast -hold -digits 3
report_clock_latency -corner slow -digits 3
report_clock_latency -corner fast -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
