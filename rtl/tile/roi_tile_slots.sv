// ============================================================================
// roi_tile_slots.sv    Shadow, active and banked outer slots of one bin
// ============================================================================

module roi_tile_slots
  import roi_pkg::*;
(
    input  logic                                          clk,
    input  logic                                          rst_n,
    input  logic                                          stall,
    input  logic                                          test_mode,
    input  logic [3:0]                                    bin_id,

    input  logic                                          load_valid,
    input  logic [3:0]                                    load_bin,
    input  logic [SLOT_COUNT_BITS-1:0]                    load_count,
    input  logic [SLOTS*HIT_BITS-1:0]                     load_hits,

    input  logic                                          swap,
    input  logic [BCID_BITS-1:0]                          swap_bcid,

    // compare operands of the active crossing
    output logic [SLOTS-1:0]                              active_valid,
    output logic [SLOTS*PHI_BITS-1:0]                     active_phi,
    output logic [SLOTS*TIME_BITS-1:0]                    active_time,

    // window operands of the crossings still queued
    output logic [BANK_BITS-1:0]                          active_bank,
    output logic [BANK_BITS-1:0]                          next_bank,
    output logic [SLOT_BANKS-1:0][SLOTS*BANK_HIT_BITS-1:0] bank_hits,
    output logic [SLOT_BANKS-1:0][BCID_BITS-1:0]          bank_bcid
);

    localparam int Z_LSB    = PHI_BITS;
    localparam int TIME_LSB = PHI_BITS + Z_BITS;
    localparam int FLAG_LSB = PHI_BITS + Z_BITS + TIME_BITS;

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

    // split of the shadow hits
    logic [SLOTS*PHI_BITS-1:0]       shadow_phi;
    logic [SLOTS*TIME_BITS-1:0]      shadow_time;
    logic [SLOTS*BANK_HIT_BITS-1:0]  shadow_banked;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_split
        logic [HIT_BITS-1:0] hit;

        assign hit = shadow_hits[slot*HIT_BITS +: HIT_BITS];

        assign shadow_phi[slot*PHI_BITS +: PHI_BITS]             = hit[PHI_BITS-1:0];
        assign shadow_time[slot*TIME_BITS +: TIME_BITS]          = hit[TIME_LSB +: TIME_BITS];
        assign shadow_banked[slot*BANK_HIT_BITS +: BANK_HIT_BITS]  = {hit[FLAG_LSB +: FLAG_BITS], hit[Z_LSB +: Z_BITS], hit[PHI_BITS-1:0]};
    end

    // Banks hold phi, z and flags of the last SLOT_BANKS crossings for the
    // window stage, written in turn at each swap. The match queue raises
    // full before a swap could overwrite a bank that an entry still names.
    assign next_bank = (active_bank == BANK_BITS'(SLOT_BANKS - 1)) ? '0 : active_bank + 1'b1;

    // active slots at the swap, phi and time for the compare
    always_ff @(posedge active_clk) begin
        if (!rst_n) begin
            active_valid <= '0;
            active_bank  <= '0;
        end else begin
            active_valid <= shadow_valid;
            active_bank  <= next_bank;
        end
    end

    always_ff @(posedge active_clk) begin
        active_phi  <= shadow_phi;
        active_time <= shadow_time;
    end

    // banks
    for (genvar bank = 0; bank < SLOT_BANKS; bank++) begin : g_bank
        logic                            bank_clk;
        logic [SLOTS*BANK_HIT_BITS-1:0]  hits;
        logic [BCID_BITS-1:0]            bcid;

        clock_gate gate (
            .clk         (clk),
            .enable      (swap & ~stall & (next_bank == BANK_BITS'(bank))),
            .test_enable (test_mode),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            hits <= shadow_banked;
            bcid <= swap_bcid;
        end

        assign bank_hits[bank] = hits;
        assign bank_bcid[bank] = bcid;
    end

    // frozen while stalled
    property held_in_stall;
        @(posedge clk) (stall && rst_n) |=> $stable({shadow_valid, shadow_hits, active_valid, active_phi, active_time,
                                                   active_bank, bank_hits, bank_bcid});
    endproperty

    assert property (held_in_stall);

endmodule
