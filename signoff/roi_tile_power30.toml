# ============================================================================
# roi_tile_power30.toml    Tile power at 30 cycles a crossing
# ============================================================================

# The tile's sign-off configuration with the power of the spaced30 case at
# 831 ps in func30, for the power and drop of the faster grade. Run with
# --only power,ir.
include = "signoff/roi_tile.toml"

[power]
mode     = "func30"
workload = "+test=spaced30 +period_ns=0.831"
