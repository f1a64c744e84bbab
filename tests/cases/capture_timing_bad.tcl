# u_ftl1's cells with almost no delay on early paths, so that its short paths from register to register break hold
set_timing_derate -early -cell_delay 0.01 [get_cells u_ftl1/*]
