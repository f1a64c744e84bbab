source flow/load.tcl

# repair
estimate_parasitics -placement
source flow/forwarded_clocks.tcl
repair_design -max_wire_length 400
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# legalize
detailed_placement

# repair again on the legal placement
# Repair buffers that land over a macro or partition move up to 450 um when legalized, which cost the
# top's restore path 0.7 ns. A second repair on the legal placement takes that back.
estimate_parasitics -placement
source flow/forwarded_clocks.tcl
repair_timing -setup -setup_margin 0.05 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing
estimate_parasitics -placement
source flow/forwarded_clocks.tcl
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# supplies of the added cells
global_connect

write_db $::env(BUILD)/6_detail.odb
write_def $::env(BUILD)/6_detail.def
write_verilog $::env(BUILD)/6_detail.v
