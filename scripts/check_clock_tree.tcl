set ::clock_tree_built 1
source flow/load.tcl
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }
set_propagated_clock [all_clocks]
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  extracted { extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing }
}

set block [ord::get_db_block]
set failures 0
proc fail {text} {
  puts "clock tree check failed: $text"
  incr ::failures
}

# clock arrivals
# The early and late arrival of the clock's rising edge at a clock pin, at one corner, as the timer reports it.
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2.0}]]
    }
  }
  return {}
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set registers {}
set macros {}
set partitions {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] in $::env(BLOCKS) ? "partitions" : "macros"}]
    if {$inst ni [set $kind]} { lappend $kind $inst }
    continue
  }
  foreach corner $corners {
    set found [arrival $pin $corner]
    if {[llength $found]} { dict set registers $name $corner $found }
  }
}

# insertion delay of each tree, by the clock and the net that the tree starts from
proc tree_root {inst} {
  set clock_pin [lindex [lmap iterm [$inst getITerms] { expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]} }] 0]
  set net [$clock_pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set trees {}
dict for {name corners_found} $registers {
  set root [[tree_root [$block findInst $name]] getName]
  dict for {corner found} $corners_found {
    lassign $found clock time
    dict lappend trees [list $clock $root] $corner $time
  }
}

# mean arrival of a clock's registers at a corner
proc register_mean {clock corner {names {}}} {
  set values {}
  foreach name [expr {[llength $names] ? $names : [dict keys $::registers]}] {
    if {![dict exists $::registers $name $corner]} continue
    lassign [dict get $::registers $name $corner] found time
    if {$found eq $clock} { lappend values $time }
  }
  expr {[llength $values] ? [mean $values] : ""}
}

# Trees of one clock, behind gates or buffers of their own, end level with each other.
set tree_tolerance 0.15
puts "tree                          corner  sinks  min ns  mean ns  max ns"
dict for {key corners_found} $trees {
  lassign $key clock root
  set times {}
  foreach {corner time} $corners_found { dict lappend times $corner $time }
  dict for {corner values} $times {
    puts [format "%-10s %-18s %-6s %6d %7.3f %8.3f %7.3f" $clock $root $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    set offset [expr {[mean $values] - [register_mean $clock $corner]}]
    if {abs($offset) > $tree_tolerance} {
      fail [format "the tree from %s reaches its registers %+.3f ns off the mean of %s at %s" $root $offset $clock $corner]
    }
  }
}

# port registers
# Registers that launch into an output or capture an input on the core clock are held near the mean arrival
# of all the clock's registers, since the port budgets count from that mean.
set port_skew_limit 0.3
set port_registers {}
foreach {side ports end} [list -from [all_inputs] endpoint -to [all_outputs] startpoint] {
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_cells -of_objects [get_property $path $end]]]
    if {[dict exists $registers $name] && $name ni $port_registers} { lappend port_registers $name }
  }
}
foreach corner $corners {
  set mean [register_mean clk $corner]
  set worst 0.0
  set worst_name ""
  foreach name $port_registers {
    if {![dict exists $registers $name $corner]} continue
    lassign [dict get $registers $name $corner] clock time
    if {$clock ne "clk"} continue
    if {abs($time - $mean) > abs($worst)} {
      set worst [expr {$time - $mean}]
      set worst_name $name
    }
  }
  puts [format "port registers %d at %s: widest %+.3f ns from the mean %.3f (%s)" [llength $port_registers] $corner $worst $mean $worst_name]
  if {abs($worst) > $port_skew_limit} { fail [format "port register %s %+.3f ns from the mean at %s" $worst_name $worst $corner] }
}

# macro clocks
# Each SRAM is clocked ahead of the registers that feed and read it, by advance_target at the slow corner.
set advance_target 1.1
set advance_tolerance 0.15
foreach inst $macros {
  set times {}
  foreach clock_pin [get_pins [$inst getName]/*CLK] {
    set found [arrival $clock_pin slow]
    if {![llength $found]} {
      fail "[get_full_name $clock_pin] has no clock"
      continue
    }
    lassign $found clock time
    lappend times $time
  }
  if {![llength $times]} continue
  set time [tcl::mathfunc::max {*}$times]
  set inputs [get_pins [$inst getName]/A_* -filter "direction == input && name !~ *CLK"]
  set outputs [get_pins [$inst getName]/A_* -filter "direction == output"]
  set ends {}
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] [get_fanout -from $outputs -endpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name] && $name ni $ends} { lappend ends $name }
  }
  set mean [register_mean $clock slow $ends]
  if {$mean eq ""} {
    fail "[$inst getName] has no registers on its pins"
    continue
  }
  set advance [expr {$mean - $time}]
  puts [format "macro %-10s clock %.3f, its %d registers %.3f, advance %.3f ns" [$inst getName] $time [llength $ends] $mean $advance]
  if {abs($advance - $advance_target) > $advance_tolerance} {
    fail [format "%s is clocked %.3f ns ahead of its registers, not %.2f" [$inst getName] $advance $advance_target]
  }
}

# partitions
# A partition's clock pin is due its view's insertion delay ahead of the top's registers.
proc view_insertion {master pin corner} {
  set file [open $::env(BUILD)/../$master/views/${master}_$corner.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"[get_property $pin lib_pin_name]\")" $text]
  if {$start < 0 || ![regexp -start $start {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $text -> template values]} {
    return 0.0
  }
  set values [split $values ,]
  if {[llength $values] == 1} { return [lindex $values 0] }
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template] $text -> slews
  set slews [split $slews ,]
  set slew [get_property $pin slew_max_rise]
  for {set k 1} {$k < [llength $slews] - 1 && $slew > [lindex $slews $k]} {incr k} {}
  lassign [lrange $slews $k-1 $k] s0 s1
  lassign [lrange $values $k-1 $k] v0 v1
  expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}
set partition_tolerance 0.15
foreach inst $partitions {
  set master [[$inst getMaster] getName]
  foreach corner $corners {
    set clock_pin [get_pins [$inst getName]/clk]
    set found [arrival $clock_pin $corner]
    if {![llength $found]} {
      fail "[$inst getName]/clk has no clock"
      continue
    }
    lassign $found clock time
    set inside [view_insertion $master $clock_pin $corner]
    set offset [expr {$time + $inside - [register_mean $clock $corner]}]
    puts [format "partition %-6s at %s: pin %.3f, view %.3f, off the registers' mean by %+.3f ns" [$inst getName] $corner $time $inside $offset]
    if {abs($offset) > $partition_tolerance} {
      fail [format "%s reaches its registers %+.3f ns off the top's at %s" [$inst getName] $offset $corner]
    }
  }
}

if {$failures} {
  puts "clock tree check failed: $failures targets missed"
  exit 1
}
puts "clock tree check passed"
