// ============================================================================
// load_bus.sv    Load-bus row register under each tile column
// ============================================================================

module load_bus
  import roi_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             enable,
    input  logic                             test_mode,

    input  logic                             row_valid,
    input  logic [3:0]                       row_bin,
    input  logic [SLOT_COUNT_BITS-1:0]       row_count,
    input  logic [SLOTS*HIT_BITS-1:0]        row_hits,

    output logic [3:0]                       ld_valid,
    output logic [3:0][3:0]                  ld_bin,
    output logic [3:0][SLOT_COUNT_BITS-1:0]  ld_count,
    output logic [3:0][SLOTS*HIT_BITS-1:0]   ld_hits
);

    // One copy per column keeps the wires into the tiles short. Each copy has
    // a clock gate of its own beside it, so that the engine's gated clock is
    // not carried across the spine as one tree.
    for (genvar column = 0; column < 4; column++) begin : g_column
        logic column_clk;

        clock_gate gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (test_mode),
            .gated_clk   (column_clk)
        );

        always_ff @(posedge column_clk) begin
            if (!rst_n) begin
                ld_valid[column] <= 1'b0;
            end else begin
                ld_valid[column] <= row_valid;
            end
        end

        always_ff @(posedge column_clk) begin
            if (row_valid) begin
                ld_bin[column]   <= row_bin;
                ld_count[column] <= row_count;
                ld_hits[column]  <= row_hits;
            end
        end
    end

endmodule
