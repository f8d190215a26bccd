# ============================================================================
# roi_tile.toml    Sign-off of the hardened tile
# ============================================================================

include = "signoff/roi_tile.limits.toml"
design  = "designs/roi_tile.json"

[files]
synth = "build/roi_tile/synth/roi_tile.v"
def   = "build/roi_tile/layout/6_final.def"
gds   = "build/roi_tile/layout/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Both functional modes read the same constraints. The period and the port
# budgets are each mode's variables, in ps (Malabo-ROI specification, section
# 9.2), and the [[timing.port]] entries below give the same figures.
[[mode]]
name = "func"
sdc  = ["constraints/roi_tile_func.sdc"]
vars = { PERIOD_PS = "891", BROADCAST_PS = "560", BIN_ID_PS = "100", STALL_PS = "510", LOAD_PS = "460", ROI_DATA_PS = "535", ROI_POP_PS = "480", ROI_FLAGS_PS = "590", FULL_PS = "595", IDLE_PS = "685", CONTROL_PS = "460", SCAN_IN_PS = "495", SCAN_OUT_PS = "515" }

[[mode]]
name = "shift"
sdc  = ["constraints/roi_tile_shift.sdc"]

# the faster grade, 30 cycles a crossing
[[mode]]
name = "func30"
sdc  = ["constraints/roi_tile_func.sdc"]
vars = { PERIOD_PS = "831", BROADCAST_PS = "530", BIN_ID_PS = "100", STALL_PS = "480", LOAD_PS = "430", ROI_DATA_PS = "505", ROI_POP_PS = "450", ROI_FLAGS_PS = "560", FULL_PS = "565", IDLE_PS = "655", CONTROL_PS = "430", SCAN_IN_PS = "465", SCAN_OUT_PS = "485" }

[[timing.clock]]
name           = ["clk"]
modes          = ["func30"]
period_ns      = 0.831
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The top's register files, which the testbench around the tile needs
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
#
# Budgets count in ps from the mean clock arrival at the tile's registers. A
# path between a top register and a tile register has 864 ps (891 less 27 of
# uncertainty). The top's part is its register and wire delay at SS on the
# plan's floorplan (broadcast and stall registers at the spine centre,
# load-bus and merge column registers under each tile column, reset and idle
# logic at the west block), plus 100 ps because a top register may be clocked
# that much away from the tile's mean. The slack left after the tile's own
# part is shared evenly, and the budget is the top's part plus its half.
#
#   ports                  top part              tile part            slack  budget
#   bc_*              in   285 (210 um)          review               350    560
#   bin_id            in   tie cell beside the   compare, queue       -      100
#                           tile                  write
#   stall             in   285 (210 um)          review, gate enable  250    510
#   ld_*              in   160 (90 um)           200 (bin match, fan  404    460
#                                                 out to 288 slots)
#   roi_data          out  195 (90 um, AND-OR,   90                   479    535
#                           setup)
#   full              out  310 (210 um, OR of    80                   374    595
#                           16, setup)
#   idle              out  485 (330 um, AND of   80                   199    685
#                           16, setup)
#   rst_n, scan_en,   in   375 (run 017: the     205 (tree to 4,200   284    460
#   test_mode               column's reset        registers)
#                           register in the
#                           spine)
#   scan_in           in   170 (100 um)          40                   454    495
#   scan_out          out  150 (100 um, setup)   80                   534    515
#
# The plan's review gave the broadcast and stall slacks directly. The merge
# grant launches roi_pop and captures roi_valid in one top register, so that
# loop has no skew term: 285 ps out (210 um), 425 ps back (210 um, 16-way
# round-robin, setup) and the tile's gate with its port buffers (about 130 ps)
# leave 24 ps, which goes to the top. roi_pop is due at 290 and roi_valid at
# 430, so the tile has 144 ps from one to the other. All of these rest on the
# plan's floorplan and are to be checked by flat timing of the placed top.
# The reset is the exception: the routed top of run 017 delivers it 375 ps
# after the mean clock arrival, and the tile takes all but 85 ps of the rest
# for the enables of its clock gates, which have no late clock buffer.

[[timing.port]]
name     = ["bc_*"]
modes    = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name     = ["bin_id"]
modes    = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name     = ["stall"]
modes    = ["func"]
input_ns = [0.0, 0.510]

[[timing.port]]
name     = ["ld_*"]
modes    = ["func"]
input_ns = [0.0, 0.460]

[[timing.port]]
name      = ["roi_data"]
modes     = ["func"]
output_ns = [0.0, 0.535]

[[timing.port]]
name     = ["roi_pop"]
modes    = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name      = ["roi_valid", "roi_next"]
modes     = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = ["full"]
modes     = ["func"]
output_ns = [0.0, 0.595]

[[timing.port]]
name      = ["idle"]
modes     = ["func"]
output_ns = [0.0, 0.685]

[[timing.port]]
name     = ["rst_n", "scan_en", "test_mode"]
modes    = ["func"]
input_ns = [0.0, 0.460]

[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.495]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.515]

# the same ports in func30
[[timing.port]]
name     = ["bc_*"]
modes    = ["func30"]
input_ns = [0.0, 0.530]

[[timing.port]]
name     = ["bin_id"]
modes    = ["func30"]
input_ns = [0.0, 0.100]

[[timing.port]]
name     = ["stall"]
modes    = ["func30"]
input_ns = [0.0, 0.480]

[[timing.port]]
name     = ["ld_*"]
modes    = ["func30"]
input_ns = [0.0, 0.430]

[[timing.port]]
name      = ["roi_data"]
modes     = ["func30"]
output_ns = [0.0, 0.505]

[[timing.port]]
name     = ["roi_pop"]
modes    = ["func30"]
input_ns = [0.0, 0.450]

[[timing.port]]
name      = ["roi_valid", "roi_next"]
modes     = ["func30"]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["full"]
modes     = ["func30"]
output_ns = [0.0, 0.565]

[[timing.port]]
name      = ["idle"]
modes     = ["func30"]
output_ns = [0.0, 0.655]

[[timing.port]]
name     = ["rst_n", "scan_en", "test_mode"]
modes    = ["func30"]
input_ns = [0.0, 0.430]

[[timing.port]]
name     = ["scan_in"]
modes    = ["func30"]
input_ns = [0.0, 0.465]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func30"]
output_ns = [0.0, 0.485]

# every port in scan shift, as at the top
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; functional mode holds scan_en and test_mode low"

[[allow]]
what   = "constant_output"
names  = ["roi_data[254]", "roi_data[255]"]
reason = "the two spare bits of the ROI word are always 0 (interface specification, section 3.4)"

# ----------------------------------------------------------------------------
# Goals of release 1.4
# ----------------------------------------------------------------------------

# Power on the tile's own workload, no more than release 1.3's 1.5854 mW
# (run 033) allows for rounding
[[goal]]
figure = "power_mw"
max    = 1.59
