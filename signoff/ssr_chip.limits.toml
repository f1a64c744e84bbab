# Seedeater-SSR chip: the specification's targets at the top level.
# Corners are the kit's defaults (slow 1.08 V 125 C, typical, fast 1.32 V -40 C) with 5% OCV.
kind = "block"
kit = "ihp-sg13g2"
# planned size: twice the top level's own estimate of 23,500 cells (the three
# ftl_ctrl partitions are counted at their own level)
cells = 47000

[limits]
# 3% per rail in all, shared with ftl_ctrl (0.5%)
ir_drop_pct = 2.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# crossings and asynchronous inputs: bounded by one core period
max_delay_ns = 10.0

# clocks: the first entry that matches a clock binds
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["rec_clk"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["pb_clk", "nand0_we_n", "nand0_re_n", "nand1_we_n", "nand1_re_n"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.6]

# ports: the first entry that matches a port binds, for each key
[[timing.port]]
name = ["nand0_dq*", "nand1_dq*"]
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["nand0_ce_n*", "nand0_cle", "nand0_ale", "nand0_wp_n", "nand1_ce_n*", "nand1_cle", "nand1_ale", "nand1_wp_n"]
modes = ["func", "mbist"]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["rec_valid", "rec_data*"]
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = ["pb_valid", "pb_last", "pb_data*"]
modes = ["func", "mbist"]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

# an outside driver on input-only pads; DQ is driven by the flash, whose
# drive into the board is already inside its 9 ns, so DQ takes the pad's input transition
[[timing.port]]
name = ["clk", "rst_n", "rec_clk", "rec_valid", "rec_data*", "spi_sck", "spi_cs_n", "spi_mosi", "nand0_rb_n", "nand1_rb_n", "test_mode", "scan_en", "scan_in*"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 10000.0

# throughput: both channels reading, eight bit errors in every sector
[[goal]]
figure = "bench_page_clear_cycles"
max = 4800

[[goal]]
figure = "bench_mbist_cycles"
max = 40000

# outline: 4,060 um wide, set by the 38 south pads, and high enough for a core that holds the ten
# macros, the three ftl_ctrl partitions and the top's cells at 53% utilization; 9.57 mm2 with the
# cells counted at synthesis (3.003 mm2 in all), 10.00 mm2 with them counted in the routed layout (3.192 mm2)
[[goal]]
figure = "die_area_um2"
min = 9550000
max = 10000000
