source flow/load.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# port registers beside their pads
# Every register that launches into an output pad, directly or through two gates at most, those gates, and
# every register that captures an input pad are held beside the pad through global placement, so that the
# forwarded strobes and the data beside them leave together. A cell serving several pads goes to their mean
# position, as the DQ output enable of a channel does.
proc is_flop {inst} { [$inst getMaster] isSequential }

proc launching_cells {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} { return {} }
  if {[is_flop $inst]} { return [list $inst] }
  if {$depth == 0} { return {} }
  set cells {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[launching_cells [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  expr {[llength $cells] ? [concat $cells [list $inst]] : {}}
}

proc capturing_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isPad] || [$master isBlock]} continue
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend flops $inst }
    } elseif {$depth > 0 && [llength [$inst getITerms]] <= 5} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[capturing_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

set core [$block getCoreArea]
set obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend obstructions [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend obstructions [$blockage getBBox] }

proc inside {x y box} {
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# The point 10 um inside the core, facing the pad. Where an obstruction covers it, the point leaves by the
# nearest side that is free, or else the nearest side, but never back towards the pad.
proc pad_target {pad} {
  set box [$pad getBBox]
  set inset [expr {10 * $::micron}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] <= [$::core yMin]} {
    set back south
    set y [expr {[$::core yMin] + $inset}]
  } elseif {[$box yMin] >= [$::core yMax]} {
    set back north
    set y [expr {[$::core yMax] - $inset}]
  } elseif {[$box xMax] <= [$::core xMin]} {
    set back west
    set x [expr {[$::core xMin] + $inset}]
  } else {
    set back east
    set x [expr {[$::core xMax] - $inset}]
  }
  for {set step 0} {$step < 20} {incr step} {
    set cover [lsearch -inline -all -index 0 -exact [lmap box $::obstructions { list [inside $x $y $box] $box }] 1]
    if {![llength $cover]} break
    set box [lindex $cover 0 1]
    set exits {}
    foreach side {north south east west} point [list \
        [list $x [expr {[$box yMax] + $inset}]] [list $x [expr {[$box yMin] - $inset}]] \
        [list [expr {[$box xMax] + $inset}] $y] [list [expr {[$box xMin] - $inset}] $y]] {
      if {$side eq $back} continue
      lassign $point px py
      set free [expr {![llength [lsearch -all -exact [lmap other $::obstructions { inside $px $py $other }] 1]]}]
      lappend exits [list [expr {!$free}] [expr {abs($px - $x) + abs($py - $y)}] $px $py]
    }
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $exits]] 0] busy distance x y
  }
  list $x $y
}

set targets {}
foreach pad [$block getInsts] {
  if {![[$pad getMaster] isPad]} continue
  set cells {}
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    switch [[$iterm getMTerm] getName] {
      c2p - c2p_en { lappend cells {*}[launching_cells $net 2] }
      p2c { lappend cells {*}[capturing_flops $net 1] }
    }
  }
  foreach cell [lsort -unique $cells] { dict lappend targets $cell [pad_target $pad] }
}

set held {}
dict for {cell points} $targets {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  $cell setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
  $cell setPlacementStatus FIRM
  lappend held $cell
}
puts "port registers and gates held beside their pads: [llength $held]"

# placement
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

foreach cell $held { $cell setPlacementStatus PLACED }

write_db $::env(BUILD)/4_place.odb
write_def $::env(BUILD)/4_place.def
