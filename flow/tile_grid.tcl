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

# Each strap pattern is centred on the core, so that neither supply is left
# with a long stretch of bare rails at an edge. Started at the core's corner,
# the M5 pattern left 4.8 um of rails bare at the east edge, and the cells
# there had the tile's worst drop.
set core [[ord::get_db_block] getCoreArea]
set core_width  [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]

define_pdn_grid -name tile -voltage_domains CORE -pins $grid(pin_layer)

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $grid(m5_width) -pitch $grid(m5_pitch) \
    -offset [centred_offset $core_width $grid(m5_pitch)] -snap_to_grid
add_pdn_stripe -grid tile -layer M6 -width $grid(m6_width) -pitch $grid(m6_pitch) \
    -offset [centred_offset $core_height $grid(m6_pitch)] -snap_to_grid

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
