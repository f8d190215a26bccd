# ============================================================================
# top_grid.tcl    Top power grid, rails to the M8/M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails follow the rows of the west block and the spine. M5 and M6 straps
# stop at the tiles, whose own grid holds those layers, and cross the
# register files, which block only up to M4.
# The straps are centred on the core as in the tile.
set core [[ord::get_db_block] getCoreArea]
set core_width  [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set key [string tolower $layer]
    set length [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL" ? $core_width : $core_height}]
    add_pdn_stripe -grid top -layer $layer -width $grid(${key}_width) \
        -pitch $grid(${key}_pitch) -offset [centred_offset $length $grid(${key}_pitch)] -snap_to_grid
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $grid(m8_m9_cut_pitch)

# ----------------------------------------------------------------------------
# Tiles and register files
# ----------------------------------------------------------------------------

# Each tile's M6 straps are its supply pins, and the M7 straps land on them.
define_pdn_grid -name tiles -macro -cells $floorplan(tile_master) -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)

# The register files' supply pins are M4 bars across the macro. Straps of
# their own, denser than the core's, carry them up to M6.
define_pdn_grid -name register_files -macro -voltage_domains CORE \
    -cells [list $floorplan(outer_master) $floorplan(inner_master)]
add_pdn_stripe -grid register_files -layer M5 -width $grid(m5_width) \
    -pitch $grid(macro_m5_pitch) -offset [expr {$grid(macro_m5_pitch) / 4.0}] -snap_to_grid
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
