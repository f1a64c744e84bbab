source flow/load.tcl
set edit [expr {[info exists ::env(EDIT)] ? $::env(EDIT) : ""}]
if {$edit ne ""} { source $edit }

# the router's antenna check on the routed top
# The floorplan entered each partition pin's gate for every layer as well as for the one that the
# partition's abstract gives, so the top's wire on the pin's own layer is judged against that gate, as the
# sign-off's check judges it.
# A run with a bad case writes a report of its own, so that the two can run side by side.
set report $::env(BUILD)/[expr {$edit eq "" ? "antenna_check.rpt" : "antenna_bad.rpt"}]
check_antennas -report_file $report
set lines [split [read [set file [open $report]]] "\n"]
close $file
set violated 0
foreach line $lines {
  if {[string match *VIOLATED* $line]} { incr violated }
}
set pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { incr pins }
  }
}
if {$pins == 0} {
  puts "antenna check failed: no partition input pins found"
  exit 1
}
puts "antenna check: $violated violated ratios, $pins partition input pins on signal nets"
if {$violated} {
  puts "antenna check failed"
  exit 1
}
puts "antenna check passed"
