// ============================================================================
// outer_writer.sv    Outer beats into bin rows through the write mask
// ============================================================================

module outer_writer
  import roi_pkg::*;
(
    input  logic                              clk,
    input  logic                              rst_n,

    // judged beat
    input  logic                              beat_valid,
    input  logic                              beat_new,
    input  logic [2:0]                        beat_slot,
    input  logic [255:0]                      beat_data,

    // crossing opened
    input  logic                              slot_clear,
    input  logic [2:0]                        slot_clear_index,

    // memory write port
    output logic                              write_enable,
    output logic [6:0]                        write_address,
    output logic [64*OUTER_MACROS-1:0]        write_data,
    output logic [64*OUTER_MACROS-1:0]        write_mask,

    // valid slots of every bin row of one crossing
    input  logic [2:0]                        read_slot,
    output logic [BINS*SLOT_COUNT_BITS-1:0]   read_counts,

    output logic                              hit_overflow
);

    localparam int ROW_BITS    = SLOTS * HIT_BITS;
    localparam int BEAT_BITS   = BEAT_HITS * HIT_BITS;
    localparam int MEMORY_BITS = 64 * OUTER_MACROS;
    localparam int FILL_BITS   = SLOT_COUNT_BITS + 1;

    // ------------------------------------------------------------------------
    // Fill of each bin row
    // ------------------------------------------------------------------------

    logic                         stage_valid;
    logic                         stage_open;
    logic [2:0]                   stage_slot;
    logic [3:0]                   stage_bin;
    logic [SLOTS:0]               stage_start;
    logic [SLOTS-1:0]             stage_positions;
    logic [SLOT_COUNT_BITS-1:0]   stage_fill_next;
    logic                         stage_overflow;
    logic [BEAT_BITS-1:0]         stage_hits;

    logic [SLOT_COUNT_BITS-1:0]   counts [RING][BINS];
    logic [SLOT_COUNT_BITS-1:0]   open_counts [BINS];
    logic [3:0]                   beat_bin;
    logic [2:0]                   beat_count;
    logic                         forward;
    logic [SLOT_COUNT_BITS-1:0]   fill;
    logic [FILL_BITS-1:0]         filled;
    logic [SLOTS-1:0]             positions;

    // The fill is looked up as the beat is judged, in a copy of the open
    // crossing's counts that keeps the lookup off the ring pointer. A beat of
    // the same bin in the stage ahead has not yet updated its count, so its
    // result is taken.
    assign beat_bin   = beat_data[247:244];
    assign beat_count = beat_data[242:240];
    assign forward    = stage_valid & stage_open & (stage_bin == beat_bin);

    always_comb begin
        if (beat_new) begin
            fill = '0;
        end else if (forward) begin
            fill = stage_fill_next;
        end else begin
            fill = open_counts[beat_bin];
        end
    end

    assign filled = {1'b0, fill} + FILL_BITS'(beat_count);

    always_comb begin
        for (int position = 0; position < SLOTS; position++) begin
            positions[position] = (FILL_BITS'(position) >= {1'b0, fill}) & (FILL_BITS'(position) < filled);
        end
    end

    // stage register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= beat_valid;
        end
    end

    // The crossing tag of each hit (bits 37:34) is not stored.
    always_ff @(posedge clk) begin
        if (beat_valid) begin
            stage_slot      <= beat_slot;
            stage_open      <= beat_new | ~slot_clear;
            stage_bin       <= beat_bin;
            stage_positions <= positions;
            stage_fill_next <= (filled > FILL_BITS'(SLOTS)) ? SLOT_COUNT_BITS'(SLOTS) : filled[SLOT_COUNT_BITS-1:0];
            stage_overflow  <= filled > FILL_BITS'(SLOTS);
            for (int start = 0; start <= SLOTS; start++) begin
                stage_start[start] <= fill == SLOT_COUNT_BITS'(start);
            end
            for (int hit = 0; hit < BEAT_HITS; hit++) begin
                stage_hits[HIT_BITS*hit +: HIT_BITS] <= {beat_data[40*hit+38 +: 2], beat_data[40*hit +: 34]};
            end
        end
    end

    // counts of every ring slot
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int slot = 0; slot < RING; slot++) begin
                for (int bin = 0; bin < BINS; bin++) begin
                    counts[slot][bin] <= '0;
                end
            end
        end else begin
            if (stage_valid) begin
                counts[stage_slot][stage_bin] <= stage_fill_next;
            end
            if (slot_clear) begin
                for (int bin = 0; bin < BINS; bin++) begin
                    counts[slot_clear_index][bin] <= '0;
                end
            end
        end
    end

    // A new crossing starts empty, and only beats of the open crossing
    // change its copy.
    always_ff @(posedge clk) begin
        if (!rst_n || slot_clear) begin
            for (int bin = 0; bin < BINS; bin++) begin
                open_counts[bin] <= '0;
            end
        end else if (stage_valid && stage_open) begin
            open_counts[stage_bin] <= stage_fill_next;
        end
    end

    always_comb begin
        for (int bin = 0; bin < BINS; bin++) begin
            read_counts[SLOT_COUNT_BITS*bin +: SLOT_COUNT_BITS] = counts[read_slot][bin];
        end
    end

    assign hit_overflow = stage_valid & stage_overflow;

    // ------------------------------------------------------------------------
    // Shift into the free slot positions
    // ------------------------------------------------------------------------

    logic [ROW_BITS-1:0] shifted;

    always_comb begin
        for (int position = 0; position < SLOTS; position++) begin
            shifted[HIT_BITS*position +: HIT_BITS] = '0;
            for (int hit = 0; hit < BEAT_HITS && hit <= position; hit++) begin
                if (stage_start[position-hit]) begin
                    shifted[HIT_BITS*position +: HIT_BITS] = stage_hits[HIT_BITS*hit +: HIT_BITS];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= stage_valid & (|stage_positions);
        end
    end

    // One mask bit is registered per slot position and fans out to its 36
    // pins. The bits above the last slot stay unwritten.
    logic [SLOTS-1:0] write_positions;

    always_ff @(posedge clk) begin
        write_address   <= {stage_slot, stage_bin};
        write_data      <= {{(MEMORY_BITS-ROW_BITS){1'b0}}, shifted};
        write_positions <= stage_positions;
    end

    always_comb begin
        write_mask = '0;
        for (int position = 0; position < SLOTS; position++) begin
            write_mask[HIT_BITS*position +: HIT_BITS] = {HIT_BITS{write_positions[position]}};
        end
    end

endmodule
