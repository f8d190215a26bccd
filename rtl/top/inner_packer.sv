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

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            stage_slot  <= beat_slot;
            stage_bin   <= beat_data[247:244];
            stage_count <= beat_data[242:240];
            for (int hit = 0; hit < INNER_LANES; hit++) begin
                stage_hits[HIT_BITS*hit +: HIT_BITS] <= {beat_data[40*hit+38 +: 2], beat_data[40*hit +: 34]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Index of the next hit
    // ------------------------------------------------------------------------

    logic [4:0] totals [RING];
    logic [4:0] total;
    logic [5:0] total_sum;
    logic [4:0] total_next;
    logic [2:0] first_row;
    logic [2:0] first_lane;

    assign total      = totals[stage_slot];
    assign total_sum  = {1'b0, total} + {3'b0, stage_count};
    assign total_next = (total_sum > 6'(INNER_MAX)) ? 5'(INNER_MAX) : total_sum[4:0];
    assign first_row  = 3'(total / 5'd6);
    assign first_lane = 3'(total % 5'd6);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int slot = 0; slot < RING; slot++) begin
                totals[slot] <= '0;
            end
        end else begin
            if (stage_valid) begin
                totals[stage_slot] <= total_next;
            end
            if (slot_clear) begin
                totals[slot_clear_index] <= '0;
            end
        end
    end

    assign hit_overflow = stage_valid & (total_sum > 6'(INNER_MAX));

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Lane L takes hit (L - first_lane) mod 6 of the beat, in the first row
    // or, past the end of that row, in the next one.
    logic [INNER_LANES-1:0]     lane_write;
    logic [INNER_LANES*3-1:0]   lane_row;
    logic [ROW_BITS-1:0]        lane_hit;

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
            lane_write[lane]              = stage_valid & (hit < stage_count) & (row < 3'(INNER_ROWS));
            lane_row[3*lane +: 3]         = row;
            lane_hit[HIT_BITS*lane +: HIT_BITS] = stage_hits[HIT_BITS*hit +: HIT_BITS];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= '0;
        end else begin
            write_enable <= lane_write;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < INNER_LANES; lane++) begin
            write_address[5*lane +: 5] <= {stage_slot, lane_row[3*lane +: 2]};
            write_data[46*lane +: 46]  <= {5'b0, 1'b1, stage_bin, lane_hit[HIT_BITS*lane +: HIT_BITS]};
        end
    end

    // ------------------------------------------------------------------------
    // Bin of every index
    // ------------------------------------------------------------------------

    logic [INNER_MAX*4-1:0] slot_bins [RING];

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < INNER_LANES; lane++) begin
            for (int row = 0; row < INNER_ROWS; row++) begin
                if (lane_write[lane] && lane_row[3*lane +: 3] == 3'(row)) begin
                    slot_bins[stage_slot][4*(INNER_LANES*row+lane) +: 4] <= stage_bin;
                end
            end
        end
    end

    assign read_total = totals[read_slot];
    assign read_bins  = slot_bins[read_slot];

endmodule
