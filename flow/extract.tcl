source flow/load.tcl

# parasitics of the routed database
# Each port's net joins its pad and bond pad by abutment and has no wire of its own, so the extraction
# calls it open. Opens are kept for such nets only, and any other fault stops the session.
with_output_to_variable messages [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults]
puts -nonewline $messages

set block [ord::get_db_block]
proc pad_only {net} {
  if {$net eq "NULL" || ![llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isPad] && ![$master isCover]} { return 0 }
  }
  return 1
}
set faults 0
foreach line [split $messages \n] {
  if {![regexp -nocase {warning|error} $line]} continue
  if {[regexp {Net (\S+) is open} $line -> name] && [pad_only [$block findNet $name]]} continue
  puts "extraction fault: $line"
  incr faults
}
if {$faults} {
  puts "extraction failed: $faults faults of the layout"
  exit 1
}

# The rules hold one model, so every corner's file holds the same parasitics. The final database's go to
# spef/ as hand-off views, an earlier stage's beside them for the repair that follows it.
set folder $::env(BUILD)/[expr {$::env(FROM) eq "final" ? "spef" : "spef_$::env(FROM)"}]
file mkdir $folder
set spef $folder/$corners.spef
# The pad nets are left out. Extraction reads their bond pads' pin shapes as 1.5 pF of wire, where the
# nets have no wire at all and sign-off times them on their pins alone.
set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![pad_only $net]} { lappend wired [$net getName] }
}
write_spef -nets [get_nets $wired] $spef.partial
file rename -force $spef.partial $spef
