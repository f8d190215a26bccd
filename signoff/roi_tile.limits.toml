# roi_tile: limits from the Malabo-ROI specification (tile level)
kind = "block"
kit = "asap7"
cells = 42000                   # ceiling: twice the tile estimate of 21,000

[limits]
ir_drop_pct = 0.5               # the tile's share of the 3% per rail

[routing]
top_layer = "M6"                # tiles route M1 to M6
top_supply_layer = "M6"         # M7 stays free for the top's wires

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.891               # 1.122 GHz, 28 x 40.08 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# tile outline fixed at RTL freeze (restated with the 32-entry match queue):
# 98.496 x 65.340 um at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 6436
