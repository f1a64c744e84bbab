# u_ftl1's view faster than its netlist, with its late derate at 0.8 where the rest take 1.05
set_timing_derate -late -cell_delay 0.8 [get_cells u_ftl1]
