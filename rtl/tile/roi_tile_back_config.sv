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
    input  logic                                   back_clk,
    input  logic                                   rst_n,
    input  logic                                   test_mode,

    // a configuration write acts at this edge
    input  logic                                   written,
    // no entry of an earlier generation is left in the match queue
    input  logic                                   mark_reached,
    // the back part moves at this edge
    input  logic                                   back_enable,
    // stage 3 holds a match
    input  logic                                   operand_valid,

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
    // a match of an earlier generation in stage 4 or 5
    logic earlier_4;
    logic earlier_5;

    // While the coefficients are stale, stage 3 can hold only matches of an
    // earlier generation: the first match of the new one enters stage 3 at
    // the edge where the copy is taken, which is also the edge that moves the
    // last earlier match on into stage 4.
    assign coefficient_take = coefficient_stale & mark_reached & back_enable;

    // The half-widths wait until no earlier match is left before stage 6. A
    // match in stage 6 moves into stage 7 at the same edge, with the values
    // held until then.
    assign halfwidth_take = halfwidth_stale & ~coefficient_stale & ~earlier_4 & ~earlier_5 & back_enable;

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

    always_ff @(posedge back_clk) begin
        if (!rst_n) begin
            earlier_4 <= 1'b0;
            earlier_5 <= 1'b0;
        end else begin
            earlier_4 <= operand_valid & coefficient_stale;
            earlier_5 <= earlier_4;
        end
    end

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
