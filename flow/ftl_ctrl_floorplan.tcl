source flow/load.tcl

# outline
# 960 sites by 61 rows. The height of 230 um is what band D holds with 50 um clear above and below. The
# width grew from 400 to 460 um once synthesis gave 3,800 cells, which placed at 74 % in 400 um.
initialize_floorplan -site CoreSite -die_area {0 0 460.80 230.58} -core_area {2.88 3.78 457.92 226.80}

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# pin sides
# The table interface faces band T to the north. Channel commands, slot completion, the record window and the
# voted status face bands D and S to the south. Clock, reset, host command, state port, injection and scan
# face west, towards the register file and tmr_restore by the west pads.
set north [get_ports {tbl_*}]
set west [get_ports {clk rst_n scan_* host_* hold state_* load_word* ckpt_clear inj_*}]
set placed [concat $north $west]
set south [lmap port [get_ports *] { expr {$port in $placed ? [continue] : $port} }]

# The table pins take the middle 72 um of the north edge. u_ftl1 sits below the state macros and reaches
# band T only through the 80 um channel between them, above its centre. The 77 pins need Metal2 and
# Metal4 both to fit there.
set middle [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xCenter]]}]
set_io_pin_constraint -pin_names [lmap port $north { get_full_name $port }] -region top:[expr {$middle - 36}]-[expr {$middle + 36}]
set_io_pin_constraint -pin_names [lmap port $south { get_full_name $port }] -region bottom:*
set_io_pin_constraint -pin_names [lmap port $west { get_full_name $port }] -region left:*
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 0.96 -corner_avoidance 10

write_db $::env(BUILD)/1_floorplan.odb
write_def $::env(BUILD)/1_floorplan.def
