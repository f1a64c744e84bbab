read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spares by cluster, and the logic cells
set clusters {}
set kinds {}
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^spare_(\d+)_\d+$} $name -> cluster]} {
    dict lappend clusters $cluster [centre $inst]
    dict incr kinds [$master getName]
    continue
  }
  if {[string match spare_* $name] || ![string match CORE* [$master getType]]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  lappend logic [list $name {*}[centre $inst]]
}
if {![dict size $clusters]} { error "spare report: no spare cells in $::env(DB)" }

set sites {}
dict for {cluster points} $clusters {
  set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
  set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
  lappend sites [list $cluster [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# cells of the synthesized netlist, under their database names
set synthesized {}
set file [open $::env(SYNTH)]
foreach {- name} [regexp -all -inline -line {^\s*sg13g2_\S+\s+(\S+)\s*\(} [read $file]] {
  if {[string index $name 0] eq "\\"} { set name [string map {[ \\[ ] \\]} [string range $name 1 end]] }
  dict set synthesized $name 1
}
close $file
if {![dict size $synthesized]} { error "spare report: no cells in $::env(SYNTH)" }

# nearest cluster of each logic cell
# A cell's unit is the first part of its name; buffers and cells that synthesis named alone count as top.
set farthest 0
set farthest_cell ""
set farthest_synthesized 0
set farthest_synthesized_cell ""
set units_near {}
foreach cell $logic {
  lassign $cell name x y
  set best inf
  foreach site $sites {
    lassign $site cluster cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} { set best $distance; set nearest $cluster }
  }
  if {$best > $farthest} { set farthest $best; set farthest_cell $name }
  if {[dict exists $synthesized $name] && $best > $farthest_synthesized} {
    set farthest_synthesized $best
    set farthest_synthesized_cell $name
  }
  set unit [expr {[regexp {^(u_[a-z0-9_]+)\.} $name -> prefix] ? $prefix : "top"}]
  dict incr units_near "$nearest $unit"
}

puts "spare report: [llength $logic] logic cells, [dict size $clusters] clusters"
dict for {kind count} $kinds { puts "spare kind $kind $count" }
puts [format "spare report: farthest logic cell %s, %.1f um from its nearest cluster (Manhattan)" \
  $farthest_cell [expr {double($farthest) / $units}]]
puts [format "spare report: farthest cell of synthesis %s, %.1f um from its nearest cluster (Manhattan)" \
  $farthest_synthesized_cell [expr {double($farthest_synthesized) / $units}]]
foreach site [lsort -integer -index 0 $sites] {
  lassign $site cluster cx cy
  set counts {}
  dict for {key count} $units_near {
    lassign $key near unit
    if {$near == $cluster && $unit ne "top"} { lappend counts [list $unit $count] }
  }
  set main [lrange [lsort -integer -decreasing -index 1 $counts] 0 2]
  puts [format "spare cluster %d at %.1f %.1f um, nearest to %s" $cluster [expr {double($cx) / $units}] \
    [expr {double($cy) / $units}] [join [lmap item $main { join $item " " }] ", "]]
}
