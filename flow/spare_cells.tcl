source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# cluster contents
# Two drives of inverter and buffer, the common two-input gates, the AOI and OAI pair, a mux, an XOR and
# two flops of the design's own kind, each with a tie cell of its own that holds every input.
set kinds {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}

# logic cells of this level
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [string match CORE_SPACER [$master getType]]} continue
  lappend logic $inst
}
set count [llength $logic]
set clusters [expr {max(1, round(0.02 * $count / [llength $kinds]))}]
puts "spare cells: $count logic cells, $clusters clusters of [llength $kinds]"

# cluster sites
# Farthest-first choice among the logic cells' centres: each new cluster goes to the cell that lies
# farthest from every cluster so far, which bounds the distance from any cell to its nearest cluster.
set xs {}
set ys {}
foreach inst $logic {
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
set pick 0
set best inf
for {set k 0} {$k < $count} {incr k} {
  set distance [expr {abs([lindex $xs $k] - $mean_x) + abs([lindex $ys $k] - $mean_y)}]
  if {$distance < $best} { set best $distance; set pick $k }
}
set reach [lrepeat $count inf]
set sites {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  set cx [lindex $xs $pick]
  set cy [lindex $ys $pick]
  lappend sites [list $cx $cy]
  set farthest -1
  set next 0
  for {set k 0} {$k < $count} {incr k} {
    set distance [expr {abs([lindex $xs $k] - $cx) + abs([lindex $ys $k] - $cy)}]
    if {$distance < [lindex $reach $k]} { lset reach $k $distance }
    if {[lindex $reach $k] > $farthest} { set farthest [lindex $reach $k]; set next $k }
  }
  set pick $next
}
puts [format "spare cells: farthest logic cell %.1f um from its nearest cluster (Manhattan)" [expr {double($farthest) / $units}]]

# core clock
# Spare flops hang on the net that clocks the most flops, so that one taken into use needs no new sink
# on the clock tree.
set sinks {}
foreach inst $logic {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  dict incr sinks [[$clock getNet] getName]
}
set clock_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $sinks] 0]
puts "spare cells: flops on $clock_net"

proc tie_inputs {inst tie} {
  set net [odb::dbNet_create $::block [$tie getName]_net]
  [$tie findITerm L_LO] connect $net
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { $iterm connect $net }
  }
  $net setDoNotTouch 1
}

# clusters
set tie_master [$db findMaster sg13g2_tielo]
set cluster 0
foreach site $sites {
  lassign $site x y
  set slot 0
  foreach kind $kinds {
    set name spare_${cluster}_$slot
    set inst [odb::dbInst_create $block [$db findMaster $kind] $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    foreach cell [list $inst $tie] {
      $cell setLocation [expr {$x + $slot * 2 * $units}] $y
      $cell setPlacementStatus PLACED
    }
    tie_inputs $inst $tie
    if {[string match sg13g2_sdf* $kind]} {
      [$inst findITerm CLK] connect [$block findNet $clock_net]
    } else {
      $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    incr slot
  }
  puts [format "spare cluster %d at %.1f %.1f um" $cluster [expr {double($x) / $units}] [expr {double($y) / $units}]]
  incr cluster
}

# metal-programmable ties
source flow/metal_ties.tcl
opposite_ties $block 1

# supplies of the added cells
global_connect

write_db $::env(BUILD)/5_spares.odb
write_def $::env(BUILD)/5_spares.def
write_verilog $::env(BUILD)/5_spares.v
