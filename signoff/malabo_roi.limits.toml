# malabo_roi: limits from the Malabo-ROI specification (top level)
kind = "block"
kit = "asap7"
cells = 28000                   # ceiling: twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 2.5               # the top's share of the 3% per rail

[routing]
top_layer = "M7"                # the top routes to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeregfile_32x46 = 0.6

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

# hit streams, west edge (link receivers)
[[timing.port]]
name = ["ohit_*", "ihit_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# crossing strobe, orbit reset and reset, south edge
[[timing.port]]
name = ["xing_strobe", "orbit_rst", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.355]

# ROI stream and status, east edge (far router)
[[timing.port]]
name = ["roi_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# scan ports in functional mode, south edge
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: one crossing every 28 cycles
[[goal]]
figure = "bench_cycles_per_crossing"
max = 28

# inner hit broadcast to ROI at the port, without contention
[[goal]]
figure = "bench_roi_latency"
max = 13

# die outline fixed at RTL freeze (restated with the 32-entry match queue):
# 437.616 x 316.440 um (1.38:1), tiles at 58%, top region at 52%
[[goal]]
figure = "die_area_um2"
max = 138480
