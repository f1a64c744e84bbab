# u_ftl1's cells at twice their delay, which its paths of nearly a whole period can't meet
set_timing_derate -late -cell_delay 2.0 [get_cells u_ftl1/*]
