// ============================================================================
// broadcast_sequencer.sv    Swap, configuration and inner hit words in order
// ============================================================================

module broadcast_sequencer
  import roi_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,

    // crossings loaded, swapped and released
    input  logic [3:0]                   load_pointer,
    output logic [3:0]                   swap_pointer,
    output logic                         swap_recent,
    output logic [3:0]                   release_pointer,

    // crossing records
    input  logic [RING*BCID_BITS-1:0]    slot_bcid,
    output logic [2:0]                   record_slot,
    input  logic [4:0]                   record_total,
    input  logic [INNER_MAX*4-1:0]       record_bins,

    // configuration queue head
    input  logic                         config_valid,
    input  logic [3:0]                   config_ordinal,
    input  logic [3:0]                   config_count,
    input  logic [239:0]                 config_writes,
    output logic                         config_pop,

    // tiles' configuration copies current
    input  logic [BINS-1:0]              tile_idle,

    // inner memory read port, one enable for each lane
    output logic [INNER_LANES-1:0]       read_enable,
    output logic [4:0]                   read_address,

    // word leaving the memory
    output logic                         word_valid,
    output logic [1:0]                   word_kind,
    output logic [23:0]                  word_payload,
    output logic [2:0]                   word_lane,
    output logic [INDEX_BITS-1:0]        word_index
);

    typedef enum logic [1:0] {
        IDLE,
        CONFIGURE,
        HITS
    } state_t;

    state_t                  state;
    logic                    swap_settling;
    logic [1:0]              mask_settling;
    logic                    release_due;
    logic [INNER_MAX-1:0]    pending;
    logic [2:0]              slot;
    logic [3:0]              write_index;
    logic [BINS-1:0]         inner_enable;
    logic                    all_idle;

    // item registers, in front of the memory
    logic                    item_valid;
    logic [1:0]              item_kind;
    logic [23:0]             item_payload;
    logic [1:0]              item_row;
    logic [2:0]              item_lane;
    logic [INDEX_BITS-1:0]   item_index;

    // ------------------------------------------------------------------------
    // Decisions
    // ------------------------------------------------------------------------

    logic                  loaded;
    logic                  config_due;
    logic                  config_before;
    logic                  config_last;
    logic [23:0]           config_write;
    logic [INNER_MAX-1:0]  enabled;
    logic [INNER_MAX-1:0]  enabled_next;
    logic [INNER_MAX-1:0]  first;
    logic [INNER_MAX-1:0]  pending_left;
    logic [4:0]            first_index;

    assign loaded      = swap_pointer != load_pointer;
    assign record_slot = swap_pointer[2:0];

    // a beat is due once its own crossing has been broadcast
    assign config_before   = 4'(config_ordinal - swap_pointer) > 4'd7;
    assign config_due      = config_valid & config_before;
    assign config_last     = (config_count == 4'd0) | (write_index == config_count - 4'd1);

    // write of the head beat
    always_comb begin
        config_write = '0;
        for (int write = 0; write < 10; write++) begin
            if (write_index == 4'(write)) begin
                config_write = config_writes[24*write +: 24];
            end
        end
    end

    // Inner hits of the next crossing that the tiles will pair. The record
    // and the vector are registered in turn, so a swap waits two cycles after
    // the previous swap and after the last configuration write.
    logic [4:0]             next_total;
    logic [INNER_MAX*4-1:0] next_bins;

    always_ff @(posedge clk) begin
        next_total <= record_total;
        next_bins  <= record_bins;
    end

    always_comb begin
        for (int index = 0; index < INNER_MAX; index++) begin
            enabled_next[index] = (5'(index) < next_total) & inner_enable[next_bins[4*index +: 4]];
        end
    end

    always_ff @(posedge clk) begin
        enabled <= enabled_next;
    end

    assign first        = pending & (~pending + 1'b1);
    assign pending_left = pending & ~first;

    always_comb begin
        first_index = '0;
        for (int index = 0; index < INNER_MAX; index++) begin
            if (first[index]) begin
                first_index = 5'(index);
            end
        end
    end

    // ------------------------------------------------------------------------
    // State machine
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state           <= IDLE;
            pending         <= '0;
            slot            <= '0;
            write_index     <= '0;
            swap_pointer    <= '0;
            swap_recent     <= 1'b0;
            swap_settling   <= 1'b0;
            mask_settling   <= '0;
            release_due     <= 1'b0;
            release_pointer <= '0;
            item_valid      <= 1'b0;
            item_kind       <= BC_HIT;
        end else begin
            swap_recent   <= 1'b0;
            swap_settling <= swap_recent;
            mask_settling <= {mask_settling[0], 1'b0};
            item_valid    <= 1'b0;
            release_due   <= 1'b0;
            if (release_due) begin
                release_pointer <= release_pointer + 1'b1;
            end
            case (state)
                IDLE: begin
                    if (loaded && config_due) begin
                        // the run starts a new generation once every tile
                        // has taken the last one
                        if (all_idle) begin
                            state       <= CONFIGURE;
                            write_index <= '0;
                        end
                    end else if (loaded && !swap_recent && !swap_settling && mask_settling == '0) begin
                        item_valid   <= 1'b1;
                        item_kind    <= BC_SWAP;
                        pending      <= enabled;
                        slot         <= swap_pointer[2:0];
                        swap_pointer <= swap_pointer + 1'b1;
                        swap_recent  <= 1'b1;
                        if (enabled == '0) begin
                            release_due <= 1'b1;
                        end else begin
                            state <= HITS;
                        end
                    end
                end
                CONFIGURE: begin
                    if (!config_due) begin
                        state <= IDLE;
                    end else begin
                        if (config_count != 4'd0) begin
                            item_valid       <= 1'b1;
                            item_kind        <= BC_CONFIG;
                            // only an inner-bin enable changes the hit vector
                            mask_settling[0] <= config_write[23:20] == ADDR_MASK[7:4];
                        end
                        if (config_last) begin
                            write_index <= '0;
                        end else begin
                            write_index <= write_index + 1'b1;
                        end
                    end
                end
                HITS: begin
                    item_valid <= 1'b1;
                    item_kind  <= BC_HIT;
                    pending    <= pending_left;
                    if (pending_left == '0) begin
                        release_due <= 1'b1;
                        state       <= IDLE;
                    end
                end
            endcase
        end
    end

    assign config_pop = (state == CONFIGURE) & config_due & config_last;

    // The top's copy of the inner-enable bits follows each write as it
    // leaves the item register, and a swap waits until the hit vector has
    // seen the change.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inner_enable <= '1;
        end else if (item_valid && item_kind == BC_CONFIG && item_payload[23:20] == ADDR_MASK[7:4]) begin
            inner_enable[item_payload[19:16]] <= item_payload[1];
        end
    end

    // BCID of the slot to swap in
    logic [BCID_BITS-1:0] swap_bcid;

    always_comb begin
        swap_bcid = '0;
        for (int slot = 0; slot < RING; slot++) begin
            if (swap_pointer[2:0] == 3'(slot)) begin
                swap_bcid = slot_bcid[BCID_BITS*slot +: BCID_BITS];
            end
        end
    end

    // item payload and position
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            item_payload <= {12'b0, swap_bcid};
        end else begin
            item_payload <= config_write;
        end
        item_row   <= 2'(first_index / 5'd6);
        item_lane  <= 3'(first_index % 5'd6);
        item_index <= first_index;
    end

    // ------------------------------------------------------------------------
    // Memory read and word stage
    // ------------------------------------------------------------------------

    // A hit word reads one lane, the lane that the word stage selects at the
    // next edge, so only that lane's macro is read and clocked.
    always_comb begin
        for (int lane = 0; lane < INNER_LANES; lane++) begin
            read_enable[lane] = item_valid & (item_kind == BC_HIT) & (item_lane == 3'(lane));
        end
    end

    assign read_address = {slot, item_row};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= item_valid;
        end
    end

    always_ff @(posedge clk) begin
        word_kind    <= item_kind;
        word_payload <= item_payload;
        word_lane    <= item_lane;
        word_index   <= item_index;
    end

    // ------------------------------------------------------------------------
    // Tiles' configuration copies
    // ------------------------------------------------------------------------

    // A write acts in a tile five edges after it is chosen here, and the AND
    // of the tiles' idle flags shows it two edges later. A run of beats that
    // starts a new generation needs the next crossing loaded, which takes 16
    // rows after the swap that follows the last write, so the AND is always
    // current when it is read.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            all_idle <= 1'b0;
        end else begin
            all_idle <= &tile_idle;
        end
    end

    // the hit state always has a hit left to send
    property hits_follow_swap;
        @(posedge clk) disable iff (!rst_n)
            (state == HITS) |-> (pending != '0);
    endproperty

    assert property (hits_follow_swap);

endmodule
