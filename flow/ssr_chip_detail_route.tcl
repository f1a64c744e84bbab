set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# Signals route on Metal1 to TopMetal1. TopMetal2 carries only the supply grid.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $::env(BUILD)/9_route_drc.rpt -verbose 1
check_antennas
check_wiring

write_db $::env(BUILD)/9_route.odb
write_def $::env(BUILD)/9_route.def
