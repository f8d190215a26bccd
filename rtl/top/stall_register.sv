// ============================================================================
// stall_register.sv    Registered OR of the tiles' full flags
// ============================================================================

module stall_register
  import roi_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,
    input  logic [BINS-1:0] tile_full,
    output logic            stall
);

    // One register feeds the engine's clock gate and every tile, so all of
    // them freeze on the same edge. It must not be copied or retimed.
    (* keep = "true" *) logic stall_flag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stall_flag <= 1'b0;
        end else begin
            stall_flag <= |tile_full;
        end
    end

    assign stall = stall_flag;

endmodule
