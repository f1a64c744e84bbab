set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# cells before the change
proc placement {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set before [placement]

# edits
set touched {}
source flow/eco_edit.tcl
global_route -start_incremental
source $::env(CHANGE)

# nothing moved, added, removed or resized
set after [placement]
set changed 0
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    puts "change: cell $name removed"
    incr changed
  } elseif {[dict get $after $name] ne $cell} {
    puts "change: cell $name was $cell, is [dict get $after $name]"
    incr changed
  }
}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    puts "change: cell $name added"
    incr changed
  }
}
if {$changed} { error "change: $changed cells added, removed, moved or resized" }

# routing of the changed nets
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "change: nets routed again [llength $touched] ([join [lmap net $touched { $net getName }]])"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 \
  -output_drc $::env(BUILD)/eco_drc.rpt -verbose 1
check_antennas
check_wiring
check_placement -verbose

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
