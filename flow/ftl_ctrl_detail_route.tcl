source flow/load.tcl

# propagated clocks, port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Signals stay on Metal1 to Metal4, because the grid holds Metal5 and TopMetal1 and the top routes over the
# partition on TopMetal2.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
  -output_drc $::env(BUILD)/9_route_drc.rpt -verbose 1
check_antennas
check_wiring

write_db $::env(BUILD)/9_route.odb
write_def $::env(BUILD)/9_route.def
