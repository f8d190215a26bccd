// ============================================================================
// input_registers.sv    First registers of reset, strobe and orbit reset
// ============================================================================

module input_registers (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       xing_strobe,
    input  logic       orbit_rst,

    output logic       reset_n,
    output logic [3:0] tile_reset_n,
    output logic       strobe,
    output logic       orbit
);

    // Each tile column gets a reset register of its own, so the reset tree
    // into the tiles starts in the spine and not at the south pin.
    always_ff @(posedge clk) begin
        reset_n      <= rst_n;
        tile_reset_n <= {4{rst_n}};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            strobe <= 1'b0;
            orbit  <= 1'b0;
        end else begin
            strobe <= xing_strobe;
            orbit  <= orbit_rst;
        end
    end

endmodule
