// ============================================================================
// roi_tile_window.sv    Window centres and edges of one layer
// ============================================================================

module roi_tile_window
  import roi_pkg::*;
#(
    parameter int ROUNDED_BITS = 15
) (
    input  logic                              clk,
    input  logic [PHI_BITS-1:0]               inner_phi,
    input  logic signed [Z_BITS-1:0]          inner_z,
    input  logic signed [ROUNDED_BITS-1:0]    shift_phi,
    input  logic signed [ROUNDED_BITS-1:0]    shift_z,
    input  logic [PHI_HW_BITS-1:0]            halfwidth_phi,
    input  logic [Z_HW_BITS-1:0]              halfwidth_z,

    output logic [PHI_BITS-1:0]               phi_low,
    output logic [PHI_BITS-1:0]               phi_high,
    output logic signed [Z_BITS-1:0]          z_low,
    output logic signed [Z_BITS-1:0]          z_high
);

    localparam int SUM_BITS  = ROUNDED_BITS + 1;
    localparam int EDGE_BITS = Z_BITS + 1;

    // saturation to the z range
    function automatic logic signed [Z_BITS-1:0] saturate_sum(input logic signed [SUM_BITS-1:0] value);
        logic [SUM_BITS-Z_BITS:0] upper;
        upper = value[SUM_BITS-1:Z_BITS-1];
        if (upper != '0 && upper != '1) begin
            return {value[SUM_BITS-1], {(Z_BITS-1){~value[SUM_BITS-1]}}};
        end
        return value[Z_BITS-1:0];
    endfunction

    function automatic logic signed [Z_BITS-1:0] saturate_edge(input logic signed [EDGE_BITS-1:0] value);
        if (value[EDGE_BITS-1] != value[EDGE_BITS-2]) begin
            return {value[EDGE_BITS-1], {(Z_BITS-1){~value[EDGE_BITS-1]}}};
        end
        return value[Z_BITS-1:0];
    endfunction

    // stage 6: centres
    logic [PHI_BITS-1:0]          phi_centre_next;
    logic signed [SUM_BITS-1:0]   z_centre_sum;
    logic [PHI_BITS-1:0]          phi_centre;
    logic signed [Z_BITS-1:0]     z_centre;

    assign phi_centre_next = inner_phi + PHI_BITS'(shift_phi);
    assign z_centre_sum    = SUM_BITS'(inner_z) + SUM_BITS'(shift_z);

    always_ff @(posedge clk) begin
        phi_centre <= phi_centre_next;
        z_centre   <= saturate_sum(z_centre_sum);
    end

    // stage 7: edges
    logic signed [EDGE_BITS-1:0]  z_low_sum;
    logic signed [EDGE_BITS-1:0]  z_high_sum;

    assign z_low_sum  = EDGE_BITS'(z_centre) - $signed({2'b00, halfwidth_z});
    assign z_high_sum = EDGE_BITS'(z_centre) + $signed({2'b00, halfwidth_z});

    always_ff @(posedge clk) begin
        phi_low  <= phi_centre - {{(PHI_BITS-PHI_HW_BITS){1'b0}}, halfwidth_phi};
        phi_high <= phi_centre + {{(PHI_BITS-PHI_HW_BITS){1'b0}}, halfwidth_phi};
        z_low    <= saturate_edge(z_low_sum);
        z_high   <= saturate_edge(z_high_sum);
    end

endmodule
