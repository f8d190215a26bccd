// ============================================================================
// freeze_probe.sv    Engine freeze seen at every tile's pins
// ============================================================================

module freeze_probe;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int TILES = 16;
    localparam int PINS  = 345;

    malabo_roi_tb bench ();

    // ------------------------------------------------------------------------
    // Tile pins
    // ------------------------------------------------------------------------

    logic [TILES-1:0]           stall;
    logic [TILES-1:0]           reset_n;
    logic [TILES-1:0][PINS-1:0] held;

`define FREEZE_TILE(index) \
    assign stall[index]   = bench.dut.u_tile_``index.stall; \
    assign reset_n[index] = bench.dut.u_tile_``index.rst_n; \
    assign held[index]    = {bench.dut.u_tile_``index.bc_valid, bench.dut.u_tile_``index.bc_kind, \
                             bench.dut.u_tile_``index.bc_data, bench.dut.u_tile_``index.bc_bin, \
                             bench.dut.u_tile_``index.bc_index, bench.dut.u_tile_``index.ld_valid, \
                             bench.dut.u_tile_``index.ld_bin, bench.dut.u_tile_``index.ld_count, \
                             bench.dut.u_tile_``index.ld_hits};

    `FREEZE_TILE(0)
    `FREEZE_TILE(1)
    `FREEZE_TILE(2)
    `FREEZE_TILE(3)
    `FREEZE_TILE(4)
    `FREEZE_TILE(5)
    `FREEZE_TILE(6)
    `FREEZE_TILE(7)
    `FREEZE_TILE(8)
    `FREEZE_TILE(9)
    `FREEZE_TILE(10)
    `FREEZE_TILE(11)
    `FREEZE_TILE(12)
    `FREEZE_TILE(13)
    `FREEZE_TILE(14)
    `FREEZE_TILE(15)

`undef FREEZE_TILE

    // ------------------------------------------------------------------------
    // Judged at the falling edge, as the testbench judges its ports
    // ------------------------------------------------------------------------

    logic [TILES-1:0]           frozen_before = '0;
    logic [TILES-1:0][PINS-1:0] held_before;
    logic                       stall_before = 1'b0;
    int                         judged = 0;
    int                         stalls = 0;
    int                         frozen_edges = 0;
    int                         apart = 0;
    int                         moved = 0;

    always @(negedge bench.clk) begin
        if (bench.assertions_on) begin
            judged++;
            if ($isunknown(stall) || (stall != '0 && stall != '1)) begin
                apart++;
                if (apart <= 5)
                    $display("FAIL  edge %0d: stall at the tiles %b", bench.edge_number, stall);
            end
            for (int tile = 0; tile < TILES; tile++) begin
                if (frozen_before[tile] && held[tile] !== held_before[tile]) begin
                    moved++;
                    if (moved <= 5)
                        $display("FAIL  edge %0d: broadcast or load pins of tile %0d changed under the stall",
                                 bench.edge_number - 1, tile);
                end
            end
            if (stall[0] === 1'b1 && reset_n[0] === 1'b1) begin
                frozen_edges++;
                if (!stall_before)
                    stalls++;
            end
            stall_before  = stall[0] === 1'b1;
            frozen_before = stall & reset_n;
            held_before   = held;
        end
    end

    final begin
        int failed;
        failed = int'(apart != 0) + int'(moved != 0) + int'(stalls == 0);
        $display("%0d edges judged, %0d stalls, %0d frozen edges", judged, stalls, frozen_edges);
        if (stalls == 0)
            $display("FAIL  the run never stalled the engine");
        $display("%0d passed, %0d failed", 3 - failed, failed);
    end

endmodule
