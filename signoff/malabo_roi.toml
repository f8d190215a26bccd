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

[[mode]]
name = "func"
sdc  = ["constraints/malabo_roi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/malabo_roi_shift.sdc"]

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
# Power
# ----------------------------------------------------------------------------

[power]
# bump feed points: written by signoff/bump_sources.tcl from the placed DEF
sources.VDD = [
    ["M9", 11.476, 12.5],
    ["M9", 11.476, 62.5],
    ["M9", 11.476, 112.5],
    ["M9", 11.476, 162.5],
    ["M9", 11.476, 212.5],
    ["M9", 11.476, 262.5],
    ["M9", 61.876, 12.5],
    ["M9", 61.876, 62.5],
    ["M9", 61.876, 112.5],
    ["M9", 61.876, 162.5],
    ["M9", 61.876, 212.5],
    ["M9", 61.876, 262.5],
    ["M9", 112.276, 12.5],
    ["M9", 112.276, 62.5],
    ["M9", 112.276, 112.5],
    ["M9", 112.276, 162.5],
    ["M9", 112.276, 212.5],
    ["M9", 112.276, 262.5],
    ["M9", 162.676, 12.5],
    ["M9", 162.676, 62.5],
    ["M9", 162.676, 112.5],
    ["M9", 162.676, 162.5],
    ["M9", 162.676, 212.5],
    ["M9", 162.676, 262.5],
    ["M9", 213.076, 12.5],
    ["M9", 213.076, 62.5],
    ["M9", 213.076, 112.5],
    ["M9", 213.076, 162.5],
    ["M9", 213.076, 212.5],
    ["M9", 213.076, 262.5],
    ["M9", 263.476, 12.5],
    ["M9", 263.476, 62.5],
    ["M9", 263.476, 112.5],
    ["M9", 263.476, 162.5],
    ["M9", 263.476, 212.5],
    ["M9", 263.476, 262.5],
    ["M9", 313.876, 12.5],
    ["M9", 313.876, 62.5],
    ["M9", 313.876, 112.5],
    ["M9", 313.876, 162.5],
    ["M9", 313.876, 212.5],
    ["M9", 313.876, 262.5],
    ["M9", 364.276, 12.5],
    ["M9", 364.276, 62.5],
    ["M9", 364.276, 112.5],
    ["M9", 364.276, 162.5],
    ["M9", 364.276, 212.5],
    ["M9", 364.276, 262.5],
]
sources.VSS = [
    ["M9", 36.676, 37.5],
    ["M9", 36.676, 87.5],
    ["M9", 36.676, 137.5],
    ["M9", 36.676, 187.5],
    ["M9", 36.676, 237.5],
    ["M9", 87.076, 37.5],
    ["M9", 87.076, 87.5],
    ["M9", 87.076, 137.5],
    ["M9", 87.076, 187.5],
    ["M9", 87.076, 237.5],
    ["M9", 137.476, 37.5],
    ["M9", 137.476, 87.5],
    ["M9", 137.476, 137.5],
    ["M9", 137.476, 187.5],
    ["M9", 137.476, 237.5],
    ["M9", 187.876, 37.5],
    ["M9", 187.876, 87.5],
    ["M9", 187.876, 137.5],
    ["M9", 187.876, 187.5],
    ["M9", 187.876, 237.5],
    ["M9", 238.276, 37.5],
    ["M9", 238.276, 87.5],
    ["M9", 238.276, 137.5],
    ["M9", 238.276, 187.5],
    ["M9", 238.276, 237.5],
    ["M9", 288.676, 37.5],
    ["M9", 288.676, 87.5],
    ["M9", 288.676, 137.5],
    ["M9", 288.676, 187.5],
    ["M9", 288.676, 237.5],
    ["M9", 339.076, 37.5],
    ["M9", 339.076, 87.5],
    ["M9", 339.076, 137.5],
    ["M9", 339.076, 187.5],
    ["M9", 339.076, 237.5],
    ["M9", 389.476, 37.5],
    ["M9", 389.476, 87.5],
    ["M9", 389.476, 137.5],
    ["M9", 389.476, 187.5],
    ["M9", 389.476, 237.5],
]
# end of bump feed points
