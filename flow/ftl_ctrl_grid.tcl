source flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# grid
# Metal5 runs along the rows, so the rails reach it only through TopMetal1, which crosses both. Its straps
# sit mid-row, four rows apart, and 1 um wide, because a wider one leaves no room for the rails' via stacks
# to TopMetal1 (1.6 um and more failed with PDN-0179).
# TopMetal1 also carries the block's supply pins, where the top's TopMetal2 straps land.
define_pdn_grid -name block -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block -layer Metal5 -width 1.0 -spacing 14.12 -pitch 30.24 -offset 8.95 -snap_to_grid
add_pdn_stripe -grid block -layer TopMetal1 -width 3.28 -pitch 40.0 -offset 18.0
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {Metal5 TopMetal1}
pdngen

write_db $::env(BUILD)/3_grid.odb
write_def $::env(BUILD)/3_grid.def
