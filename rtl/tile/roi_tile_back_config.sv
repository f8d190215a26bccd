// ============================================================================
// roi_tile_back_config.sv    Configuration copies read by the back part
// ============================================================================

// The broadcast writes configuration into the front registers right after the
// last inner hit of its crossing, while the back part may still hold matches
// of that and earlier crossings. The back part therefore reads copies: the
// coefficients at the multiply (stage 3 into 4) and the half-widths at the
// window edges (stage 6 into 7). Each copy takes the written values at the
// back part's edge where no match of an earlier generation is left before
// its stage, so every match is computed with the values of its crossing
// (Malabo-ROI specification, section 3.1).

module roi_tile_back_config
  import roi_pkg::*;
(
    input  logic                                   clk,
    input  logic                                   rst_n,
    input  logic                                   test_mode,

    // a configuration write acts at this edge
    input  logic                                   written,
    // no entry of an earlier generation is left in the match queue
    input  logic                                   mark_reached,
    // the back part moves at this edge, or holds nothing when it may
    input  logic                                   advance,
    // the back part moves at this edge
    input  logic                                   back_enable,
    // matches in the queue, in stage 3 and in stage 4
    input  logic                                   pending,
    input  logic                                   operand_valid,
    input  logic                                   multiply_valid,

    // front registers
    input  logic [LAYERS-1:0][COEF_BITS-1:0]       written_coefficient_phi,
    input  logic [LAYERS-1:0][COEF_BITS-1:0]       written_coefficient_z,
    input  logic [LAYERS-1:0][PHI_HW_BITS-1:0]     written_halfwidth_phi,
    input  logic [LAYERS-1:0][Z_HW_BITS-1:0]       written_halfwidth_z,

    // copies read by the back part
    output logic [LAYERS-1:0][COEF_BITS-1:0]       coefficient_phi,
    output logic [LAYERS-1:0][COEF_BITS-1:0]       coefficient_z,
    output logic [LAYERS-1:0][PHI_HW_BITS-1:0]     halfwidth_phi,
    output logic [LAYERS-1:0][Z_HW_BITS-1:0]       halfwidth_z,

    // a copy still waits for written values
    output logic                                   stale
);

    logic coefficient_stale;
    logic halfwidth_stale;
    logic coefficient_take;
    logic halfwidth_take;
    // matches in stages 3 to 5 that are older than the last write
    logic [5:3] behind;
    logic       head_behind;

    // While the coefficients are stale, stage 3 can hold only matches of an
    // earlier generation: the first match of the new one enters stage 3 at
    // the edge where the copy is taken, which is also the edge that moves the
    // last earlier match on into stage 4. An empty back part does not move,
    // and the copies are taken at any edge then.
    assign coefficient_take = coefficient_stale & mark_reached & advance;

    // Every match in flight at a write is older than it, and so is a match
    // that leaves the queue before the mark while the coefficients wait.
    assign head_behind = pending & (written | (coefficient_stale & ~mark_reached));

    // A match in stage 5 or later at a write needs two more moves to pass
    // stage 6, and the half-widths are taken at the second move after the
    // write at the earliest, so only stages 3 and 4 are marked at a write.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            behind <= '0;
        end else if (back_enable) begin
            behind[3] <= head_behind;
            behind[4] <= (behind[3] | written) & operand_valid;
            behind[5] <= behind[4] & multiply_valid;
        end else if (written) begin
            behind[4:3] <= {multiply_valid, operand_valid};
        end
    end

    // The half-widths wait until no older match is left before stage 6. A
    // match in stage 6 moves into stage 7 at the same edge, with the values
    // held until then.
    assign halfwidth_take = halfwidth_stale & ~coefficient_stale & (behind == '0) & advance;

    // A write that acts at the edge of a take sets the flag again, so the copy
    // takes the front registers once more at the next move.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coefficient_stale <= 1'b0;
            halfwidth_stale   <= 1'b0;
        end else begin
            coefficient_stale <= written | (coefficient_stale & ~coefficient_take);
            halfwidth_stale   <= written | (halfwidth_stale & ~halfwidth_take);
        end
    end

    assign stale = coefficient_stale | halfwidth_stale;

    // copies, each behind its own gate that opens in reset
    logic coefficient_clk;
    logic halfwidth_clk;

    clock_gate coefficient_gate (
        .clk         (clk),
        .enable      (coefficient_take | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (coefficient_clk)
    );

    clock_gate halfwidth_gate (
        .clk         (clk),
        .enable      (halfwidth_take | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (halfwidth_clk)
    );

    always_ff @(posedge coefficient_clk) begin
        if (!rst_n) begin
            coefficient_phi <= '0;
            coefficient_z   <= '0;
        end else begin
            coefficient_phi <= written_coefficient_phi;
            coefficient_z   <= written_coefficient_z;
        end
    end

    always_ff @(posedge halfwidth_clk) begin
        if (!rst_n) begin
            halfwidth_phi <= '0;
            halfwidth_z   <= '0;
        end else begin
            halfwidth_phi <= written_halfwidth_phi;
            halfwidth_z   <= written_halfwidth_z;
        end
    end

endmodule
