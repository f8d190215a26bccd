// ============================================================================
// roi_tile_slots.sv    Shadow and active outer slots of one bin
// ============================================================================

module roi_tile_slots
  import roi_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          stall,
    input  logic                          test_mode,
    input  logic [3:0]                    bin_id,

    input  logic                          load_valid,
    input  logic [3:0]                    load_bin,
    input  logic [SLOT_COUNT_BITS-1:0]    load_count,
    input  logic [SLOTS*HIT_BITS-1:0]     load_hits,

    input  logic                          swap,
    input  logic [BCID_BITS-1:0]          swap_bcid,

    output logic [SLOTS-1:0]              active_valid,
    output logic [SLOTS*HIT_BITS-1:0]     active_hits,
    output logic [BCID_BITS-1:0]          active_bcid
);

    logic load;
    logic shadow_clk;
    logic active_clk;

    logic [SLOTS-1:0]           shadow_valid;
    logic [SLOTS*HIT_BITS-1:0]  shadow_hits;

    assign load = load_valid & (load_bin == bin_id);

    // clocks
    clock_gate shadow_gate (
        .clk         (clk),
        .enable      ((load & ~stall) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (shadow_clk)
    );

    clock_gate active_gate (
        .clk         (clk),
        .enable      ((swap & ~stall) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (active_clk)
    );

    // shadow slots from the load bus
    always_ff @(posedge shadow_clk) begin
        if (!rst_n) begin
            shadow_valid <= '0;
        end else begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                shadow_valid[slot] <= load_count > SLOT_COUNT_BITS'(slot);
            end
        end
    end

    always_ff @(posedge shadow_clk) begin
        shadow_hits <= load_hits;
    end

    // active slots at the swap
    always_ff @(posedge active_clk) begin
        if (!rst_n) begin
            active_valid <= '0;
        end else begin
            active_valid <= shadow_valid;
        end
    end

    always_ff @(posedge active_clk) begin
        active_hits <= shadow_hits;
        active_bcid <= swap_bcid;
    end

    // frozen while stalled
    property held_in_stall;
        @(posedge clk) (stall && rst_n) |=> $stable({shadow_valid, shadow_hits, active_valid, active_hits, active_bcid});
    endproperty

    assert property (held_in_stall);

endmodule
