# The partitions are timed from their own netlists here, so their Liberty views are not read.
set check "flat timing"
set partitions netlists
source [file join [file dirname [info script]] timing_setup.tcl]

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
# The nets between a port, its pad and its bond pad have no wire and no parasitics, as in sign-off, and
# an open output (a spare cell's, or the unused tie of a metal revision bit) drives no net at all. Any
# other driver without them fails.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
puts -nonewline $text
set unannotated none
if {[regexp {Found (\d+) unannotated drivers} $text] && [regexp {Found (\d+) partially unannotated drivers} $text]} {
  set unannotated 0
  set pad_nets 0
  set open_outputs 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[llength [get_ports -quiet $name]] || ([string match */pad $name]
        && [string match sg13g2_IOPad* [get_property [get_cells [file dirname $name]] ref_name]])} {
      incr pad_nets
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr open_outputs
      continue
    }
    incr unannotated
  }
  puts "pad nets without parasitics: $pad_nets"
  puts "open outputs: $open_outputs"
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
