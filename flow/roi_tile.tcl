# ============================================================================
# roi_tile.tcl    Tile layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design(top)               roi_tile
set design(flavours)          {R L}
set design(register_flavours) {R}
set design(macros)            {}
set design(block_lefs)        {}
set design(block_libs)        {}
set design(threads)           8
set design(signal_layers)     M2-M6
set design(clock_layers)      M4-M6

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline in um, fixed from the first placement of the 32-entry match queue
# with its slot banks: 3,531 um2 of cells and taps after scan insertion and
# repair, at 58%, in the shape that brings the die to 1.40:1. Empty values
# size the tile from the netlist at the aspect below instead.
set floorplan(width)          98.496
set floorplan(height)         65.340
set floorplan(utilization)    0.58
set floorplan(aspect)         1.45

# Core margins in um. The back part's configuration copies of release 1.6
# add 216 registers, and with 1.08 um on all four sides the fixed outline
# placed at 60.6%. The north margin is one row, and the south one two, so
# that the M5 straps reach below the first rail clear of the pins. The east
# and west margins stay, since the M5 straps are centred on the core's
# width.
set floorplan(x_margin)       1.08
set floorplan(south_margin)   0.54
set floorplan(north_margin)   0.27

# Grid that keeps the outline on the site, M3 and M5 pitches
set floorplan(x_step)         0.432
set floorplan(y_step)         0.540

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# One edge, facing the spine, west to east in the order of the data flow.
# Every tile has its clock pin at the same offset, near the middle of the
# edge between the load bus and the ROI pins, so that the tile's tree starts
# close to its centre and the top's branches to the far tiles are shorter.
set pins(edge)                south
set pins(layer)               M5
set pins(end_space)           1.0
set pins(depth)               0.240
set pins(order) {
    bc_valid bc_kind* bc_bin* bc_index* bc_data*
    stall
    bin_id* ld_valid ld_bin* ld_count* ld_hits*
    rst_n clk
    roi_pop roi_valid roi_next roi_data*
    full idle
    scan_en test_mode scan_in* scan_out*
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set taps(master)              TAPCELL_ASAP7_75t_R
set taps(distance)            25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps end on M6, whose shapes become the block pins that the top's M7
# straps land on.
set grid(pin_layer)           M6
set grid(m5_width)            0.120
set grid(m5_pitch)            2.700
set grid(m6_width)            0.288
set grid(m6_pitch)            5.400

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan(chains)              2
set scan(enable)              scan_en
set scan(strips)              4
set scan(buffer)              BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups of a fixed mix, for a later change in the metal layers alone
# (Malabo-ROI specification, section 6.7). The mix follows the
# cells that the tile's netlist uses most: flip-flops and inverters, then the
# AND-OR gates (OA332, AO32, OA21), with NAND2 and NOR2 as the general gates,
# AOI21 and OAI21, XOR2 for the compare logic and a buffer for a long net.
# Twenty-one groups of fourteen, 294 spares, are 1.7% of the tile's 17,400
# standard cells after placement and 1.4% of its 21,400 once routed (run
# 032's counts), inside the floorplan check's band at both. A group is added
# wherever a logic cell would lie farther than the reach from every group,
# 5 um short of the 30 um that the floorplan check allows, since the timed
# placement moves the cells afterwards.
set spare(prefix)             spare_cell
set spare(mix) {
    INVx2_ASAP7_75t_R   3
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R  2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R  1
    OA21x2_ASAP7_75t_R  1
    AO32x1_ASAP7_75t_R  1
    BUFx4_ASAP7_75t_R   1
    SDFHx1_ASAP7_75t_R  1
}
set spare(tie)                TIELOx1_ASAP7_75t_R
set spare(groups)             21
set spare(reach)              25.0
set spare(rounds)             6
set spare(bin)                2.0
set spare(clock)              clk
set spare(flop_data)          D
set spare(flop_clock)         CLK
set spare(flop_enable)        SE

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place(density)            0.65
set place(repair_timing)      0
set place(setup_margin)       0
set place(seed)               1
set place(keep_resize)        1.0
set place(layer_adjustment)   0.25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers, since an RVT tree reaches about 600 ps of insertion. Clock
# wires are estimated on M5, where the platform's single figure is about
# 2.7 times the M5 resistance.
set cts(buffers)              {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root)                 BUFx12f_ASAP7_75t_L
set cts(wire_layer)           M5
set cts(max_skew)             30

# The ungated part of the tree, which clocks the 51 gates and 43 registers
# (21 of them spare flip-flops spread over the tile), took 0.51 of the
# tile's 0.56 mW of clock power in run 037, much of it in chains of buffers
# that balance the scattered registers against the gated branches. The
# builder's own leaf slew aim (35.7 ps at SS, from the rows' room) gave 83
# such buffers; a set aim of 45 ps gives longer stages, 46 of them, and the
# tile's clock power fell by 0.12 mW. The slew at TT stays well within 60 ps.
set cts(leaf_slew)            45

# The faster tree clocks the registers about 15 ps earlier. The top's tree
# and its ECO rules are balanced against the tile's insertion (section 2.1
# of the specification), so the tile's mean register arrival at SS is held
# at 208 ps, that of the tree before the change, by a buffer after the root
# (tile_tree_after.tcl). The top's layout reads the same figure for the
# tiles' input budgets (flow/layout.mk).
set cts(clock)                clk
set cts(after_tree)           tile_tree_after.tcl
set cts(insertion)            208
set cts(insertion_tolerance)  3
set cts(insertion_cells)      {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(gap_buffer)           BUFx4_ASAP7_75t_L

# The clock gates sit near the root, about 150 ps before their registers,
# and the ports that feed their enables were given the registers' budgets.
# Their LVT twins set up about 18 ps sooner. LVT flops are open to the
# repair from here on, and every later session reads their views.
set cts(register_flavours)    {R L}
set cts(gate_flavour)         L


# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Hold at the fast corner came out 7 ps under the global route's estimate
# once the tile was routed and extracted, so hold is repaired with room.
set repair(setup_margin)      5
set repair(hold_margin)       12
set repair(hold_buffer)       BUFx2_ASAP7_75t_R
# an input port's buffer where a repair hung logic on the port (port_buffers.tcl)
set repair(port_buffer)       BUFx3_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route(layer_adjustment)   0.25
set route(repair_design)      1
# Fill and decaps in both flavours, since the filler must match the
# implant of the cells beside it
set route(fillers)            {}
foreach flavour $design(flavours) {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend route(fillers) ${filler}_ASAP7_75t_$flavour
    }
}
set route(time_limit)         2400
