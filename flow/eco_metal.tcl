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
# A change names pins of cells that are already placed, spares and ties among them. Each edit records the
# nets whose pins it changes, which are the only nets routed again.
set touched {}
proc find_pin {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "change: no cell [string range $name 0 [expr {$slash - 1}]]" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "change: no pin $name" }
  return $iterm
}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}
# Spares, ties and their nets are dont_touch, which the database also holds against a change of
# connection, so each edit lifts it for its own step and sets it back.
proc edit {iterm net} {
  set inst [$iterm getInst]
  set held [list $inst [$inst isDoNotTouch]]
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} { lappend held $other [$other isDoNotTouch] }
  }
  foreach {object value} $held { $object setDoNotTouch 0 }
  if {$net eq "NULL"} { $iterm disconnect } else { $iterm connect $net }
  foreach {object value} $held { $object setDoNotTouch $value }
}
proc eco_disconnect {pin} {
  set iterm [find_pin $pin]
  touch [$iterm getNet]
  edit $iterm NULL
  puts "change: $pin disconnected"
}
proc eco_connect {pin net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "change: no net $net_name" }
  set iterm [find_pin $pin]
  touch [$iterm getNet]
  touch $net
  edit $iterm $net
  puts "change: $pin to $net_name"
}
proc eco_move_driver {from to} {
  set net [[find_pin $from] getNet]
  if {$net eq "NULL"} { error "change: $from drives nothing" }
  set name [$net getName]
  eco_disconnect $from
  eco_connect $to $name
}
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
