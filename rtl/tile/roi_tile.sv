// ============================================================================
// roi_tile.sv    Pairing and ROI tile of one coarse bin
// ============================================================================

module roi_tile
  import roi_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0]      bin_id,

    input  logic            bc_valid,
    input  logic [1:0]      bc_kind,
    input  logic [35:0]     bc_data,
    input  logic [3:0]      bc_bin,
    input  logic [4:0]      bc_index,
    input  logic            stall,

    input  logic            ld_valid,
    input  logic [3:0]      ld_bin,
    input  logic [3:0]      ld_count,
    input  logic [287:0]    ld_hits,

    output logic [255:0]    roi_data,
    output logic            roi_valid,
    output logic            roi_next,
    input  logic            roi_pop,
    output logic            full,
    output logic            idle,

    input  logic            test_mode,

    // scan chains, inserted after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic            scan_en,
    input  logic [1:0]      scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]      scan_out
);

    localparam int DELTA_BITS   = Z_BITS + 1;
    localparam int LAYER_BITS   = 2 * PHI_BITS + 2 * Z_BITS;
    localparam int PAYLOAD_BITS = LAYERS * LAYER_BITS + BCID_BITS + 2 + 3 + INDEX_BITS + 2 * FLAG_BITS;

    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Front part
    // ------------------------------------------------------------------------

    // Every gate of the tile opens in reset, so that a reset edge taken while
    // the stall is still high clears the frozen registers too.
    logic front_clk;

    clock_gate front_gate (
        .clk         (clk),
        .enable      (~stall | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (front_clk)
    );

    // input register
    logic                   input_valid;
    logic [1:0]             input_kind;
    logic [HIT_BITS-1:0]    input_data;
    logic [3:0]             input_bin;
    logic [INDEX_BITS-1:0]  input_index;

    always_ff @(posedge front_clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= bc_valid;
        end
    end

    always_ff @(posedge front_clk) begin
        input_kind  <= bc_kind;
        input_data  <= bc_data;
        input_bin   <= bc_bin;
        input_index <= bc_index;
    end

    logic input_hit;
    logic input_swap;
    logic input_config;

    assign input_hit    = input_valid & (input_kind == BC_HIT);
    assign input_swap   = input_valid & (input_kind == BC_SWAP);
    assign input_config = input_valid & (input_kind == BC_CONFIG);

    // configuration, as written by the broadcast
    logic [LAYERS-1:0][COEF_BITS-1:0]     written_coefficient_phi;
    logic [LAYERS-1:0][COEF_BITS-1:0]     written_coefficient_z;
    logic [LAYERS-1:0][PHI_HW_BITS-1:0]   written_halfwidth_phi;
    logic [LAYERS-1:0][Z_HW_BITS-1:0]     written_halfwidth_z;
    logic [TIME_BITS-1:0]                 time_tolerance;
    logic [ANGLE_TOL_BITS-1:0]            angle_tolerance;
    logic                                 outer_enable;
    logic                                 pair_lower;
    logic                                 pair_upper;

    roi_tile_config config_registers (
        .clk             (clk),
        .rst_n           (rst_n),
        .stall           (stall),
        .test_mode       (test_mode),
        .bin_id          (bin_id),
        .write           (input_config),
        .address         (input_data[23:16]),
        .data            (input_data[COEF_BITS-1:0]),
        .coefficient_phi (written_coefficient_phi),
        .coefficient_z   (written_coefficient_z),
        .halfwidth_phi   (written_halfwidth_phi),
        .halfwidth_z     (written_halfwidth_z),
        .time_tolerance  (time_tolerance),
        .angle_tolerance (angle_tolerance),
        .outer_enable    (outer_enable),
        .pair_lower      (pair_lower),
        .pair_upper      (pair_upper)
    );

    // A configuration generation starts with the first write after a swap.
    // The writes of a beat follow the last inner hit of their crossing, so
    // every match queued before that write belongs to an earlier generation.
    logic written_since_swap;
    logic generation_start;

    assign generation_start = input_config & ~written_since_swap;

    always_ff @(posedge front_clk) begin
        if (!rst_n) begin
            written_since_swap <= 1'b0;
        end else if (input_swap) begin
            written_since_swap <= 1'b0;
        end else if (input_config) begin
            written_since_swap <= 1'b1;
        end
    end

    // outer slots
    logic [SLOTS-1:0]                               active_valid;
    logic [SLOTS*PHI_BITS-1:0]                      active_phi;
    logic [SLOTS*TIME_BITS-1:0]                     active_time;
    logic [BANK_BITS-1:0]                           active_bank;
    logic [BANK_BITS-1:0]                           next_bank;
    logic [SLOT_BANKS-1:0][SLOTS*BANK_HIT_BITS-1:0] bank_hits;
    logic [SLOT_BANKS-1:0][BCID_BITS-1:0]           bank_bcid;

    roi_tile_slots slots (
        .clk          (clk),
        .rst_n        (rst_n),
        .stall        (stall),
        .test_mode    (test_mode),
        .bin_id       (bin_id),
        .load_valid   (ld_valid),
        .load_bin     (ld_bin),
        .load_count   (ld_count),
        .load_hits    (ld_hits),
        .swap         (input_swap),
        .swap_bcid    (input_data[BCID_BITS-1:0]),
        .active_valid (active_valid),
        .active_phi   (active_phi),
        .active_time  (active_time),
        .active_bank  (active_bank),
        .next_bank    (next_bank),
        .bank_hits    (bank_hits),
        .bank_bcid    (bank_bcid)
    );

    // compare
    logic [SLOTS-1:0]  match;
    logic [1:0]        offset;

    roi_tile_compare compare (
        .bin_id          (bin_id),
        .outer_enable    (outer_enable),
        .pair_lower      (pair_lower),
        .pair_upper      (pair_upper),
        .time_tolerance  (time_tolerance),
        .angle_tolerance (angle_tolerance),
        .hit_valid       (input_hit),
        .inner_phi       (input_data[PHI_BITS-1:0]),
        .inner_time      (input_data[PHI_BITS+Z_BITS +: TIME_BITS]),
        .inner_bin       (input_bin),
        .slot_valid      (active_valid),
        .slot_phi        (active_phi),
        .slot_time       (active_time),
        .match           (match),
        .offset          (offset)
    );

    // ------------------------------------------------------------------------
    // Match queue
    // ------------------------------------------------------------------------

    logic                     back_clk;
    logic                     pending;
    logic                     mark_reached;

    logic                     operand_valid;
    logic [DELTA_BITS-1:0]    operand_delta_phi;
    logic [DELTA_BITS-1:0]    operand_delta_z;
    logic [PHI_BITS-1:0]      operand_inner_phi;
    logic [Z_BITS-1:0]        operand_inner_z;
    logic [FLAG_BITS-1:0]     operand_inner_flags;
    logic [FLAG_BITS-1:0]     operand_outer_flags;
    logic [2:0]               operand_slot;
    logic [1:0]               operand_offset;
    logic [INDEX_BITS-1:0]    operand_index;
    logic [BCID_BITS-1:0]     operand_bcid;

    roi_tile_queue #(
        .DELTA_BITS (DELTA_BITS)
    ) queue (
        .clk                 (clk),
        .front_clk           (front_clk),
        .back_clk            (back_clk),
        .rst_n               (rst_n),
        .stall               (stall),
        .test_mode           (test_mode),
        .hit_valid           (input_hit),
        .match               (match),
        .inner_phi           (input_data[PHI_BITS-1:0]),
        .inner_z             (input_data[PHI_BITS +: Z_BITS]),
        .inner_flags         (input_data[HIT_BITS-1 -: FLAG_BITS]),
        .offset              (offset),
        .index               (input_index),
        .swap                (input_swap),
        .active_bank         (active_bank),
        .next_bank           (next_bank),
        .bank_hits           (bank_hits),
        .bank_bcid           (bank_bcid),
        .operand_valid       (operand_valid),
        .operand_delta_phi   (operand_delta_phi),
        .operand_delta_z     (operand_delta_z),
        .operand_inner_phi   (operand_inner_phi),
        .operand_inner_z     (operand_inner_z),
        .operand_inner_flags (operand_inner_flags),
        .operand_outer_flags (operand_outer_flags),
        .operand_slot        (operand_slot),
        .operand_offset      (operand_offset),
        .operand_index       (operand_index),
        .operand_bcid        (operand_bcid),
        .pending             (pending),
        .full                (full),
        .mark                (generation_start),
        .mark_reached        (mark_reached)
    );

    // ------------------------------------------------------------------------
    // Back part
    // ------------------------------------------------------------------------

    logic                      window_valid;
    logic [PAYLOAD_BITS-1:0]   window_payload;
    logic                      back_busy;
    logic                      multiply_valid;
    logic                      room;
    logic                      advance;
    logic                      back_work;
    logic                      back_enable;
    logic                      stale;

    // configuration read by the back part
    logic [LAYERS-1:0][COEF_BITS-1:0]     coefficient_phi;
    logic [LAYERS-1:0][COEF_BITS-1:0]     coefficient_z;
    logic [LAYERS-1:0][PHI_HW_BITS-1:0]   halfwidth_phi;
    logic [LAYERS-1:0][Z_HW_BITS-1:0]     halfwidth_z;

    // The back part moves whenever the window register can empty into the
    // FIFO, and its clock also stops while nothing is in flight.
    assign advance     = ~window_valid | room | roi_pop;
    assign back_work   = pending | operand_valid | back_busy;
    assign back_enable = advance & back_work;

    clock_gate back_gate (
        .clk         (clk),
        .enable      (back_enable | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (back_clk)
    );

    roi_tile_back_config back_config (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .test_mode               (test_mode),
        .written                 (input_config & ~stall),
        .mark_reached            (mark_reached),
        .advance                 (advance),
        .back_enable             (back_enable),
        .pending                 (pending),
        .operand_valid           (operand_valid),
        .multiply_valid          (multiply_valid),
        .written_coefficient_phi (written_coefficient_phi),
        .written_coefficient_z   (written_coefficient_z),
        .written_halfwidth_phi   (written_halfwidth_phi),
        .written_halfwidth_z     (written_halfwidth_z),
        .coefficient_phi         (coefficient_phi),
        .coefficient_z           (coefficient_z),
        .halfwidth_phi           (halfwidth_phi),
        .halfwidth_z             (halfwidth_z),
        .stale                   (stale)
    );

    roi_tile_back #(
        .DELTA_BITS (DELTA_BITS)
    ) back (
        .clk                 (back_clk),
        .rst_n               (rst_n),
        .operand_valid       (operand_valid),
        .operand_delta_phi   (operand_delta_phi),
        .operand_delta_z     (operand_delta_z),
        .operand_inner_phi   (operand_inner_phi),
        .operand_inner_z     (operand_inner_z),
        .operand_inner_flags (operand_inner_flags),
        .operand_outer_flags (operand_outer_flags),
        .operand_slot        (operand_slot),
        .operand_offset      (operand_offset),
        .operand_index       (operand_index),
        .operand_bcid        (operand_bcid),
        .coefficient_phi     (coefficient_phi),
        .coefficient_z       (coefficient_z),
        .halfwidth_phi       (halfwidth_phi),
        .halfwidth_z         (halfwidth_z),
        .window_valid        (window_valid),
        .window_payload      (window_payload),
        .busy                (back_busy),
        .multiply_valid      (multiply_valid)
    );

    // ROI FIFO
    roi_tile_fifo #(
        .PAYLOAD_BITS (PAYLOAD_BITS)
    ) fifo (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .bin_id        (bin_id),
        .write         (window_valid & advance),
        .write_payload (window_payload),
        .pop           (roi_pop),
        .roi_data      (roi_data),
        .roi_valid     (roi_valid),
        .roi_next      (roi_next),
        .room          (room)
    );

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Idle: the back part's configuration copies hold the last values
    // written, so a new generation may start. It falls at the second edge
    // after a write reaches the input register.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= ~stale;
        end
    end

    // a new generation starts only once the copies have taken the last one
    property generation_after_idle;
        @(posedge clk) disable iff (!rst_n)
            (generation_start && !stall) |-> !stale;
    endproperty

    assert property (generation_after_idle);

    // input register frozen while stalled
    property held_in_stall;
        @(posedge clk) (stall && rst_n) |=> $stable({input_valid, input_kind, input_data, input_bin, input_index});
    endproperty

    assert property (held_in_stall);

endmodule
