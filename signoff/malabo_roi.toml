# ============================================================================
# malabo_roi.toml    Sign-off of the top level
# ============================================================================

include = "signoff/malabo_roi.limits.toml"
design  = "design.json"

[files]
synth = "build/malabo_roi/synth/malabo_roi.v"
def   = "build/malabo_roi/layout/6_final.def"
gds   = "build/malabo_roi/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Both functional modes read the same constraints with the period of each
# as the mode's variable. The port budgets stay in ps, since the link
# receivers and the far router set them.
[[mode]]
name = "func"
sdc  = ["constraints/malabo_roi_func.sdc"]
vars = { PERIOD_PS = "891" }

[[mode]]
name = "shift"
sdc  = ["constraints/malabo_roi_shift.sdc"]

# the faster grade, 30 cycles a crossing
[[mode]]
name = "func30"
sdc  = ["constraints/malabo_roi_func.sdc"]
vars = { PERIOD_PS = "831" }

[[timing.clock]]
name           = ["clk"]
modes          = ["func30"]
period_ns      = 0.831
uncertainty_ns = [0.008, 0.027]

# the budgets of func at the ports
[[timing.port]]
name      = ["ohit_*", "ihit_*"]
modes     = ["func30"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name     = ["xing_strobe", "orbit_rst", "rst_n"]
modes    = ["func30"]
input_ns = [0.0, 0.355]

[[timing.port]]
name      = ["roi_*", "stat_*"]
modes     = ["func30"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func30"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's register files have a typical view only and no layout.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "roi_tile"
lef  = "build/roi_tile/layout/roi_tile.lef"
gds  = "build/roi_tile/layout/6_final.gds"
lib  = { slow = "build/roi_tile/layout/roi_tile_ss.lib", typical = "build/roi_tile/layout/roi_tile_tt.lib", fast = "build/roi_tile/layout/roi_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout, and the top's chains feed each tile's scan inputs from their entry flops instead of the scan_in ports; functional mode holds scan_en and test_mode low, so no tile reads its scan inputs"

# The beat header's tag decides the crossing, so the per-hit tag field of an
# outer beat is never read (interface specification, section 3.2).
[[allow]]
what   = "unread_input"
names  = [
    "ohit_data[34]", "ohit_data[35]", "ohit_data[36]", "ohit_data[37]",
    "ohit_data[74]", "ohit_data[75]", "ohit_data[76]", "ohit_data[77]",
    "ohit_data[114]", "ohit_data[115]", "ohit_data[116]", "ohit_data[117]",
    "ohit_data[154]", "ohit_data[155]", "ohit_data[156]", "ohit_data[157]",
    "ohit_data[194]", "ohit_data[195]", "ohit_data[196]", "ohit_data[197]",
    "ohit_data[234]", "ohit_data[235]", "ohit_data[236]", "ohit_data[237]",
]
reason = "per-hit crossing tags of outer beats are not compared; the beat header's tag decides the crossing (interface specification, section 3.2)"

# The wrapper only instantiates the kit's clock gate. Read by the mutation
# reader, its gated clock lands after the data of the free-running clock in
# the simulator and every run fails, so it is simulated as written.
[[mutants.keep]]
module = "clock_gate"
reason = "the wrapper holds only the kit's clock gate, whose gated clock must keep its order against the free-running clock in simulation"

# The tile ties the two spare ROI bits low. Its timing view gives those
# outputs no clock, so they read as asynchronous into the column stages.
[[crossing]]
scheme = "static"
from   = ["u_tile_*.roi_data[254]", "u_tile_*.roi_data[255]"]
to     = ["g_column[*].merge.column_data"]
reason = "the tile drives the two spare bits of the ROI word from tie cells, so they never change (interface specification, section 3.4)"

# ----------------------------------------------------------------------------
# Directed runs of the z-range flag, the flags of each orbit and configuration
# ----------------------------------------------------------------------------

# The design's description holds the twelve testbench runs that sign-off
# takes, so the zedge, orbit_flags and configuration runs are further
# benches of the same top. They count for coverage and mutants, and also run
# among the own bench runs, whose failure fails make signoff.
[[extra_bench]]
top      = "malabo_roi_tb"
files    = ["tb/malabo_roi_tb.sv"]
plusargs = ["+test=zedge"]

[[extra_bench]]
top      = "malabo_roi_tb"
files    = ["tb/malabo_roi_tb.sv"]
plusargs = ["+test=orbit_flags"]

[[extra_bench]]
top      = "malabo_roi_tb"
files    = ["tb/malabo_roi_tb.sv"]
plusargs = ["+test=config_late", "+test=config_full", "+test=config_guard", "+test=config_held"]

# ----------------------------------------------------------------------------
# Goals of release 1.5
# ----------------------------------------------------------------------------

# Power as sign-off counts it on the workload with the sixteen tiles, in
# func: 10% below release 1.3's 93.61 mW (run 033), as in release 1.4. Port
# skew at SS in every mode: 4 ps inside the limit of 44.55 ps in func. Hold
# at FF with room, as release 1.3 had (+5.7 ps).
[[goal]]
figure = "power_mw"
max    = 84.2

[[goal]]
figure = "port_skew_ns"
max    = 0.0405

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
# bump feed points: written by signoff/bump_sources.tcl from the placed DEF
sources.VDD = [
    ["M9", 13.636, 12.5],
    ["M9", 7.556, 12.5],
    ["M9", 13.636, 62.5],
    ["M9", 7.556, 62.5],
    ["M9", 13.636, 112.5],
    ["M9", 7.556, 112.5],
    ["M9", 13.636, 162.5],
    ["M9", 7.556, 162.5],
    ["M9", 13.636, 212.5],
    ["M9", 7.556, 212.5],
    ["M9", 13.636, 262.5],
    ["M9", 7.556, 262.5],
    ["M9", 68.356, 12.5],
    ["M9", 62.276, 12.5],
    ["M9", 56.196, 12.5],
    ["M9", 68.356, 62.5],
    ["M9", 62.276, 62.5],
    ["M9", 56.196, 62.5],
    ["M9", 68.356, 112.5],
    ["M9", 62.276, 112.5],
    ["M9", 56.196, 112.5],
    ["M9", 68.356, 162.5],
    ["M9", 62.276, 162.5],
    ["M9", 56.196, 162.5],
    ["M9", 68.356, 212.5],
    ["M9", 62.276, 212.5],
    ["M9", 56.196, 212.5],
    ["M9", 68.356, 262.5],
    ["M9", 62.276, 262.5],
    ["M9", 56.196, 262.5],
    ["M9", 116.996, 12.5],
    ["M9", 110.916, 12.5],
    ["M9", 116.996, 62.5],
    ["M9", 110.916, 62.5],
    ["M9", 116.996, 112.5],
    ["M9", 110.916, 112.5],
    ["M9", 116.996, 162.5],
    ["M9", 110.916, 162.5],
    ["M9", 116.996, 212.5],
    ["M9", 110.916, 212.5],
    ["M9", 116.996, 262.5],
    ["M9", 110.916, 262.5],
    ["M9", 165.636, 12.5],
    ["M9", 159.556, 12.5],
    ["M9", 165.636, 62.5],
    ["M9", 159.556, 62.5],
    ["M9", 165.636, 112.5],
    ["M9", 159.556, 112.5],
    ["M9", 165.636, 162.5],
    ["M9", 159.556, 162.5],
    ["M9", 165.636, 212.5],
    ["M9", 159.556, 212.5],
    ["M9", 165.636, 262.5],
    ["M9", 159.556, 262.5],
    ["M9", 214.276, 12.5],
    ["M9", 208.196, 12.5],
    ["M9", 214.276, 62.5],
    ["M9", 208.196, 62.5],
    ["M9", 214.276, 112.5],
    ["M9", 208.196, 112.5],
    ["M9", 214.276, 162.5],
    ["M9", 208.196, 162.5],
    ["M9", 214.276, 212.5],
    ["M9", 208.196, 212.5],
    ["M9", 214.276, 262.5],
    ["M9", 208.196, 262.5],
    ["M9", 268.996, 12.5],
    ["M9", 262.916, 12.5],
    ["M9", 256.836, 12.5],
    ["M9", 268.996, 62.5],
    ["M9", 262.916, 62.5],
    ["M9", 256.836, 62.5],
    ["M9", 268.996, 112.5],
    ["M9", 262.916, 112.5],
    ["M9", 256.836, 112.5],
    ["M9", 268.996, 162.5],
    ["M9", 262.916, 162.5],
    ["M9", 256.836, 162.5],
    ["M9", 268.996, 212.5],
    ["M9", 262.916, 212.5],
    ["M9", 256.836, 212.5],
    ["M9", 268.996, 262.5],
    ["M9", 262.916, 262.5],
    ["M9", 256.836, 262.5],
    ["M9", 317.636, 12.5],
    ["M9", 311.556, 12.5],
    ["M9", 317.636, 62.5],
    ["M9", 311.556, 62.5],
    ["M9", 317.636, 112.5],
    ["M9", 311.556, 112.5],
    ["M9", 317.636, 162.5],
    ["M9", 311.556, 162.5],
    ["M9", 317.636, 212.5],
    ["M9", 311.556, 212.5],
    ["M9", 317.636, 262.5],
    ["M9", 311.556, 262.5],
    ["M9", 366.276, 12.5],
    ["M9", 360.196, 12.5],
    ["M9", 366.276, 62.5],
    ["M9", 360.196, 62.5],
    ["M9", 366.276, 112.5],
    ["M9", 360.196, 112.5],
    ["M9", 366.276, 162.5],
    ["M9", 360.196, 162.5],
    ["M9", 366.276, 212.5],
    ["M9", 360.196, 212.5],
    ["M9", 366.276, 262.5],
    ["M9", 360.196, 262.5],
    ["M9", 414.916, 12.5],
    ["M9", 408.836, 12.5],
    ["M9", 414.916, 62.5],
    ["M9", 408.836, 62.5],
    ["M9", 414.916, 112.5],
    ["M9", 408.836, 112.5],
    ["M9", 414.916, 162.5],
    ["M9", 408.836, 162.5],
    ["M9", 414.916, 212.5],
    ["M9", 408.836, 212.5],
    ["M9", 414.916, 262.5],
    ["M9", 408.836, 262.5],
]
sources.VSS = [
    ["M9", 40.996, 37.5],
    ["M9", 34.916, 37.5],
    ["M9", 40.996, 87.5],
    ["M9", 34.916, 87.5],
    ["M9", 40.996, 137.5],
    ["M9", 34.916, 137.5],
    ["M9", 40.996, 187.5],
    ["M9", 34.916, 187.5],
    ["M9", 40.996, 237.5],
    ["M9", 34.916, 237.5],
    ["M9", 40.996, 287.5],
    ["M9", 34.916, 287.5],
    ["M9", 89.636, 37.5],
    ["M9", 83.556, 37.5],
    ["M9", 89.636, 87.5],
    ["M9", 83.556, 87.5],
    ["M9", 89.636, 137.5],
    ["M9", 83.556, 137.5],
    ["M9", 89.636, 187.5],
    ["M9", 83.556, 187.5],
    ["M9", 89.636, 237.5],
    ["M9", 83.556, 237.5],
    ["M9", 89.636, 287.5],
    ["M9", 83.556, 287.5],
    ["M9", 144.356, 37.5],
    ["M9", 138.276, 37.5],
    ["M9", 132.196, 37.5],
    ["M9", 144.356, 87.5],
    ["M9", 138.276, 87.5],
    ["M9", 132.196, 87.5],
    ["M9", 144.356, 137.5],
    ["M9", 138.276, 137.5],
    ["M9", 132.196, 137.5],
    ["M9", 144.356, 187.5],
    ["M9", 138.276, 187.5],
    ["M9", 132.196, 187.5],
    ["M9", 144.356, 237.5],
    ["M9", 138.276, 237.5],
    ["M9", 132.196, 237.5],
    ["M9", 144.356, 287.5],
    ["M9", 138.276, 287.5],
    ["M9", 132.196, 287.5],
    ["M9", 192.996, 37.5],
    ["M9", 186.916, 37.5],
    ["M9", 180.836, 37.5],
    ["M9", 192.996, 87.5],
    ["M9", 186.916, 87.5],
    ["M9", 180.836, 87.5],
    ["M9", 192.996, 137.5],
    ["M9", 186.916, 137.5],
    ["M9", 180.836, 137.5],
    ["M9", 192.996, 187.5],
    ["M9", 186.916, 187.5],
    ["M9", 180.836, 187.5],
    ["M9", 192.996, 237.5],
    ["M9", 186.916, 237.5],
    ["M9", 180.836, 237.5],
    ["M9", 192.996, 287.5],
    ["M9", 186.916, 287.5],
    ["M9", 180.836, 287.5],
    ["M9", 241.636, 37.5],
    ["M9", 235.556, 37.5],
    ["M9", 241.636, 87.5],
    ["M9", 235.556, 87.5],
    ["M9", 241.636, 137.5],
    ["M9", 235.556, 137.5],
    ["M9", 241.636, 187.5],
    ["M9", 235.556, 187.5],
    ["M9", 241.636, 237.5],
    ["M9", 235.556, 237.5],
    ["M9", 241.636, 287.5],
    ["M9", 235.556, 287.5],
    ["M9", 290.276, 37.5],
    ["M9", 284.196, 37.5],
    ["M9", 290.276, 87.5],
    ["M9", 284.196, 87.5],
    ["M9", 290.276, 137.5],
    ["M9", 284.196, 137.5],
    ["M9", 290.276, 187.5],
    ["M9", 284.196, 187.5],
    ["M9", 290.276, 237.5],
    ["M9", 284.196, 237.5],
    ["M9", 290.276, 287.5],
    ["M9", 284.196, 287.5],
    ["M9", 338.916, 37.5],
    ["M9", 332.836, 37.5],
    ["M9", 338.916, 87.5],
    ["M9", 332.836, 87.5],
    ["M9", 338.916, 137.5],
    ["M9", 332.836, 137.5],
    ["M9", 338.916, 187.5],
    ["M9", 332.836, 187.5],
    ["M9", 338.916, 237.5],
    ["M9", 332.836, 237.5],
    ["M9", 338.916, 287.5],
    ["M9", 332.836, 287.5],
    ["M9", 393.636, 37.5],
    ["M9", 387.556, 37.5],
    ["M9", 381.476, 37.5],
    ["M9", 393.636, 87.5],
    ["M9", 387.556, 87.5],
    ["M9", 381.476, 87.5],
    ["M9", 393.636, 137.5],
    ["M9", 387.556, 137.5],
    ["M9", 381.476, 137.5],
    ["M9", 393.636, 187.5],
    ["M9", 387.556, 187.5],
    ["M9", 381.476, 187.5],
    ["M9", 393.636, 237.5],
    ["M9", 387.556, 237.5],
    ["M9", 381.476, 237.5],
    ["M9", 393.636, 287.5],
    ["M9", 387.556, 287.5],
    ["M9", 381.476, 287.5],
]
# end of bump feed points
