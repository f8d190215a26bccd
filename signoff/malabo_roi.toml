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
    ["M9", 10.356, 12.5],
    ["M9", 10.356, 62.5],
    ["M9", 10.356, 112.5],
    ["M9", 10.356, 162.5],
    ["M9", 10.356, 212.5],
    ["M9", 10.356, 262.5],
    ["M9", 10.356, 312.5],
    ["M9", 60.756, 12.5],
    ["M9", 60.756, 62.5],
    ["M9", 60.756, 112.5],
    ["M9", 60.756, 162.5],
    ["M9", 60.756, 212.5],
    ["M9", 60.756, 262.5],
    ["M9", 60.756, 312.5],
    ["M9", 111.156, 12.5],
    ["M9", 111.156, 62.5],
    ["M9", 111.156, 112.5],
    ["M9", 111.156, 162.5],
    ["M9", 111.156, 212.5],
    ["M9", 111.156, 262.5],
    ["M9", 111.156, 312.5],
    ["M9", 161.556, 12.5],
    ["M9", 161.556, 62.5],
    ["M9", 161.556, 112.5],
    ["M9", 161.556, 162.5],
    ["M9", 161.556, 212.5],
    ["M9", 161.556, 262.5],
    ["M9", 161.556, 312.5],
    ["M9", 211.956, 12.5],
    ["M9", 211.956, 62.5],
    ["M9", 211.956, 112.5],
    ["M9", 211.956, 162.5],
    ["M9", 211.956, 212.5],
    ["M9", 211.956, 262.5],
    ["M9", 211.956, 312.5],
    ["M9", 262.356, 12.5],
    ["M9", 262.356, 62.5],
    ["M9", 262.356, 112.5],
    ["M9", 262.356, 162.5],
    ["M9", 262.356, 212.5],
    ["M9", 262.356, 262.5],
    ["M9", 262.356, 312.5],
    ["M9", 312.756, 12.5],
    ["M9", 312.756, 62.5],
    ["M9", 312.756, 112.5],
    ["M9", 312.756, 162.5],
    ["M9", 312.756, 212.5],
    ["M9", 312.756, 262.5],
    ["M9", 312.756, 312.5],
    ["M9", 363.156, 12.5],
    ["M9", 363.156, 62.5],
    ["M9", 363.156, 112.5],
    ["M9", 363.156, 162.5],
    ["M9", 363.156, 212.5],
    ["M9", 363.156, 262.5],
    ["M9", 363.156, 312.5],
    ["M9", 413.556, 12.5],
    ["M9", 413.556, 62.5],
    ["M9", 413.556, 112.5],
    ["M9", 413.556, 162.5],
    ["M9", 413.556, 212.5],
    ["M9", 413.556, 262.5],
    ["M9", 413.556, 312.5],
    ["M9", 463.956, 12.5],
    ["M9", 463.956, 62.5],
    ["M9", 463.956, 112.5],
    ["M9", 463.956, 162.5],
    ["M9", 463.956, 212.5],
    ["M9", 463.956, 262.5],
    ["M9", 463.956, 312.5],
]
sources.VSS = [
    ["M9", 35.556, 37.5],
    ["M9", 35.556, 87.5],
    ["M9", 35.556, 137.5],
    ["M9", 35.556, 187.5],
    ["M9", 35.556, 237.5],
    ["M9", 35.556, 287.5],
    ["M9", 35.556, 337.5],
    ["M9", 85.956, 37.5],
    ["M9", 85.956, 87.5],
    ["M9", 85.956, 137.5],
    ["M9", 85.956, 187.5],
    ["M9", 85.956, 237.5],
    ["M9", 85.956, 287.5],
    ["M9", 85.956, 337.5],
    ["M9", 136.356, 37.5],
    ["M9", 136.356, 87.5],
    ["M9", 136.356, 137.5],
    ["M9", 136.356, 187.5],
    ["M9", 136.356, 237.5],
    ["M9", 136.356, 287.5],
    ["M9", 136.356, 337.5],
    ["M9", 186.756, 37.5],
    ["M9", 186.756, 87.5],
    ["M9", 186.756, 137.5],
    ["M9", 186.756, 187.5],
    ["M9", 186.756, 237.5],
    ["M9", 186.756, 287.5],
    ["M9", 186.756, 337.5],
    ["M9", 237.156, 37.5],
    ["M9", 237.156, 87.5],
    ["M9", 237.156, 137.5],
    ["M9", 237.156, 187.5],
    ["M9", 237.156, 237.5],
    ["M9", 237.156, 287.5],
    ["M9", 237.156, 337.5],
    ["M9", 287.556, 37.5],
    ["M9", 287.556, 87.5],
    ["M9", 287.556, 137.5],
    ["M9", 287.556, 187.5],
    ["M9", 287.556, 237.5],
    ["M9", 287.556, 287.5],
    ["M9", 287.556, 337.5],
    ["M9", 337.956, 37.5],
    ["M9", 337.956, 87.5],
    ["M9", 337.956, 137.5],
    ["M9", 337.956, 187.5],
    ["M9", 337.956, 237.5],
    ["M9", 337.956, 287.5],
    ["M9", 337.956, 337.5],
    ["M9", 388.356, 37.5],
    ["M9", 388.356, 87.5],
    ["M9", 388.356, 137.5],
    ["M9", 388.356, 187.5],
    ["M9", 388.356, 237.5],
    ["M9", 388.356, 287.5],
    ["M9", 388.356, 337.5],
    ["M9", 438.756, 37.5],
    ["M9", 438.756, 87.5],
    ["M9", 438.756, 137.5],
    ["M9", 438.756, 187.5],
    ["M9", 438.756, 237.5],
    ["M9", 438.756, 287.5],
    ["M9", 438.756, 337.5],
]
# end of bump feed points
