source flow/load.tcl

# Each corner's view is written in a session with that corner alone, because with several loaded every view
# gets the slow corner's clock to output. The views' SDC has no driving cell, which the model would count
# into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_latency -digits 3

file mkdir $::env(BUILD)/views
write_timing_model -corner $corners -library_name ftl_ctrl_$corners $::env(BUILD)/views/ftl_ctrl_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/ftl_ctrl.lef
}
