source flow/load.tcl
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }

# the router's antenna check on the routed top
# Each partition pin's gate counts from the layer that the partition's abstract gives for it, so the top's
# wire on a lower layer meets no gate there, as in the partition's own layout.
set report $::env(BUILD)/antenna_check.rpt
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
