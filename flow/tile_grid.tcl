# ============================================================================
# tile_grid.tcl    Tile power grid, rails to M6 straps
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------

define_pdn_grid -name tile -voltage_domains CORE -pins $grid(pin_layer)

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 \
    -width $grid(m5_width) -pitch $grid(m5_pitch) -offset $grid(m5_offset)
add_pdn_stripe -grid tile -layer M6 \
    -width $grid(m6_width) -pitch $grid(m6_pitch) -offset $grid(m6_offset)

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
