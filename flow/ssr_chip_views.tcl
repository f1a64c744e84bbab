source flow/load.tcl

# Each corner's view is written in a session with that corner alone, as for the partition. The partitions
# are timed by their own views, so only the top's parasitics are read.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $::env(BUILD)/spef/$corners.spef

file mkdir $::env(BUILD)/views
write_timing_model -corner $corners -library_name ssr_chip_$corners $::env(BUILD)/views/ssr_chip_$corners.lib
if {$corners eq "slow"} {
  write_abstract_lef $::env(BUILD)/views/ssr_chip.lef
}
