// ============================================================================
// broadcast_register.sv    The single broadcast register into all tiles
// ============================================================================

module broadcast_register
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

    output logic                         bc_valid,
    output logic [1:0]                   bc_kind,
    output logic [HIT_BITS-1:0]          bc_data,
    output logic [3:0]                   bc_bin,
    output logic [INDEX_BITS-1:0]        bc_index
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
    assign is_hit    = word_kind == BC_HIT;

    // One register drives every tile. It must not be copied, retimed or
    // pipelined, or the tiles would no longer see the word on one edge.
    (* keep = "true" *) logic                    valid_register;
    (* keep = "true" *) logic [1:0]              kind_register;
    (* keep = "true" *) logic [HIT_BITS-1:0]     data_register;
    (* keep = "true" *) logic [3:0]              bin_register;
    (* keep = "true" *) logic [INDEX_BITS-1:0]   index_register;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_register <= 1'b0;
        end else begin
            valid_register <= word_valid;
        end
    end

    always_ff @(posedge clk) begin
        kind_register <= word_kind;
        if (is_hit) begin
            data_register  <= lane_word[HIT_BITS-1:0];
            bin_register   <= lane_word[HIT_BITS +: 4];
            index_register <= word_index;
        end else begin
            data_register  <= {12'b0, word_payload};
            bin_register   <= '0;
            index_register <= '0;
        end
    end

    assign bc_valid = valid_register;
    assign bc_kind  = kind_register;
    assign bc_data  = data_register;
    assign bc_bin   = bin_register;
    assign bc_index = index_register;

endmodule
