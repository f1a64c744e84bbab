source flow/load.tcl
set block [ord::get_db_block]

# the synthesized netlist with the opposite ties that the spare stage adds, and the change
source flow/metal_ties.tcl
opposite_ties $block 0
set touched {}
source flow/eco_edit.tcl
source $::env(CHANGE)

file mkdir $::env(BUILD)/synth
write_verilog $::env(BUILD)/synth/synth.v
