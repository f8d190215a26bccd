// ============================================================================
// broadcast_register.sv    The single broadcast register into all tiles
// ============================================================================

module broadcast_register
  import roi_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         enable,
    input  logic                         test_mode,

    // selected word
    input  logic                         select_valid,
    input  logic [1:0]                   select_kind,
    input  logic [HIT_BITS-1:0]          select_data,
    input  logic [3:0]                   select_bin,
    input  logic [INDEX_BITS-1:0]        select_index,

    output logic                         bc_valid,
    output logic [1:0]                   bc_kind,
    output logic [HIT_BITS-1:0]          bc_data,
    output logic [3:0]                   bc_bin,
    output logic [INDEX_BITS-1:0]        bc_index
);

    // The register's own clock gate sits beside it at the centre of the
    // array, so that the engine's gated clock is not carried there.
    logic gated_clk;

    clock_gate gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // One register drives every tile. It must not be copied, retimed or
    // pipelined, or the tiles would no longer see the word on one edge.
    (* keep = "true" *) logic                    valid_register;
    (* keep = "true" *) logic [1:0]              kind_register;
    (* keep = "true" *) logic [HIT_BITS-1:0]     data_register;
    (* keep = "true" *) logic [3:0]              bin_register;
    (* keep = "true" *) logic [INDEX_BITS-1:0]   index_register;

    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            valid_register <= 1'b0;
        end else begin
            valid_register <= select_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        kind_register  <= select_kind;
        data_register  <= select_data;
        bin_register   <= select_bin;
        index_register <= select_index;
    end

    assign bc_valid = valid_register;
    assign bc_kind  = kind_register;
    assign bc_data  = data_register;
    assign bc_bin   = bin_register;
    assign bc_index = index_register;

endmodule
