set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNERS)
set mode $::env(MODE)

set failures 0
proc fail {text} {
  puts "flat timing failed: $text"
  incr ::failures
}

# kit libraries
# The partitions are timed from their own netlists here, so their Liberty views are not read.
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

# netlists
read_verilog $::env(BUILD)/final.v
foreach block $::env(BLOCKS) { read_verilog $::env(BUILD)/../$block/final.v }
if {![link_design $::env(DESIGN)]} {
  puts "flat timing failed: $::env(DESIGN) does not link"
  exit 1
}

# Bond pads, corner cells and pad fillers have no timing model and link as empty boxes. Any other cell
# without one would leave its paths untimed.
set physical_only {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
set copies {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {$master in $::env(BLOCKS)} {
    if {[get_property $inst is_hierarchical]} {
      dict lappend copies $master [get_full_name $inst]
    } else {
      fail "[get_full_name $inst] is an empty box, not the netlist of $master"
    }
    continue
  }
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} continue
  if {![llength [lmap pattern $physical_only { expr {[string match $pattern $master] ? 1 : [continue]} }]]} {
    fail "[get_full_name $inst] ($master) has no timing model"
  }
}
foreach block $::env(BLOCKS) {
  if {![dict exists $copies $block]} { fail "no instance of $block in $::env(DESIGN)" }
}

# parasitics, the partition's once for each of its copies
set parasitics [list $::env(BUILD)/spef/$corner.spef {}]
dict for {block paths} $copies {
  foreach path $paths { lappend parasitics $::env(BUILD)/../$block/spef/$corner.spef [list -path $path] }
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

# worst paths
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 -digits 3
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 -digits 3

# paths across the partitions' boundaries
set boundary {}
dict for {block paths} $copies {
  foreach path $paths { lappend boundary {*}[get_pins $path/*] }
}
set crossing {max none min none}
foreach delay {max min} {
  report_checks -through $boundary -path_delay $delay -format full_clock_expanded -group_path_count 3 -digits 3
  set found [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $found]} {
    fail "no $delay path crosses a partition's boundary"
  } else {
    dict set crossing $delay [format %.3f [get_property [lindex $found 0] slack]]
  }
}

# annotation
# The nets between a port, its pad and its bond pad have no wire and no parasitics, as in sign-off. Any
# other driver without them fails.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
puts -nonewline $text
set unannotated none
if {[regexp {Found (\d+) unannotated drivers} $text] && [regexp {Found (\d+) partially unannotated drivers} $text]} {
  set unannotated 0
  set pad_nets 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[llength [get_ports -quiet $name]] || ([string match */pad $name]
        && [string match sg13g2_IOPad* [get_property [get_cells [file dirname $name]] ref_name]])} {
      incr pad_nets
      continue
    }
    incr unannotated
  }
  puts "pad nets without parasitics: $pad_nets"
  if {$unannotated} { fail "$unannotated drivers lack parasitics" }
} else {
  fail "no annotation report"
}

# slacks
set figures {}
foreach {name delay} {setup max hold min} {
  # a found path is read before the next search, which frees it
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    fail "no $name path is timed"
    lappend figures "$name none"
  } else {
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    if {$slack < 0} {
      fail [format "%s slack %.3f ns is negative at %s" $name $slack $endpoint]
    }
    lappend figures [format "%s %.3f" $name $slack]
  }
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  lappend figures [format "%s_tns %.3f" $name $total]
}
lappend figures "boundary_setup [dict get $crossing max]" "boundary_hold [dict get $crossing min]" "unannotated $unannotated"

set line "$mode $corner [join $figures { }]"
puts $line
set file [open $::env(FIGURES) a]
puts $file "$line[expr {$failures ? { FAIL} : {}}]"
close $file

if {$failures} {
  puts "flat timing failed: $failures faults in $mode at $corner"
  exit 1
}
puts "flat timing passed: $mode at $corner"
