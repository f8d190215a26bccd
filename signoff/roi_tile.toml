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
vars = { PERIOD_PS = "891", BROADCAST_PS = "550", BIN_ID_PS = "100", STALL_PS = "480", LOAD_PS = "535", ROI_DATA_PS = "530", ROI_POP_PS = "420", ROI_FLAGS_PS = "690", FULL_PS = "565", IDLE_PS = "605", CONTROL_PS = "430", SCAN_IN_PS = "495", SCAN_OUT_PS = "515" }

[[mode]]
name = "shift"
sdc  = ["constraints/roi_tile_shift.sdc"]

# the faster grade, 30 cycles a crossing
[[mode]]
name = "func30"
sdc  = ["constraints/roi_tile_func.sdc"]
vars = { PERIOD_PS = "831", BROADCAST_PS = "520", BIN_ID_PS = "100", STALL_PS = "450", LOAD_PS = "505", ROI_DATA_PS = "500", ROI_POP_PS = "390", ROI_FLAGS_PS = "660", FULL_PS = "535", IDLE_PS = "575", CONTROL_PS = "400", SCAN_IN_PS = "465", SCAN_OUT_PS = "485" }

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
# Budgets count in ps from the mean clock arrival at the tile's registers.
# Each is the top's part of its path in the flat timing of both levels,
# the largest over the builds of the closure, with margin, and leaves the
# tile at least 25 ps of its own part in func30. func's budgets are 30 ps
# larger, half of the 60 ps that its period adds (Malabo-ROI specification,
# section 9.2). bin_id is tied beside each tile, and the scan ports are held
# in both modes.

[[timing.port]]
name     = ["bc_*"]
modes    = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name     = ["bin_id"]
modes    = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name     = ["stall"]
modes    = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name     = ["ld_*"]
modes    = ["func"]
input_ns = [0.0, 0.535]

[[timing.port]]
name      = ["roi_data"]
modes     = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name     = ["roi_pop"]
modes    = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name      = ["roi_valid", "roi_next"]
modes     = ["func"]
output_ns = [0.0, 0.690]

[[timing.port]]
name      = ["full"]
modes     = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name      = ["idle"]
modes     = ["func"]
output_ns = [0.0, 0.605]

[[timing.port]]
name     = ["rst_n", "scan_en", "test_mode"]
modes    = ["func"]
input_ns = [0.0, 0.430]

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
input_ns = [0.0, 0.520]

[[timing.port]]
name     = ["bin_id"]
modes    = ["func30"]
input_ns = [0.0, 0.100]

[[timing.port]]
name     = ["stall"]
modes    = ["func30"]
input_ns = [0.0, 0.450]

[[timing.port]]
name     = ["ld_*"]
modes    = ["func30"]
input_ns = [0.0, 0.505]

[[timing.port]]
name      = ["roi_data"]
modes     = ["func30"]
output_ns = [0.0, 0.500]

[[timing.port]]
name     = ["roi_pop"]
modes    = ["func30"]
input_ns = [0.0, 0.390]

[[timing.port]]
name      = ["roi_valid", "roi_next"]
modes     = ["func30"]
output_ns = [0.0, 0.660]

[[timing.port]]
name      = ["full"]
modes     = ["func30"]
output_ns = [0.0, 0.535]

[[timing.port]]
name      = ["idle"]
modes     = ["func30"]
output_ns = [0.0, 0.575]

[[timing.port]]
name     = ["rst_n", "scan_en", "test_mode"]
modes    = ["func30"]
input_ns = [0.0, 0.400]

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
# Goals of release 1.5
# ----------------------------------------------------------------------------

# Power on the tile's own workload in func. Paths may be upsized for the
# faster grade, so the goal moves from 1.59 to 1.70 mW, and the sixteen
# tiles stay inside the top's goal.
[[goal]]
figure = "power_mw"
max    = 1.70

# hold at FF with room, as release 1.3 had
[[goal]]
figure = "hold_slack_ns"
min    = 0.005
