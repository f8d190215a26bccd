// ============================================================================
// roi_tile_config.sv    Configuration registers kept by one tile
// ============================================================================

module roi_tile_config
  import roi_pkg::*;
(
    input  logic                                   clk,
    input  logic                                   rst_n,
    input  logic                                   stall,
    input  logic                                   test_mode,
    input  logic [3:0]                             bin_id,

    input  logic                                   write,
    input  logic [7:0]                             address,
    input  logic [COEF_BITS-1:0]                   data,

    output logic [LAYERS-1:0][COEF_BITS-1:0]       coefficient_phi,
    output logic [LAYERS-1:0][COEF_BITS-1:0]       coefficient_z,
    output logic [LAYERS-1:0][PHI_HW_BITS-1:0]     halfwidth_phi,
    output logic [LAYERS-1:0][Z_HW_BITS-1:0]       halfwidth_z,
    output logic [TIME_BITS-1:0]                   time_tolerance,
    output logic [ANGLE_TOL_BITS-1:0]              angle_tolerance,
    output logic                                   outer_enable,
    output logic                                   pair_lower,
    output logic                                   pair_upper
);

    // clock
    logic config_clk;

    clock_gate gate (
        .clk         (clk),
        .enable      ((write & ~stall) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (config_clk)
    );

    // registers
    always_ff @(posedge config_clk) begin
        if (!rst_n) begin
            coefficient_phi <= '0;
            coefficient_z   <= '0;
            halfwidth_phi   <= '0;
            halfwidth_z     <= '0;
            time_tolerance  <= '0;
            angle_tolerance <= '0;
            outer_enable    <= 1'b1;
            pair_lower      <= 1'b1;
            pair_upper      <= 1'b1;
        end else begin
            for (int layer = 0; layer < LAYERS; layer++) begin
                if (address == ADDR_COEF + 8'(2 * layer)) begin
                    coefficient_phi[layer] <= data;
                end
                if (address == ADDR_COEF + 8'(2 * layer + 1)) begin
                    coefficient_z[layer] <= data;
                end
                if (address == ADDR_HALFWIDTH + 8'(2 * layer)) begin
                    halfwidth_phi[layer] <= data[PHI_HW_BITS-1:0];
                end
                if (address == ADDR_HALFWIDTH + 8'(2 * layer + 1)) begin
                    halfwidth_z[layer] <= data[Z_HW_BITS-1:0];
                end
            end
            if (address == ADDR_TIME_TOL) begin
                time_tolerance <= data[TIME_BITS-1:0];
            end
            if (address == ADDR_ANGLE_TOL) begin
                angle_tolerance <= data[ANGLE_TOL_BITS-1:0];
            end
            // bit 1, the inner-bin enable, is applied where hits are broadcast
            if (address == ADDR_MASK + {4'h0, bin_id}) begin
                outer_enable <= data[0];
                pair_lower   <= data[2];
                pair_upper   <= data[3];
            end
        end
    end

    // frozen while stalled
    property held_in_stall;
        @(posedge clk) (stall && rst_n) |=> $stable({coefficient_phi, coefficient_z, halfwidth_phi, halfwidth_z, time_tolerance, angle_tolerance, outer_enable, pair_lower, pair_upper});
    endproperty

    assert property (held_in_stall);

endmodule
