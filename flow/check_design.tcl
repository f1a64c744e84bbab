source flow/load.tcl
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }

set failures 0
proc fail {text} {
  puts "check failed: $text"
  incr ::failures
}

# constraints that match nothing
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} { fail "constraint: $line" }
}

# unconstrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
# a note that case analysis reaches the pins of a block's timing model is not a fault
foreach line [split [string trim $text] \n] {
  if {$line ne "" && ![string match "*tied pins may make gates within a model*" $line]} { fail "timing setup: $line" }
}

# macros and pads
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad] ? $inst : [continue]} }] {
  set name [$inst getName]
  set box [$inst getBBox]
  set area [expr {[[$inst getMaster] isPad] ? $die : $core}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
    fail "macro $name lies outside its area"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "macros and pads checked: [llength $macros] macros"

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# the die's supplies enter through pads, not ports
set feed [expr {$::env(PADS) ? "-dont_require_terminals" : ""}]
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning {*}$feed } message]} { fail "grid $net: $message" }
}

if {$failures} {
  puts "design check: $failures failures"
  exit 1
}
puts "design check: clean"
