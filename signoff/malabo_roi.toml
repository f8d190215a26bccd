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
    ["M9", 14.356, 12.5],
    ["M9", 8.276, 12.5],
    ["M9", 14.356, 62.5],
    ["M9", 8.276, 62.5],
    ["M9", 14.356, 112.5],
    ["M9", 8.276, 112.5],
    ["M9", 14.356, 162.5],
    ["M9", 8.276, 162.5],
    ["M9", 14.356, 212.5],
    ["M9", 8.276, 212.5],
    ["M9", 14.356, 262.5],
    ["M9", 8.276, 262.5],
    ["M9", 14.356, 312.5],
    ["M9", 8.276, 312.5],
    ["M9", 69.076, 12.5],
    ["M9", 62.996, 12.5],
    ["M9", 56.916, 12.5],
    ["M9", 69.076, 62.5],
    ["M9", 62.996, 62.5],
    ["M9", 56.916, 62.5],
    ["M9", 69.076, 112.5],
    ["M9", 62.996, 112.5],
    ["M9", 56.916, 112.5],
    ["M9", 69.076, 162.5],
    ["M9", 62.996, 162.5],
    ["M9", 56.916, 162.5],
    ["M9", 69.076, 212.5],
    ["M9", 62.996, 212.5],
    ["M9", 56.916, 212.5],
    ["M9", 69.076, 262.5],
    ["M9", 62.996, 262.5],
    ["M9", 56.916, 262.5],
    ["M9", 69.076, 312.5],
    ["M9", 62.996, 312.5],
    ["M9", 56.916, 312.5],
    ["M9", 117.716, 12.5],
    ["M9", 111.636, 12.5],
    ["M9", 105.556, 12.5],
    ["M9", 117.716, 62.5],
    ["M9", 111.636, 62.5],
    ["M9", 105.556, 62.5],
    ["M9", 117.716, 112.5],
    ["M9", 111.636, 112.5],
    ["M9", 105.556, 112.5],
    ["M9", 117.716, 162.5],
    ["M9", 111.636, 162.5],
    ["M9", 105.556, 162.5],
    ["M9", 117.716, 212.5],
    ["M9", 111.636, 212.5],
    ["M9", 105.556, 212.5],
    ["M9", 117.716, 262.5],
    ["M9", 111.636, 262.5],
    ["M9", 105.556, 262.5],
    ["M9", 117.716, 312.5],
    ["M9", 111.636, 312.5],
    ["M9", 105.556, 312.5],
    ["M9", 166.356, 12.5],
    ["M9", 160.276, 12.5],
    ["M9", 166.356, 62.5],
    ["M9", 160.276, 62.5],
    ["M9", 166.356, 112.5],
    ["M9", 160.276, 112.5],
    ["M9", 166.356, 162.5],
    ["M9", 160.276, 162.5],
    ["M9", 166.356, 212.5],
    ["M9", 160.276, 212.5],
    ["M9", 166.356, 262.5],
    ["M9", 160.276, 262.5],
    ["M9", 166.356, 312.5],
    ["M9", 160.276, 312.5],
    ["M9", 214.996, 12.5],
    ["M9", 208.916, 12.5],
    ["M9", 214.996, 62.5],
    ["M9", 208.916, 62.5],
    ["M9", 214.996, 112.5],
    ["M9", 208.916, 112.5],
    ["M9", 214.996, 162.5],
    ["M9", 208.916, 162.5],
    ["M9", 214.996, 212.5],
    ["M9", 208.916, 212.5],
    ["M9", 214.996, 262.5],
    ["M9", 208.916, 262.5],
    ["M9", 214.996, 312.5],
    ["M9", 208.916, 312.5],
    ["M9", 263.636, 12.5],
    ["M9", 257.556, 12.5],
    ["M9", 263.636, 62.5],
    ["M9", 257.556, 62.5],
    ["M9", 263.636, 112.5],
    ["M9", 257.556, 112.5],
    ["M9", 263.636, 162.5],
    ["M9", 257.556, 162.5],
    ["M9", 263.636, 212.5],
    ["M9", 257.556, 212.5],
    ["M9", 263.636, 262.5],
    ["M9", 257.556, 262.5],
    ["M9", 263.636, 312.5],
    ["M9", 257.556, 312.5],
    ["M9", 318.356, 12.5],
    ["M9", 312.276, 12.5],
    ["M9", 306.196, 12.5],
    ["M9", 318.356, 62.5],
    ["M9", 312.276, 62.5],
    ["M9", 306.196, 62.5],
    ["M9", 318.356, 112.5],
    ["M9", 312.276, 112.5],
    ["M9", 306.196, 112.5],
    ["M9", 318.356, 162.5],
    ["M9", 312.276, 162.5],
    ["M9", 306.196, 162.5],
    ["M9", 318.356, 212.5],
    ["M9", 312.276, 212.5],
    ["M9", 306.196, 212.5],
    ["M9", 318.356, 262.5],
    ["M9", 312.276, 262.5],
    ["M9", 306.196, 262.5],
    ["M9", 318.356, 312.5],
    ["M9", 312.276, 312.5],
    ["M9", 306.196, 312.5],
    ["M9", 366.996, 12.5],
    ["M9", 360.916, 12.5],
    ["M9", 366.996, 62.5],
    ["M9", 360.916, 62.5],
    ["M9", 366.996, 112.5],
    ["M9", 360.916, 112.5],
    ["M9", 366.996, 162.5],
    ["M9", 360.916, 162.5],
    ["M9", 366.996, 212.5],
    ["M9", 360.916, 212.5],
    ["M9", 366.996, 262.5],
    ["M9", 360.916, 262.5],
    ["M9", 366.996, 312.5],
    ["M9", 360.916, 312.5],
    ["M9", 415.636, 12.5],
    ["M9", 409.556, 12.5],
    ["M9", 415.636, 62.5],
    ["M9", 409.556, 62.5],
    ["M9", 415.636, 112.5],
    ["M9", 409.556, 112.5],
    ["M9", 415.636, 162.5],
    ["M9", 409.556, 162.5],
    ["M9", 415.636, 212.5],
    ["M9", 409.556, 212.5],
    ["M9", 415.636, 262.5],
    ["M9", 409.556, 262.5],
    ["M9", 415.636, 312.5],
    ["M9", 409.556, 312.5],
    ["M9", 464.276, 12.5],
    ["M9", 458.196, 12.5],
    ["M9", 464.276, 62.5],
    ["M9", 458.196, 62.5],
    ["M9", 464.276, 112.5],
    ["M9", 458.196, 112.5],
    ["M9", 464.276, 162.5],
    ["M9", 458.196, 162.5],
    ["M9", 464.276, 212.5],
    ["M9", 458.196, 212.5],
    ["M9", 464.276, 262.5],
    ["M9", 458.196, 262.5],
    ["M9", 464.276, 312.5],
    ["M9", 458.196, 312.5],
]
sources.VSS = [
    ["M9", 41.716, 37.5],
    ["M9", 35.636, 37.5],
    ["M9", 41.716, 87.5],
    ["M9", 35.636, 87.5],
    ["M9", 41.716, 137.5],
    ["M9", 35.636, 137.5],
    ["M9", 41.716, 187.5],
    ["M9", 35.636, 187.5],
    ["M9", 41.716, 237.5],
    ["M9", 35.636, 237.5],
    ["M9", 41.716, 287.5],
    ["M9", 35.636, 287.5],
    ["M9", 41.716, 337.5],
    ["M9", 35.636, 337.5],
    ["M9", 90.356, 37.5],
    ["M9", 84.276, 37.5],
    ["M9", 90.356, 87.5],
    ["M9", 84.276, 87.5],
    ["M9", 90.356, 137.5],
    ["M9", 84.276, 137.5],
    ["M9", 90.356, 187.5],
    ["M9", 84.276, 187.5],
    ["M9", 90.356, 237.5],
    ["M9", 84.276, 237.5],
    ["M9", 90.356, 287.5],
    ["M9", 84.276, 287.5],
    ["M9", 90.356, 337.5],
    ["M9", 84.276, 337.5],
    ["M9", 138.996, 37.5],
    ["M9", 132.916, 37.5],
    ["M9", 138.996, 87.5],
    ["M9", 132.916, 87.5],
    ["M9", 138.996, 137.5],
    ["M9", 132.916, 137.5],
    ["M9", 138.996, 187.5],
    ["M9", 132.916, 187.5],
    ["M9", 138.996, 237.5],
    ["M9", 132.916, 237.5],
    ["M9", 138.996, 287.5],
    ["M9", 132.916, 287.5],
    ["M9", 138.996, 337.5],
    ["M9", 132.916, 337.5],
    ["M9", 193.716, 37.5],
    ["M9", 187.636, 37.5],
    ["M9", 181.556, 37.5],
    ["M9", 193.716, 87.5],
    ["M9", 187.636, 87.5],
    ["M9", 181.556, 87.5],
    ["M9", 193.716, 137.5],
    ["M9", 187.636, 137.5],
    ["M9", 181.556, 137.5],
    ["M9", 193.716, 187.5],
    ["M9", 187.636, 187.5],
    ["M9", 181.556, 187.5],
    ["M9", 193.716, 237.5],
    ["M9", 187.636, 237.5],
    ["M9", 181.556, 237.5],
    ["M9", 193.716, 287.5],
    ["M9", 187.636, 287.5],
    ["M9", 181.556, 287.5],
    ["M9", 193.716, 337.5],
    ["M9", 187.636, 337.5],
    ["M9", 181.556, 337.5],
    ["M9", 242.356, 37.5],
    ["M9", 236.276, 37.5],
    ["M9", 242.356, 87.5],
    ["M9", 236.276, 87.5],
    ["M9", 242.356, 137.5],
    ["M9", 236.276, 137.5],
    ["M9", 242.356, 187.5],
    ["M9", 236.276, 187.5],
    ["M9", 242.356, 237.5],
    ["M9", 236.276, 237.5],
    ["M9", 242.356, 287.5],
    ["M9", 236.276, 287.5],
    ["M9", 242.356, 337.5],
    ["M9", 236.276, 337.5],
    ["M9", 290.996, 37.5],
    ["M9", 284.916, 37.5],
    ["M9", 290.996, 87.5],
    ["M9", 284.916, 87.5],
    ["M9", 290.996, 137.5],
    ["M9", 284.916, 137.5],
    ["M9", 290.996, 187.5],
    ["M9", 284.916, 187.5],
    ["M9", 290.996, 237.5],
    ["M9", 284.916, 237.5],
    ["M9", 290.996, 287.5],
    ["M9", 284.916, 287.5],
    ["M9", 290.996, 337.5],
    ["M9", 284.916, 337.5],
    ["M9", 339.636, 37.5],
    ["M9", 333.556, 37.5],
    ["M9", 339.636, 87.5],
    ["M9", 333.556, 87.5],
    ["M9", 339.636, 137.5],
    ["M9", 333.556, 137.5],
    ["M9", 339.636, 187.5],
    ["M9", 333.556, 187.5],
    ["M9", 339.636, 237.5],
    ["M9", 333.556, 237.5],
    ["M9", 339.636, 287.5],
    ["M9", 333.556, 287.5],
    ["M9", 339.636, 337.5],
    ["M9", 333.556, 337.5],
    ["M9", 394.356, 37.5],
    ["M9", 388.276, 37.5],
    ["M9", 382.196, 37.5],
    ["M9", 394.356, 87.5],
    ["M9", 388.276, 87.5],
    ["M9", 382.196, 87.5],
    ["M9", 394.356, 137.5],
    ["M9", 388.276, 137.5],
    ["M9", 382.196, 137.5],
    ["M9", 394.356, 187.5],
    ["M9", 388.276, 187.5],
    ["M9", 382.196, 187.5],
    ["M9", 394.356, 237.5],
    ["M9", 388.276, 237.5],
    ["M9", 382.196, 237.5],
    ["M9", 394.356, 287.5],
    ["M9", 388.276, 287.5],
    ["M9", 382.196, 287.5],
    ["M9", 394.356, 337.5],
    ["M9", 388.276, 337.5],
    ["M9", 382.196, 337.5],
    ["M9", 442.996, 37.5],
    ["M9", 436.916, 37.5],
    ["M9", 430.836, 37.5],
    ["M9", 442.996, 87.5],
    ["M9", 436.916, 87.5],
    ["M9", 430.836, 87.5],
    ["M9", 442.996, 137.5],
    ["M9", 436.916, 137.5],
    ["M9", 430.836, 137.5],
    ["M9", 442.996, 187.5],
    ["M9", 436.916, 187.5],
    ["M9", 430.836, 187.5],
    ["M9", 442.996, 237.5],
    ["M9", 436.916, 237.5],
    ["M9", 430.836, 237.5],
    ["M9", 442.996, 287.5],
    ["M9", 436.916, 287.5],
    ["M9", 430.836, 287.5],
    ["M9", 442.996, 337.5],
    ["M9", 436.916, 337.5],
    ["M9", 430.836, 337.5],
]
# end of bump feed points
