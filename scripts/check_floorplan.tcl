# Holds a placed level to its floorplan and scan targets. Run in openroad from the project's root with
# LEVEL, DEF, LEFS, CHAINS and SIGNAL_LAYERS set; EDIT names a script that damages the design first.

source scripts/floorplan_targets.tcl
set target [dict get $targets $::env(LEVEL)]
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
  puts "floorplan check failed: $text"
  incr ::failures
}
proc um {value} { expr {double($value) / $::micron} }

# utilization
source scripts/utilization.tcl
lassign [core_utilization $block] used core_area utilization
puts [format "utilization %.1f %%" $utilization]
if {$utilization > [dict get $target utilization_max]} {
  fail [format "utilization %.1f %% over %s %%" $utilization [dict get $target utilization_max]]
}

# routing layers
set tech [[ord::get_db] getTech]
set top_allowed [[$tech findLayer [dict get $target top_signal_layer]] getRoutingLevel]
lassign [split $::env(SIGNAL_LAYERS) -] low high
if {[[$tech findLayer $high] getRoutingLevel] > $top_allowed} {
  fail "signal layers $::env(SIGNAL_LAYERS) reach above [dict get $target top_signal_layer]"
}
# a die's ports are the pads' bond terminals, which the ring places on TopMetal2
foreach port [expr {[dict exists $target pin_sides] ? [$block getBTerms] : {}}] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$port getSigType] in {POWER GROUND}} {
        set wanted [dict get $target supply_pin_layer]
        if {$wanted ne "" && [$layer getName] ne $wanted} { fail "supply pin [$port getName] on [$layer getName]" }
      } elseif {[$layer getRoutingLevel] > $top_allowed} {
        fail "pin [$port getName] on [$layer getName]"
      }
    }
  }
}

# pin sides
set die [$block getDieArea]
if {[dict exists $target pin_sides]} {
  dict for {side patterns} [dict get $target pin_sides] {
    foreach port [$block getBTerms] {
      set name [$port getName]
      if {[$port getSigType] in {POWER GROUND}} continue
      set listed 0
      foreach pattern $patterns { if {[string match $pattern $name]} { set listed 1 } }
      if {!$listed} continue
      set box [$port getBBox]
      switch $side {
        top { set on [expr {[$box yMax] == [$die yMax]}] }
        bottom { set on [expr {[$box yMin] == [$die yMin]}] }
        left { set on [expr {[$box xMin] == [$die xMin]}] }
        right { set on [expr {[$box xMax] == [$die xMax]}] }
      }
      if {!$on} { fail "pin $name is not on the $side edge" }
    }
  }
}

# macro orientation and keep-outs
if {[dict exists $target orientation]} {
  dict for {pattern orient} [dict get $target orientation] {
    set found 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
      incr found
      if {[$inst getOrient] ne $orient} { fail "macro [$inst getName] is [$inst getOrient], not $orient" }
      set halo [expr {int([dict get $target halo] * $micron)}]
      set box [$inst getBBox]
      if {$orient eq "R0"} {
        set keep [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
      } else {
        set keep [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
      }
      lassign $keep x0 y0 x1 y1
      foreach other [$block getInsts] {
        if {![[$other getMaster] isCore]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
          fail "cell [$other getName] inside the pin-edge keep-out of [$inst getName]"
          break
        }
      }
    }
    if {!$found} { fail "no macro matches $pattern" }
  }
}

# partition spacing
if {[dict exists $target partitions]} {
  set copies [lmap name [dict get $target partitions] { $block findInst $name }]
  foreach first $copies {
    foreach second $copies {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
      set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
      set gap [um [expr {sqrt($dx * $dx + $dy * $dy)}]]
      puts [format "%s to %s: %.0f um" [$first getName] [$second getName] $gap]
      if {$gap < [dict get $target partition_spacing]} {
        fail [format "%s and %s are %.0f um apart" [$first getName] [$second getName] $gap]
      }
    }
  }
}

# clear strips of the copies
# each copy keeps soft keep-outs over the strips above and below it, reaching past its ends, and west of it
if {[dict exists $target partition_clear]} {
  set clear [expr {round([dict get $target partition_clear] * $micron)}]
  set west_clear [expr {round([dict get $target partition_clear_west] * $micron)}]
  set slack [expr {round($micron)}]
  set core [$block getCoreArea]
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
  }
  foreach name [dict get $target partitions] {
    set box [[$block findInst $name] getBBox]
    set west [expr {max([$box xMin] - $clear, [$core xMin])}]
    set east [expr {min([$box xMax] + $clear, [$core xMax])}]
    set strips [list \
      north [list $west [$box yMax] $east [expr {[$box yMax] + $clear}]] \
      south [list $west [expr {[$box yMin] - $clear}] $east [$box yMin]] \
      west [list [expr {[$box xMin] - $west_clear}] [$box yMin] [$box xMin] [$box yMax]]]
    foreach {side strip} $strips {
      lassign $strip x0 y0 x1 y1
      set covered 0
      foreach area $soft {
        if {[$area xMin] <= $x0 + $slack && [$area yMin] <= $y0 + $slack && [$area xMax] >= $x1 - $slack
            && [$area yMax] >= $y1 - $slack} {
          set covered 1
          break
        }
      }
      puts [format "%s %s strip: %.1f %.1f %.1f %.1f um, %s" $name $side [um $x0] [um $y0] [um $x1] [um $y1] \
        [expr {$covered ? "kept out" : "open"}]]
      if {!$covered} { fail "the $side strip of $name has no keep-out" }
    }
  }
}

# scan chains
set lengths {}
set chains [open $::env(CHAINS)]
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\S+) (\S+) flops (\d+)} $line -> from to flops]} { lappend lengths $flops }
}
close $chains
puts "chain lengths: $lengths"
if {[llength $lengths] != [dict get $target chains]} {
  fail "[llength $lengths] chains, not [dict get $target chains]"
}
if {![llength $lengths] || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains differ by more than one flop: $lengths"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: clean"
