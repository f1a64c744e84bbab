set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# routed parasitics
# Extraction in this session would drop the router's patches, so the parasitics come from a session of
# their own on the same database.
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/spef_$::env(FROM)/$corner.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# electrical repair
# Routed loads came out up to 40 % over the estimates that the global route repaired against, on its own
# buffers and on long nets, beyond its margin. They are repaired here on the extracted parasitics, and only
# the nets of cells that were added, resized or moved are routed again.
proc placement {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [placement]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05
detailed_placement
set touched {}
dict for {name cell} [placement] {
  if {[dict exists $before $name] && [dict get $before $name] eq $cell} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} { lappend touched $net }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "cells added, resized or moved: nets routed again [llength $touched]"
global_route -end_incremental
check_placement -verbose

detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $::env(BUILD)/$::env(TO)_drc.rpt -verbose 1
check_antennas
check_wiring

write_db $::env(BUILD)/$::env(TO).odb
write_def $::env(BUILD)/$::env(TO).def
