// ============================================================================
// roi_tile_compare.sv    Inner hit against the active outer slots
// ============================================================================

module roi_tile_compare
  import roi_pkg::*;
(
    input  logic [3:0]                   bin_id,
    input  logic                         outer_enable,
    input  logic                         pair_lower,
    input  logic                         pair_upper,
    input  logic [TIME_BITS-1:0]         time_tolerance,
    input  logic [ANGLE_TOL_BITS-1:0]    angle_tolerance,

    input  logic                         hit_valid,
    input  logic [PHI_BITS-1:0]          inner_phi,
    input  logic [TIME_BITS-1:0]         inner_time,
    input  logic [3:0]                   inner_bin,

    input  logic [SLOTS-1:0]             slot_valid,
    input  logic [SLOTS*PHI_BITS-1:0]    slot_phi,
    input  logic [SLOTS*TIME_BITS-1:0]   slot_time,

    output logic [SLOTS-1:0]             match,
    output logic [1:0]                   offset
);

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
        logic [PHI_BITS-1:0]     outer_phi;
        logic [TIME_BITS-1:0]    outer_time;
        logic [PHI_BITS-1:0]     phi_difference;
        logic                    phi_close;
        logic [TIME_BITS:0]      time_difference;
        logic                    time_close;

        assign outer_phi  = slot_phi[s*PHI_BITS +: PHI_BITS];
        assign outer_time = slot_time[s*TIME_BITS +: TIME_BITS];

        // A difference d within the tolerance t < 2^12 has either its upper
        // bits clear and d <= t, or its upper bits set and ~d < t.
        assign phi_difference = outer_phi - inner_phi;
        assign phi_close      = (phi_difference[PHI_BITS-1:ANGLE_TOL_BITS] == '0 && phi_difference[ANGLE_TOL_BITS-1:0] <= angle_tolerance)
                              | (phi_difference[PHI_BITS-1:ANGLE_TOL_BITS] == '1 && ~phi_difference[ANGLE_TOL_BITS-1:0] < angle_tolerance);

        assign time_difference = {1'b0, outer_time} - {1'b0, inner_time};
        assign time_close      = (!time_difference[TIME_BITS] && time_difference[TIME_BITS-1:0] <= time_tolerance)
                               | (time_difference[TIME_BITS] && ~time_difference[TIME_BITS-1:0] < time_tolerance);

        assign match[s] = bins_paired & slot_valid[s] & phi_close & time_close;
    end

endmodule
