# Seedeater-SSR flash-translation controller partition, placed three times at the top.
kind = "block"
kit = "ihp-sg13g2"
# planned size: twice the estimate of 2,500 cells for one copy
cells = 5000

[limits]
# the partition's share of the 3% rail budget
ir_drop_pct = 0.5

[routing]
top_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]
