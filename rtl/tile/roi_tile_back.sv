// ============================================================================
// roi_tile_back.sv    Multiplies and windows, stages 4 to 7
// ============================================================================

module roi_tile_back
  import roi_pkg::*;
#(
    parameter  int DELTA_BITS    = 13,
    localparam int LAYER_BITS    = 2 * PHI_BITS + 2 * Z_BITS,
    localparam int PAYLOAD_BITS  = LAYERS * LAYER_BITS + BCID_BITS + 2 + 3 + INDEX_BITS + 2 * FLAG_BITS
) (
    input  logic                                   clk,
    input  logic                                   rst_n,

    // stage 3
    input  logic                                   operand_valid,
    input  logic [DELTA_BITS-1:0]                  operand_delta_phi,
    input  logic [DELTA_BITS-1:0]                  operand_delta_z,
    input  logic [PHI_BITS-1:0]                    operand_inner_phi,
    input  logic [Z_BITS-1:0]                      operand_inner_z,
    input  logic [FLAG_BITS-1:0]                   operand_inner_flags,
    input  logic [FLAG_BITS-1:0]                   operand_outer_flags,
    input  logic [2:0]                             operand_slot,
    input  logic [1:0]                             operand_offset,
    input  logic [INDEX_BITS-1:0]                  operand_index,
    input  logic [BCID_BITS-1:0]                   operand_bcid,

    input  logic [LAYERS-1:0][COEF_BITS-1:0]       coefficient_phi,
    input  logic [LAYERS-1:0][COEF_BITS-1:0]       coefficient_z,
    input  logic [LAYERS-1:0][PHI_HW_BITS-1:0]     halfwidth_phi,
    input  logic [LAYERS-1:0][Z_HW_BITS-1:0]       halfwidth_z,

    // stage 7
    output logic                                   window_valid,
    output logic [PAYLOAD_BITS-1:0]                window_payload,
    output logic                                   busy,
    output logic                                   multiply_valid
);

    localparam int ROUNDED_BITS = DELTA_BITS + COEF_BITS - 12;
    localparam int TAG_BITS     = BCID_BITS + 2 + 3 + INDEX_BITS + 2 * FLAG_BITS;

    // valid bits
    logic [7:4] stage_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[6:4], operand_valid};
        end
    end

    assign window_valid = stage_valid[7];
    assign busy         = |stage_valid;
    assign multiply_valid = stage_valid[4];

    // ROI tag fields, stages 4 to 7
    logic [TAG_BITS-1:0] tag [7:4];

    always_ff @(posedge clk) begin
        tag[4] <= {operand_inner_flags, operand_outer_flags, operand_index, operand_slot, operand_offset, operand_bcid};
        tag[5] <= tag[4];
        tag[6] <= tag[5];
        tag[7] <= tag[6];
    end

    // inner hit, stages 4 and 5
    logic [PHI_BITS-1:0]  inner_phi [5:4];
    logic [Z_BITS-1:0]    inner_z [5:4];

    always_ff @(posedge clk) begin
        inner_phi[4] <= operand_inner_phi;
        inner_phi[5] <= inner_phi[4];
        inner_z[4]   <= operand_inner_z;
        inner_z[5]   <= inner_z[4];
    end

    // products and windows per layer
    logic [LAYERS*LAYER_BITS-1:0] windows;

    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
        logic signed [ROUNDED_BITS-1:0] shift_phi;
        logic signed [ROUNDED_BITS-1:0] shift_z;
        logic [PHI_BITS-1:0]            phi_low;
        logic [PHI_BITS-1:0]            phi_high;
        logic [Z_BITS-1:0]              z_low;
        logic [Z_BITS-1:0]              z_high;

        roi_tile_product #(
            .DELTA_BITS (DELTA_BITS)
        ) product_phi (
            .clk         (clk),
            .operand     (operand_delta_phi),
            .coefficient (coefficient_phi[layer]),
            .rounded     (shift_phi)
        );

        roi_tile_product #(
            .DELTA_BITS (DELTA_BITS)
        ) product_z (
            .clk         (clk),
            .operand     (operand_delta_z),
            .coefficient (coefficient_z[layer]),
            .rounded     (shift_z)
        );

        roi_tile_window #(
            .ROUNDED_BITS (ROUNDED_BITS)
        ) window (
            .clk           (clk),
            .inner_phi     (inner_phi[5]),
            .inner_z       (inner_z[5]),
            .shift_phi     (shift_phi),
            .shift_z       (shift_z),
            .halfwidth_phi (halfwidth_phi[layer]),
            .halfwidth_z   (halfwidth_z[layer]),
            .phi_low       (phi_low),
            .phi_high      (phi_high),
            .z_low         (z_low),
            .z_high        (z_high)
        );

        assign windows[layer*LAYER_BITS +: LAYER_BITS] = {z_high, z_low, phi_high, phi_low};
    end

    assign window_payload = {tag[7], windows};

endmodule
