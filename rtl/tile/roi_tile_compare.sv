// ============================================================================
// roi_tile_compare.sv    Inner hit against the active outer slots
// ============================================================================

module roi_tile_compare
  import roi_pkg::*;
#(
    parameter int DELTA_BITS = 13
) (
    input  logic [3:0]                   bin_id,
    input  logic                         outer_enable,
    input  logic                         pair_lower,
    input  logic                         pair_upper,
    input  logic [TIME_BITS-1:0]         time_tolerance,
    input  logic [ANGLE_TOL_BITS-1:0]    angle_tolerance,

    input  logic                         hit_valid,
    input  logic [PHI_BITS-1:0]          inner_phi,
    input  logic [Z_BITS-1:0]            inner_z,
    input  logic [TIME_BITS-1:0]         inner_time,
    input  logic [3:0]                   inner_bin,

    input  logic [SLOTS-1:0]             slot_valid,
    input  logic [SLOTS*HIT_BITS-1:0]    slot_hits,

    output logic [SLOTS-1:0]             match,
    output logic [1:0]                   offset,
    output logic [SLOTS*DELTA_BITS-1:0]  delta_phi,
    output logic [SLOTS*DELTA_BITS-1:0]  delta_z,
    output logic [SLOTS*FLAG_BITS-1:0]   outer_flags
);

    localparam int Z_LSB    = PHI_BITS;
    localparam int TIME_LSB = PHI_BITS + Z_BITS;
    localparam int FLAG_LSB = PHI_BITS + Z_BITS + TIME_BITS;

    // bin relation
    logic same_bin;
    logic upper_bin;
    logic lower_bin;
    logic bins_paired;

    assign same_bin  = inner_bin == bin_id;
    assign upper_bin = {1'b0, inner_bin} == {1'b0, bin_id} + 5'd1;
    assign lower_bin = {1'b0, inner_bin} + 5'd1 == {1'b0, bin_id};

    assign bins_paired = hit_valid & outer_enable & (same_bin | (lower_bin & pair_lower) | (upper_bin & pair_upper));

    assign offset = {lower_bin, lower_bin | upper_bin};

    // per-slot tests
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic [HIT_BITS-1:0]     outer;
        logic [PHI_BITS-1:0]     phi_difference;
        logic                    phi_close;
        logic [TIME_BITS:0]      time_difference;
        logic                    time_close;

        assign outer = slot_hits[s*HIT_BITS +: HIT_BITS];

        // A difference d within the tolerance t < 2^12 has either its upper
        // bits clear and d <= t, or its upper bits set and ~d < t.
        assign phi_difference = outer[PHI_BITS-1:0] - inner_phi;
        assign phi_close      = (phi_difference[PHI_BITS-1:ANGLE_TOL_BITS] == '0 && phi_difference[ANGLE_TOL_BITS-1:0] <= angle_tolerance)
                              | (phi_difference[PHI_BITS-1:ANGLE_TOL_BITS] == '1 && ~phi_difference[ANGLE_TOL_BITS-1:0] < angle_tolerance);

        assign time_difference = {1'b0, outer[TIME_LSB +: TIME_BITS]} - {1'b0, inner_time};
        assign time_close      = (!time_difference[TIME_BITS] && time_difference[TIME_BITS-1:0] <= time_tolerance)
                               | (time_difference[TIME_BITS] && ~time_difference[TIME_BITS-1:0] < time_tolerance);

        assign match[s] = bins_paired & slot_valid[s] & phi_close & time_close;

        // window operands
        assign delta_phi[s*DELTA_BITS +: DELTA_BITS]  = phi_difference[DELTA_BITS-1:0];
        assign delta_z[s*DELTA_BITS +: DELTA_BITS]    = {outer[Z_LSB+Z_BITS-1], outer[Z_LSB +: Z_BITS]} - {inner_z[Z_BITS-1], inner_z};
        assign outer_flags[s*FLAG_BITS +: FLAG_BITS]  = outer[FLAG_LSB +: FLAG_BITS];
    end

endmodule
