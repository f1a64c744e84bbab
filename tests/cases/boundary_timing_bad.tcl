# u_ftl1's view a fifth faster than its netlist
set_timing_derate -late -cell_delay 0.8 [get_cells u_ftl1]
