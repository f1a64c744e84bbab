proc core_utilization {block} {
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set used 0.0
  set spares 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isCore] && ![$master isFiller]) || [$master isBlock]} {
      set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
      set used [expr {$used + $area}]
      if {[string match spare_* [$inst getName]]} { set spares [expr {$spares + $area}] }
    }
  }
  return [list $used $core_area [expr {100.0 * $used / $core_area}] $spares [expr {100.0 * $spares / $core_area}]]
}

# run alone on one DEF, with the die's area
if {[info exists ::env(UTILIZATION_DEF)]} {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(UTILIZATION_DEF)
  set block [ord::get_db_block]
  lassign [core_utilization $block] used core_area utilization spares spare_share
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  puts [format "%s: cells, macros and partitions %.3f mm2, core %.3f mm2, utilization %.1f %%, die %.3f mm2" \
    [file tail $::env(UTILIZATION_DEF)] [expr {$used / 1e6}] [expr {$core_area / 1e6}] $utilization \
    [expr {double([$die dx]) * [$die dy] / $micron / $micron / 1e6}]]
  puts [format "%s: spare cells and their ties %.4f mm2, %.2f %% of the core" \
    [file tail $::env(UTILIZATION_DEF)] [expr {$spares / 1e6}] $spare_share]
}
