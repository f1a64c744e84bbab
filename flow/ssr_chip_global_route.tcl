set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# partition antennas
# The partition's abstract states its pins' antenna areas but not the wire behind them inside the block, so
# a net across its edge can break the rule in the GDS while the router's check passes. A diode stands
# beside each of its input pins and beside each gate input that one of its outputs drives.
set diode [$db findMaster sg13g2_antennanp]
set protected {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lappend protected $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend protected $load }
      }
    }
  }
}
set index 0
foreach iterm $protected {
  lassign [$iterm getAvgXY] found x y
  set cell [odb::dbInst_create $block $diode partition_antenna_[incr index]]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [$iterm getNet]
}
puts "partition antenna diodes: $index"
global_connect
detailed_placement
check_placement -verbose

# capacity
# Only Metal2 keeps a cut for pin access. The overflow left after placement lay in the strips beside the
# partitions, which hold no logic, and at the edges of the SRAM rows, where the higher layers carry
# everything that crosses; cuts on Metal3 and above only moved it there.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0
set_global_routing_layer_adjustment Metal5 0
set_global_routing_layer_adjustment TopMetal1 0

global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD)/8_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
# Extracted slews came out up to 35 % over these estimates, on nets that cross the SRAM rows on TopMetal1,
# and extracted loads up to 22 % over, on long nets out of the partitions and repair buffers.
repair_design -slew_margin 40 -cap_margin 30
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# An incremental route after the repair left ten times the overflow of a whole new one, so the design is
# routed again. The new routes move some late nets, which a second, incremental repair takes back. About
# ten gcell edges along the SRAM rows stay one track over, where the router's own check still finds room.
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $::env(BUILD)/8_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_routability -congestion_iterations 100 -report_file $::env(BUILD)/8_routability.rpt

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
