// ============================================================================
// inner_packer.sv    Inner hits into rows of six in index order
// ============================================================================

module inner_packer
  import roi_pkg::*;
(
    input  logic                            clk,
    input  logic                            rst_n,

    // judged beat
    input  logic                            beat_valid,
    input  logic                            beat_new,
    input  logic [2:0]                      beat_slot,
    input  logic [255:0]                    beat_data,

    // crossing opened
    input  logic                            slot_clear,
    input  logic [2:0]                      slot_clear_index,

    // memory write ports, one per lane
    output logic [INNER_LANES-1:0]          write_enable,
    output logic [INNER_LANES*5-1:0]        write_address,
    output logic [INNER_LANES*46-1:0]       write_data,

    // hits and bins of one crossing for the sequencer
    input  logic [2:0]                      read_slot,
    output logic [4:0]                      read_total,
    output logic [INNER_MAX*4-1:0]          read_bins,

    output logic                            hit_overflow
);

    localparam int ROW_BITS = INNER_LANES * HIT_BITS;

    // ------------------------------------------------------------------------
    // Index of the next hit
    // ------------------------------------------------------------------------

    logic [4:0]           totals [RING];
    logic [4:0]           open_total;
    logic [2:0]           beat_count;
    logic                 forward;
    logic [4:0]           total;
    logic [5:0]           total_sum;
    logic [2:0]           first_row;
    logic [2:0]           first_lane;

    logic                 stage_valid;
    logic                 stage_open;
    logic [2:0]           stage_slot;
    logic [3:0]           stage_bin;
    logic [4:0]           stage_total_next;
    logic                 stage_overflow;
    logic [ROW_BITS-1:0]  stage_hits;

    // As in the outer writer, the index comes from a copy of the open
    // crossing's total, or from the stage ahead when that beat is of the
    // same crossing.
    assign beat_count = beat_data[242:240];
    assign forward    = stage_valid & stage_open;

    always_comb begin
        if (beat_new) begin
            total = '0;
        end else if (forward) begin
            total = stage_total_next;
        end else begin
            total = open_total;
        end
    end

    assign total_sum  = {1'b0, total} + {3'b0, beat_count};
    assign first_row  = 3'(total / 5'd6);
    assign first_lane = 3'(total % 5'd6);

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Lane L takes hit (L - first_lane) mod 6 of the beat, in the first row
    // or, past the end of that row, in the next one.
    logic [INNER_LANES-1:0]     lane_write;
    logic [INNER_LANES*2-1:0]   lane_row;
    logic [INNER_LANES*3-1:0]   lane_pick;

    always_comb begin
        for (int lane = 0; lane < INNER_LANES; lane++) begin
            logic [2:0] hit;
            logic [2:0] row;
            if (3'(lane) >= first_lane) begin
                hit = 3'(lane) - first_lane;
                row = first_row;
            end else begin
                hit = 3'(lane) + 3'(INNER_LANES) - first_lane;
                row = first_row + 3'd1;
            end
            lane_write[lane]      = (hit < beat_count) & (row < 3'(INNER_ROWS));
            lane_row[2*lane +: 2] = row[1:0];
            lane_pick[3*lane +: 3] = hit;
        end
    end

    // ------------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------------

    logic [INNER_LANES-1:0]     stage_write;
    logic [INNER_LANES*2-1:0]   stage_row;
    logic [INNER_LANES*3-1:0]   stage_pick;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_write <= '0;
        end else begin
            stage_valid <= beat_valid;
            stage_write <= beat_valid ? lane_write : '0;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            stage_slot       <= beat_slot;
            stage_open       <= beat_new | ~slot_clear;
            stage_bin        <= beat_data[247:244];
            stage_total_next <= (total_sum > 6'(INNER_MAX)) ? 5'(INNER_MAX) : total_sum[4:0];
            stage_overflow   <= total_sum > 6'(INNER_MAX);
            stage_row        <= lane_row;
            stage_pick       <= lane_pick;
            for (int hit = 0; hit < INNER_LANES; hit++) begin
                stage_hits[HIT_BITS*hit +: HIT_BITS] <= {beat_data[40*hit+38 +: 2], beat_data[40*hit +: 34]};
            end
        end
    end

    // totals
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int slot = 0; slot < RING; slot++) begin
                totals[slot] <= '0;
            end
        end else begin
            if (stage_valid) begin
                totals[stage_slot] <= stage_total_next;
            end
            if (slot_clear) begin
                totals[slot_clear_index] <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || slot_clear) begin
            open_total <= '0;
        end else if (stage_valid && stage_open) begin
            open_total <= stage_total_next;
        end
    end

    assign hit_overflow = stage_valid & stage_overflow;

    // ------------------------------------------------------------------------
    // Memory writes
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= '0;
        end else begin
            write_enable <= stage_write;
        end
    end

    logic [ROW_BITS-1:0] lane_hits;

    always_comb begin
        lane_hits = '0;
        for (int lane = 0; lane < INNER_LANES; lane++) begin
            for (int hit = 0; hit < INNER_LANES; hit++) begin
                if (stage_pick[3*lane +: 3] == 3'(hit)) begin
                    lane_hits[HIT_BITS*lane +: HIT_BITS] = stage_hits[HIT_BITS*hit +: HIT_BITS];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < INNER_LANES; lane++) begin
            write_address[5*lane +: 5] <= {stage_slot, stage_row[2*lane +: 2]};
            write_data[46*lane +: 46]  <= {5'b0, 1'b1, stage_bin, lane_hits[HIT_BITS*lane +: HIT_BITS]};
        end
    end

    // ------------------------------------------------------------------------
    // Bin of every index
    // ------------------------------------------------------------------------

    logic [INNER_MAX*4-1:0] slot_bins [RING];

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < INNER_LANES; lane++) begin
            for (int row = 0; row < INNER_ROWS; row++) begin
                if (stage_write[lane] && stage_row[2*lane +: 2] == 2'(row)) begin
                    slot_bins[stage_slot][4*(INNER_LANES*row+lane) +: 4] <= stage_bin;
                end
            end
        end
    end

    assign read_total = totals[read_slot];
    assign read_bins  = slot_bins[read_slot];

endmodule
