source flow/load.tcl

file mkdir $::env(BUILD)/views
estimate_parasitics -placement
write_timing_model -corner $corners -library_name ftl_ctrl_$corners $::env(BUILD)/views/ftl_ctrl_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/ftl_ctrl.lef
}
