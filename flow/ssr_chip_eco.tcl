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

# clock gate branches on routed parasitics
# The clock tree stage balanced each clock gate's branch against the register tree on placement estimates,
# and routing moves a branch against the tree by up to about 0.2 ns. Where a gate's registers come more than
# 0.05 ns off the mean of all registers of their clock at the slow corner, the one change to the delay cells in
# front of the gate that brings them nearest that mean is made, if it brings them 0.02 ns nearer: a cell
# swapped for another of the four kinds, or a cell taken out, by the cells' delays at the slow corner with a
# light load. The nets on either side of the cell are routed again with the others below.
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  return {}
}
set delay_cells {sg13g2_dlygate4sd3_1 0.69 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.21 sg13g2_buf_1 0.15}
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
  set found [clock_arrival $pin]
  if {[llength $found]} { dict set arrivals [get_full_name $pin] $found }
}
proc clock_mean {clock {pins {}}} {
  set values {}
  foreach pin [expr {[llength $pins] ? $pins : [dict keys $::arrivals]}] {
    if {![dict exists $::arrivals $pin]} continue
    lassign [dict get $::arrivals $pin] found time
    if {$found eq $clock} { lappend values $time }
  }
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : ""}
}
set clock_touched {}
set gates [lmap inst [$block getInsts] { expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach gate $gates {
  set gated [lmap pin [get_fanout -from [get_pins [$gate getName]/GCLK] -endpoints_only] { get_full_name $pin }]
  set first [lindex [lmap pin $gated { expr {[dict exists $arrivals $pin] ? $pin : [continue]} }] 0]
  if {$first eq ""} continue
  set clock [lindex [dict get $arrivals $first] 0]
  set offset [expr {[clock_mean $clock $gated] - [clock_mean $clock]}]
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $delay_cells [[[$driver getInst] getMaster] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  puts [format "%s: registers %+.3f ns off the mean of %s at slow, %d delay cells in front" [$gate getName] $offset \
    $clock [llength $chain]]
  if {abs($offset) <= 0.05} continue
  set best ""
  set best_offset $offset
  foreach cell $chain {
    set delay [dict get $delay_cells [[$cell getMaster] getName]]
    foreach {kind other} [list none 0.0 {*}$delay_cells] {
      if {$kind eq [[$cell getMaster] getName]} continue
      set left [expr {$offset + $other - $delay}]
      if {abs($left) < abs($best_offset)} {
        set best [list $cell $kind]
        set best_offset $left
      }
    }
  }
  if {$best eq "" || abs($best_offset) > abs($offset) - 0.02} continue
  lassign $best cell kind
  set in [[$cell findITerm A] getNet]
  set out [[$cell findITerm X] getNet]
  if {$kind eq "none"} {
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $cell} continue
      $iterm disconnect
      $iterm connect $in
    }
    puts [format "%s: %s (%s) taken out, by its delay %+.3f ns" [$gate getName] [$cell getName] \
      [[$cell getMaster] getName] $best_offset]
    if {[$out getWire] ne "NULL"} { odb::dbWire_destroy [$out getWire] }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
    lappend clock_touched $in
  } else {
    puts [format "%s: %s (%s) swapped for %s, by their delays %+.3f ns" [$gate getName] [$cell getName] \
      [[$cell getMaster] getName] $kind $best_offset]
    $cell swapMaster [[ord::get_db] findMaster $kind]
    lappend clock_touched $in $out
  }
}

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
foreach net $clock_touched {
  if {$net ni $touched} { lappend touched $net }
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
