// ============================================================================
// load_row_register.sv    Outer row register beside the outer memory
// ============================================================================

module load_row_register
  import roi_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst_n,

    input  logic                             row_valid,
    input  logic [3:0]                       row_bin,
    input  logic [SLOT_COUNT_BITS-1:0]       row_count,
    input  logic [64*OUTER_MACROS-1:0]       row_data,

    output logic                             stage_valid,
    output logic [3:0]                       stage_bin,
    output logic [SLOT_COUNT_BITS-1:0]       stage_count,
    output logic [SLOTS*HIT_BITS-1:0]        stage_hits
);

    localparam int ROW_BITS = SLOTS * HIT_BITS;

    // Slots past the count carry a macro's stale data, and are sent as 0.
    logic [ROW_BITS-1:0] hits;

    always_comb begin
        for (int position = 0; position < SLOTS; position++) begin
            if (row_count > SLOT_COUNT_BITS'(position)) begin
                hits[HIT_BITS*position +: HIT_BITS] = row_data[HIT_BITS*position +: HIT_BITS];
            end else begin
                hits[HIT_BITS*position +: HIT_BITS] = '0;
            end
        end
    end

    // The row is registered beside the macros, so that the copies under the
    // far columns get a whole cycle for the wires along the spine.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= row_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (row_valid) begin
            stage_bin   <= row_bin;
            stage_count <= row_count;
            stage_hits  <= hits;
        end
    end

endmodule
