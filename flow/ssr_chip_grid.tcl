source flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# A ring on TopMetal1 and TopMetal2 takes the five VDD and five VSS pads. Metal5 runs along the rows
# mid-row, as in the partition, TopMetal1 crosses the rows, and TopMetal2 carries power only.
define_pdn_grid -name core
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 14.12 -pitch 30.24 -offset 8.95 -snap_to_grid
# The TopMetal1 offset keeps every strap clear of the SRAMs' edges. Where a strap straddled one, the
# SRAM grid's via and the rails' via stack met under it and broke the TopVia1 rules.
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 9.44 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 25.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memories
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and join the core grid's TopMetal1 above them.
define_pdn_grid -macro -name memories -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# partitions
# each copy brings its own grid with supply pins on TopMetal1, which the TopMetal2 straps reach by vias alone
define_pdn_grid -macro -name partitions -cells {ftl_ctrl} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

write_db $::env(BUILD)/3_grid.odb
write_def $::env(BUILD)/3_grid.def
