// ============================================================================
// outer_writer.sv    Outer beats into bin rows through the write mask
// ============================================================================

module outer_writer
  import roi_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,

    // judged beat
    input  logic                         beat_valid,
    input  logic [2:0]                   beat_slot,
    input  logic [255:0]                 beat_data,

    // crossing opened
    input  logic                         slot_clear,
    input  logic [2:0]                   slot_clear_index,

    // memory write port
    output logic                         write_enable,
    output logic [6:0]                   write_address,
    output logic [255:0]                 write_data,
    output logic [255:0]                 write_mask,

    // valid slots for the load bus
    input  logic [2:0]                   read_slot,
    input  logic [3:0]                   read_bin,
    output logic [2:0]                   read_count,

    output logic                         hit_overflow
);

    localparam int ROW_BITS = SLOTS * HIT_BITS;

    // ------------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------------

    logic                 stage_valid;
    logic [2:0]           stage_slot;
    logic [3:0]           stage_bin;
    logic [2:0]           stage_count;
    logic [ROW_BITS-1:0]  stage_hits;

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
            stage_slot  <= beat_slot;
            stage_bin   <= beat_data[247:244];
            stage_count <= beat_data[242:240];
            for (int hit = 0; hit < SLOTS; hit++) begin
                stage_hits[HIT_BITS*hit +: HIT_BITS] <= {beat_data[40*hit+38 +: 2], beat_data[40*hit +: 34]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fill of each bin row
    // ------------------------------------------------------------------------

    logic [2:0] counts [RING][BINS];
    logic [2:0] fill;
    logic [3:0] filled;
    logic [2:0] fill_next;

    assign fill      = counts[stage_slot][stage_bin];
    assign filled    = {1'b0, fill} + {1'b0, stage_count};
    assign fill_next = (filled > 4'd6) ? 3'd6 : filled[2:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int slot = 0; slot < RING; slot++) begin
                for (int bin = 0; bin < BINS; bin++) begin
                    counts[slot][bin] <= '0;
                end
            end
        end else begin
            if (stage_valid) begin
                counts[stage_slot][stage_bin] <= fill_next;
            end
            if (slot_clear) begin
                for (int bin = 0; bin < BINS; bin++) begin
                    counts[slot_clear_index][bin] <= '0;
                end
            end
        end
    end

    assign read_count = counts[read_slot][read_bin];

    // ------------------------------------------------------------------------
    // Shift into the free slot positions
    // ------------------------------------------------------------------------

    logic [ROW_BITS-1:0] shifted;
    logic [ROW_BITS-1:0] shifted_mask;

    always_comb begin
        for (int position = 0; position < SLOTS; position++) begin
            shifted[HIT_BITS*position +: HIT_BITS]      = '0;
            shifted_mask[HIT_BITS*position +: HIT_BITS] = '0;
            for (int start = 0; start <= position; start++) begin
                if (fill == 3'(start)) begin
                    shifted[HIT_BITS*position +: HIT_BITS] = stage_hits[HIT_BITS*(position-start) +: HIT_BITS];
                    if (stage_count > 3'(position - start)) begin
                        shifted_mask[HIT_BITS*position +: HIT_BITS] = '1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= stage_valid & (|shifted_mask);
        end
    end

    // bits 255:216 stay unwritten
    always_ff @(posedge clk) begin
        write_address <= {stage_slot, stage_bin};
        write_data    <= {{(256-ROW_BITS){1'b0}}, shifted};
        write_mask    <= {{(256-ROW_BITS){1'b0}}, shifted_mask};
    end

    assign hit_overflow = stage_valid & (filled > 4'd6);

endmodule
