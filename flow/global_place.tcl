source flow/load.tcl

# placement
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $::env(BUILD)/4_place.odb
write_def $::env(BUILD)/4_place.def
