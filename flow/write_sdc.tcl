source flow/load.tcl

# one mode's constraints in a single file, every sourced file and procedure resolved, with the routed
# design's clocks propagated
set_propagated_clock [all_clocks]
file mkdir $::env(BUILD)/sdc
write_sdc -no_timestamp -digits 4 $::env(BUILD)/sdc/$::env(DESIGN)_$::env(MODE).sdc
