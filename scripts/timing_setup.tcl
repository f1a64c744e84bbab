set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNERS)
set mode $::env(MODE)

set failures 0
proc fail {text} {
  puts "$::check failed: $text"
  incr ::failures
}
proc stop {text} {
  puts "$::check failed: $text"
  exit 1
}

# kit libraries
set suffixes {
  slow {1p08V_125C 1p08V_125C 1p08V_3p0V_125C}
  typ {1p20V_25C 1p20V_25C 1p2V_3p3V_25C}
  fast {1p32V_m40C 1p32V_m55C 1p32V_3p6V_m40C}
}
lassign [dict get $suffixes $corner] cells memories pads
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cells.lib
foreach macro $::env(MACROS) {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_${corner}_$memories.lib
}
if {$::env(PADS)} {
  read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_${corner}_$pads.lib
}

# netlists, with the partitions as their own routed netlists or as the Liberty views that sign-off reads
read_verilog $::env(BUILD)/final.v
foreach block $::env(BLOCKS) {
  set file [expr {$partitions eq "views" ? "views/${block}_$corner.lib" : "final.v"}]
  set file $::env(BUILD)/../$block/$file
  if {![file exists $file]} { stop "$file is missing" }
  if {$partitions eq "views"} { read_liberty -corner $corner $file } else { read_verilog $file }
}
if {![link_design $::env(DESIGN)]} { stop "$::env(DESIGN) does not link" }

# Bond pads, corner cells and pad fillers have no timing model and link as empty boxes. Any other cell
# without one would leave its paths untimed.
set physical_only {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
set copies {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  set modelled [expr {[get_property $inst liberty_cell] ne "NULL"}]
  if {$master in $::env(BLOCKS)} {
    if {$partitions eq "views" ? $modelled : [get_property $inst is_hierarchical]} {
      dict lappend copies $master [get_full_name $inst]
    } else {
      fail "[get_full_name $inst] is an empty box, not the $partitions of $master"
    }
    continue
  }
  if {[get_property $inst is_hierarchical] || $modelled} continue
  if {![llength [lmap pattern $physical_only { expr {[string match $pattern $master] ? 1 : [continue]} }]]} {
    fail "[get_full_name $inst] ($master) has no timing model"
  }
}
foreach block $::env(BLOCKS) {
  if {![dict exists $copies $block]} { fail "no instance of $block in $::env(DESIGN)" }
}

# parasitics, the partition's once for each of its copies
set parasitics [list $::env(BUILD)/spef/$corner.spef {}]
if {$partitions ne "views"} {
  dict for {block paths} $copies {
    foreach path $paths { lappend parasitics $::env(BUILD)/../$block/spef/$corner.spef [list -path $path] }
  }
}
foreach {file options} $parasitics {
  if {![file exists $file]} {
    fail "$file is missing"
    continue
  }
  with_output_to_variable messages [list read_spef {*}$options $file]
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} { fail "parasitics: $line" }
  }
}

# constraints
# The constraints source each other from the repository's root. The sign-off procedures that they source
# count port budgets from the registers' mean clock arrival only once the tree is marked as built.
set ::clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(SDC) }
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp -nocase {not found|does nothing|matches nothing|error} $line]} { fail "constraint: $line" }
}
if {![llength [all_clocks]]} { fail "$::env(SDC) defines no clock" }
set_propagated_clock [all_clocks]
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }
