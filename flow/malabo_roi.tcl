# ============================================================================
# malabo_roi.tcl    Top layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design(top)               malabo_roi
set design(flavours)          {R L}
set design(register_flavours) {R}
set design(macros)            {fakeregfile_128x64 fakeregfile_32x46}
set design(block_lefs)        [list $::env(LAYOUT_BLOCK_LEF)]
set design(block_libs)        [list $::env(LAYOUT_BLOCK_LIB)]
set design(threads)           8
set design(signal_layers)     M2-M7
set design(clock_layers)      M4-M7

# SLVT cells are left to the repair on the extracted wires, which takes them
# where a path needs them: the hit ports' tag logic missed func30 by up to
# 39 ps in L cells (run 036). Read earlier, their views moved the placement
# and made the clock tree 30 ps later.
set design(late_flavours)     {SL}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The tile array sets the die: four columns and four rows of the tile's own
# outline, the spine band between rows 2 and 3, and the west block. The
# west block and the spine hold the top's cells and the register files at
# 52%, measured at placement. Around the tile of the 32-entry queue the
# spine takes 96 rows, which brings the region to 52% and leaves the east
# end a third of the overflow that a wider west block left (run 026).
set floorplan(utilization)    0.52
set floorplan(margin)         1.08
set floorplan(west_width)     15.12
set floorplan(tile_channel)   5.0
set floorplan(spine_rows)     96
set floorplan(spine_channel)  8.1
set floorplan(east_channel)   5.0
set floorplan(macro_halo)     1.08
set floorplan(x_step)         0.432
set floorplan(y_step)         0.540

# Over the last 24 um of the core the spine's rows reach into both of its
# channels, up to the tiles' halo, which gives the output queue room beside
# the ROI pins. On the die of the 16-entry queue 24 um left the latest
# register 16 ps over the insertion limit and 36 um met it (run 020); on the
# die of the 32-entry queue 24 um reaches it at 556.4 ps (run 027).
set floorplan(east_end)       24.0

# Tile u_tile_i owns bin i and sits in column i%4 and row i/4 + 1 from the
# south, as the merge's column stages group them.
set floorplan(tile_master)    roi_tile
set floorplan(tile_index)     {u_tile_?([0-9]+)}

# Spine groups: the broadcast, stall and grant registers, which meet every
# tile, at the centre of the array, the load-bus copy of each column under
# the ld_* pins of the tiles that it feeds, and the ROI output register at
# the east end. The merge's column stages, the queue's spare entries and the
# select of the output register are left to the placer. With the select held
# in the output region, each of the 768 spare-entry outputs crossed the
# region's west edge, which was the tightest spot of every route.
set floorplan(centre_cells)   {^(broadcast|stall_source|arbiter)\.}
set floorplan(column_cells)   {^load_rows\.}
set floorplan(column_levels)  3
set floorplan(column_pins)    {^ld_}
set floorplan(output_cells)   {^(roi_output\.(roi_data|roi_valid|head_valid)|errors\.stat_err)}
set floorplan(output_density) 0.60
set floorplan(region_density) 0.30

# Register files: outer stack north of the spine, inner stack south of it,
# both against the west edge, pins turned to face east.
set floorplan(outer_master)   fakeregfile_128x64
set floorplan(inner_master)   fakeregfile_32x46
set floorplan(macro_orient)   MY
set floorplan(macro_gap)      1.08
set floorplan(macro_step)     0.432

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pins(west_layer)          M6
set pins(south_layer)         M5
set pins(east_layer)          M4
set pins(depth)               0.240
# Each stream's header bits (255:240) lie beside its valid and ready pins,
# since the ready and capture logic reads them with the valid. Spread over
# the stream's range with the hits, the tag bits were 170 um from the valid
# pin, and their paths missed func30 by 11 to 44 ps (run 036).
set header_bits {}
for {set bit 255} {$bit >= 240} {incr bit -1} {
    lappend header_bits $bit
}
set pins(outer_hits)          [concat ohit_valid ohit_ready [lmap bit $header_bits {string cat ohit_data\[ $bit \]}] ohit_data*]
set pins(inner_hits)          [concat ihit_valid ihit_ready [lmap bit $header_bits {string cat ihit_data\[ $bit \]}] ihit_data*]
set pins(south)               {
    clk
    rst_n xing_strobe orbit_rst
    scan_en test_mode scan_in* scan_out*
}
set pins(east)                {roi_valid roi_ready roi_data* stat_err*}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set taps(master)              TAPCELL_ASAP7_75t_R
set taps(distance)            25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps under the top's logic, M7 straps over the whole die
# down to the tiles' M6 pins, and the M8/M9 mesh under the bumps. M8 and M9
# carry only power, so they take the kit's widest strap at its wide-metal
# spacing of 1 um, and two or three straps of each net lie under every bump.
set grid(m5_width)            0.120
set grid(m5_pitch)            5.400
set grid(m6_width)            0.288
set grid(m6_pitch)            5.400
set grid(m7_width)            0.544
set grid(m7_pitch)            10.800
set grid(m8_width)            2.000
set grid(m8_pitch)            6.080
set grid(m9_width)            2.000
set grid(m9_pitch)            6.080

# Register files' own straps, and the margin that the core's straps keep
# from their north and south edges (left, bottom, right, top)
set grid(macro_m5_width)      0.216
set grid(macro_m5_pitch)      1.620
set grid(macro_m7_width)      0.288
set grid(macro_m7_pitch)      1.620
set grid(macro_halo)          {0 1.0 0 1.0}

# Cut pitches that keep the stacked vias within the kit's spacing rules
set grid(m6_m7_cut_pitch)     {0.34 0.08}
set grid(m8_m9_cut_pitch)     0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan(chains)              32
set scan(tiles)               16
set scan(tile_instance)       u_tile_%d
set scan(enable)              scan_en
set scan(strips)              2
set scan(balance)             1.5
set scan(buffer)              BUFx2_ASAP7_75t_R
set scan(tail_height)         5.4

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups of a fixed mix, for a later change in the metal layers alone
# (Malabo-ROI specification, section 6.7). The mix follows the
# cells that the top's netlist uses most: flip-flops and inverters, then the
# AND-OR gates (AO221, AO32) and OR2, with NAND2 and NOR2 as the general
# gates, AOI21 and OAI21, XOR2 and a buffer for a long net across the die.
# Thirty-two groups of twelve, with the nine or so that the reach adds, come
# to about 1.5% of the top's 33,700 placed standard cells (run 037's count);
# 38 had given 48 groups there, 1.87% of the placed cells, against the
# floorplan check's 1.5 +/- 0.3%. A
# group is added wherever a logic cell or register file pin would lie
# farther than the reach from every group, 5 um short of the 30 um that the
# floorplan check allows, since the timed placement moves the cells
# afterwards.
set spare(prefix)             spare_cell
set spare(mix) {
    INVx2_ASAP7_75t_R   2
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R  1
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R  1
    AO221x1_ASAP7_75t_R 1
    OR2x2_ASAP7_75t_R   1
    BUFx4_ASAP7_75t_R   1
    SDFHx1_ASAP7_75t_R  1
}
set spare(tie)                TIELOx1_ASAP7_75t_R
set spare(groups)             32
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

# The timed placement leaves the netlist alone, and repair follows it. The
# buffers that its passes kept split each load-bus net by column, and their
# short branches drew every copy against the west edge of its region, beside
# a wall of those buffers that the router could not pass.
set place(density)            0.60
set place(repair_timing)      1
set place(setup_margin)       0
set place(seed)               1
set place(keep_resize)        0.0
set place(layer_adjustment)   0.25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# As in the tile: LVT buffers, clock wires estimated on M5, LVT clock gates.
# The register files' clock gates come off the clock before the tree and
# hang on the register tree after it, since the tree builder would put the
# macros behind them on a macro tree of their own, clocked well before the
# flops. Each such gate drives its macro's 25 fF clock pin at the strength
# below, and the gates further than the reach (um) from their tree buffer
# share a buffer of their own.
set cts(buffers)              {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root)                 BUFx12f_ASAP7_75t_L
set cts(wire_layer)           M5
set cts(max_skew)             30

# Leaf clusters of up to 40 registers within 60 um take a level out of the
# tree: the latest register of both levels came 17.4 ps earlier, at 577.4 ps
# against the insertion limit of 595 ps, flat at SS after routing.
set cts(cluster_size)         40
set cts(cluster_diameter)     60

set cts(gap_buffer)           BUFx4_ASAP7_75t_L
set cts(register_flavours)    {R L}
set cts(gate_flavour)         L
set cts(before_tree)          top_tree_before.tcl
set cts(after_tree)           top_tree_after.tcl
set cts(memory_clock_pins)    {rclk wclk}
set cts(gate_clock_pin)       CLK
set cts(gate_output_pin)      GCLK

# Clock gates hung on the built tree (top_tree_after.tcl): each goes on the
# latest net that clocks its sinks no later than the mean register arrival
# at SS less its advance (ps), given the gate's own delay to its sinks at
# SS. The write side of the register files and the intake data registers
# are clocked early, so that their inputs need fewer hold buffers. The
# intake's advance is 26 ps at SS (run 036). Advances of 40 ps and more
# broke the skew of 100 ps across both levels or the port skew of
# 44.55 ps (run 029). Late arrivals are compared with the mean through the
# late derate.
set cts(clock)                clk
set cts(late_derate)          1.05
set cts(branch_delay)         25
set cts(target_tolerance)     5
set cts(branch_fanout)        8
set cts(branch_cells)         {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set cts(memory_gate)          ICGx8DC_ASAP7_75t_L
set cts(memory_gate_delay)    45
set cts(memory_reach)         15
set cts(memory_advance)       {*.read_gate.* 0 *.write_gate.* 60}
set cts(early_registers)      {^(inner|outer)_intake\.held_data\\?\[}
set cts(early_gate)           ICGx3_ASAP7_75t_L
set cts(early_span)           20

# A BUFx4 gave 79 ps of clock slew at TT to a group of six registers spread
# over 106 um, over the limit of 60 ps (run 036).
set cts(early_buffer)         BUFx12f_ASAP7_75t_L
set cts(early_advance)        26
set cts(tap_levels)           12

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

set repair(setup_margin)      5
set repair(hold_margin)       6
set repair(hold_buffer)       BUFx2_ASAP7_75t_R
# an input port's buffer where a repair hung logic on the port (port_buffers.tcl)
set repair(port_buffer)       BUFx3_ASAP7_75t_L

# The top chains are stitched again once the tree is built, leaf by leaf.
set repair(scan_order)        tree

# Hold repair brings ends up to the margin and pads none that already meet
# it. The padding, for coupling that sign-off does not time, put about 2,500
# buffers into the global route stage and 1,430 into the ECO of run 017.
set repair(hold_padding)      0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route(layer_adjustment)   0.25
# The design repair on the global route's wires rebuffered 32,675 nets of
# the top, and the route that followed lost 250 ps; the placement's repair
# and the timing repair alone serve.
set route(repair_design)      0
set route(fillers)            {}
foreach flavour [concat $design(flavours) $design(late_flavours)] {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend route(fillers) ${filler}_ASAP7_75t_$flavour
    }
}
set route(time_limit)         2400

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Setup and hold repair on the extracted wires. Hold at FF read 6 ps worse
# in sign-off than on the flow's own extraction of the same route, so the
# margin is that gap plus the 5 ps that release 1.5 keeps at FF.
set eco(enabled)              1
set eco(setup_margin)         10
set eco(hold_margin)          11
set eco(slew_buffer)          BUFx6f_ASAP7_75t_R
set eco(clock_slew)           75
set eco(clock_near)           20
set eco(clock_delay_cell)     BUFx2_ASAP7_75t_L
set eco(port_early)           5

# A leaf of the clock tree whose registers come later than this (ps) after
# the mean at SS on the extracted wires loses a buffer of one load above it,
# or else skips its parent buffer, as long as no register below comes
# earlier than this before the mean, and the changed nets are routed again
# before the repair (late_leaves.tcl). At 20 ps the bound kept the buffers
# of one load above the inner packer, whose registers stayed up to 95 ps
# after the earliest, against the skew goal of 90 ps, and at 40 ps the flat
# skew was 81.5 ps (run 037). A leaf counts as late by its latest register,
# and moves only if its earliest stays within the bound. A moved leaf
# loads its new parent's net and slows the other leaves below it, so the
# step runs again on the new wires, up to three times: on a development
# build of run 037 one round left a flat skew of 91.5 ps, at an inner
# packer register, and three rounds 83.2 ps.
set eco(late_bound)           40
set eco(late_rounds)          3
