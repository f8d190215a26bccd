# ============================================================================
# malabo_roi_power30.toml    Top power at 30 cycles a crossing
# ============================================================================

# The top's sign-off configuration with the power of the spaced30 case at
# 831 ps in func30, for the power and drop of the faster grade. Run with
# --only power,ir. Each tile counts with the power of its own func run.
include = "signoff/malabo_roi.toml"

[power]
mode     = "func30"
workload = "+test=spaced30 +period_ns=0.831"
