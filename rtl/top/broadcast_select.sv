// ============================================================================
// broadcast_select.sv    Inner hit lane select ahead of the broadcast
// ============================================================================

module broadcast_select
  import roi_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,

    // word stage and inner memory row
    input  logic                         word_valid,
    input  logic [1:0]                   word_kind,
    input  logic [23:0]                  word_payload,
    input  logic [2:0]                   word_lane,
    input  logic [INDEX_BITS-1:0]        word_index,
    input  logic [INNER_LANES*46-1:0]    row_data,

    output logic                         select_valid,
    output logic [1:0]                   select_kind,
    output logic [HIT_BITS-1:0]          select_data,
    output logic [3:0]                   select_bin,
    output logic [INDEX_BITS-1:0]        select_index
);

    // The stored valid bit is not needed, because the crossing's hit count
    // already decides which indices exist.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] lane_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        is_hit;

    always_comb begin
        lane_word = '0;
        for (int lane = 0; lane < INNER_LANES; lane++) begin
            if (word_lane == 3'(lane)) begin
                lane_word = row_data[46*lane +: 46];
            end
        end
    end

    assign is_hit = word_kind == BC_HIT;

    // This stage sits beside the inner memory, so that the register at the
    // centre of the array is fed by a plain register across the west half.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= word_valid;
        end
    end

    always_ff @(posedge clk) begin
        select_kind <= word_kind;
        if (is_hit) begin
            select_data  <= lane_word[HIT_BITS-1:0];
            select_bin   <= lane_word[HIT_BITS +: 4];
            select_index <= word_index;
        end else begin
            select_data  <= {12'b0, word_payload};
            select_bin   <= '0;
            select_index <= '0;
        end
    end

endmodule
