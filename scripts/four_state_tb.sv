// ============================================================================
// four_state_tb.sv    Control outputs known after reset, four states
// ============================================================================

module four_state_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime HALF_PERIOD = 445ps;
    localparam int  RESET_CYCLES  = 16;
    localparam int  CROSSING      = 28;
    localparam int  CROSSINGS     = 24;
    localparam int  DRAIN_CYCLES  = 200;
    localparam int  TILES         = 16;

    logic         clk;
    logic         rst_n;
    logic [255:0] ohit_data;
    logic         ohit_valid;
    logic         ohit_ready;
    logic [255:0] ihit_data;
    logic         ihit_valid;
    logic         ihit_ready;
    logic         xing_strobe;
    logic         orbit_rst;
    logic [255:0] roi_data;
    logic         roi_valid;
    logic         roi_ready;
    logic [3:0]   stat_err;
    logic [31:0]  scan_out;

    logic [TILES-1:0] tile_full;
    logic [TILES-1:0] tile_idle;
    logic [TILES-1:0] tile_roi_valid;

    malabo_roi dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .ohit_data   (ohit_data),
        .ohit_valid  (ohit_valid),
        .ohit_ready  (ohit_ready),
        .ihit_data   (ihit_data),
        .ihit_valid  (ihit_valid),
        .ihit_ready  (ihit_ready),
        .xing_strobe (xing_strobe),
        .orbit_rst   (orbit_rst),
        .roi_data    (roi_data),
        .roi_valid   (roi_valid),
        .roi_ready   (roi_ready),
        .stat_err    (stat_err),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (32'b0),
        .scan_out    (scan_out)
    );

    // Each tile alone, with its inputs known and idle, so that its own
    // control outputs are seen at its ports without reaching into the top
    for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
        logic [255:0] tile_roi_data;
        logic [1:0]   tile_scan_out;

        roi_tile single (
            .clk       (clk),
            .rst_n     (rst_n),
            .bin_id    (4'(tile)),
            .bc_valid  (1'b0),
            .bc_kind   (2'b0),
            .bc_data   (36'b0),
            .bc_bin    (4'b0),
            .bc_index  (5'b0),
            .stall     (1'b0),
            .ld_valid  (1'b0),
            .ld_bin    (4'b0),
            .ld_count  (4'b0),
            .ld_hits   (288'b0),
            .roi_data  (tile_roi_data),
            .roi_valid (tile_roi_valid[tile]),
            .roi_pop   (1'b0),
            .full      (tile_full[tile]),
            .idle      (tile_idle[tile]),
            .test_mode (1'b0),
            .scan_en   (1'b0),
            .scan_in   (2'b0),
            .scan_out  (tile_scan_out)
        );
    end

    initial begin
        clk = 1'b0;
        forever #HALF_PERIOD clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Checks after reset
    // ------------------------------------------------------------------------

    localparam int SIGNALS = 4 + 3 * TILES;

    string name        [SIGNALS];
    int    unknown     [SIGNALS];
    int    first_cycle [SIGNALS];
    logic  checking;
    int    cycle;
    int    accepted_outer;
    int    accepted_inner;
    int    rois;
    int    ready_low;

    initial begin
        name[0] = "ohit_ready";
        name[1] = "ihit_ready";
        name[2] = "roi_valid";
        name[3] = "stat_err";
        for (int tile = 0; tile < TILES; tile++) begin
            name[4 + 3 * tile]     = $sformatf("tile %0d full", tile);
            name[4 + 3 * tile + 1] = $sformatf("tile %0d idle", tile);
            name[4 + 3 * tile + 2] = $sformatf("tile %0d roi_valid", tile);
        end
        for (int index = 0; index < SIGNALS; index++) begin
            unknown[index]     = 0;
            first_cycle[index] = -1;
        end
    end

    function automatic logic is_unknown(int index);
        case (index)
            0:       return $isunknown(ohit_ready);
            1:       return $isunknown(ihit_ready);
            2:       return $isunknown(roi_valid);
            3:       return $isunknown(stat_err);
            default: begin
                int tile;
                tile = (index - 4) / 3;
                case ((index - 4) % 3)
                    0:       return $isunknown(tile_full[tile]);
                    1:       return $isunknown(tile_idle[tile]);
                    default: return $isunknown(tile_roi_valid[tile]);
                endcase
            end
        endcase
    endfunction

    // outputs read just before each rising edge
    always @(negedge clk) begin
        if (checking) begin
            for (int index = 0; index < SIGNALS; index++) begin
                if (is_unknown(index)) begin
                    if (first_cycle[index] < 0) begin
                        first_cycle[index] = cycle;
                    end
                    unknown[index]++;
                end
            end
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (checking) begin
            if (ohit_valid && ohit_ready === 1'b1) begin
                accepted_outer <= accepted_outer + 1;
            end
            if (ihit_valid && ihit_ready === 1'b1) begin
                accepted_inner <= accepted_inner + 1;
            end
            if (roi_valid === 1'b1 && roi_ready) begin
                rois <= rois + 1;
            end
            if (ohit_ready !== 1'b1 || ihit_ready !== 1'b1) begin
                ready_low <= ready_low + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    logic [11:0] bcid;
    logic [31:0] random_state;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // A hit beat of the open crossing: random bin, count and hits. The time
    // and phi of every hit are drawn from a narrow range, so that hits pair.
    function automatic logic [255:0] hit_beat(logic [3:0] tag);
        logic [255:0] beat;
        logic [3:0]   count;
        beat  = '0;
        count = 4'(1 + next_random() % 6);
        for (int hit = 0; hit < 6; hit++) begin
            beat[40 * hit +: 16] = 16'h4000 + 16'(next_random() % 512);
            beat[40 * hit + 16 +: 12] = 12'(next_random());
            beat[40 * hit + 28 +: 6] = 6'(20 + next_random() % 8);
            beat[40 * hit + 38 +: 2] = 2'(next_random());
        end
        beat[255:240] = {4'hA, tag, 4'(next_random()), count};
        return beat;
    endfunction

    // Wide tolerances and unit coefficients, so that many hits pair
    function automatic logic [255:0] config_beat(logic [3:0] tag);
        logic [255:0] beat;
        logic [23:0]  writes [10];
        beat = '0;
        for (int layer = 0; layer < 4; layer++) begin
            writes[layer] = {8'(8'h00 + 2 * layer), 16'h1000};
        end
        writes[4] = {8'h08, 16'h0100};
        writes[5] = {8'h09, 16'h0080};
        writes[6] = {8'h10, 16'h003F};
        writes[7] = {8'h11, 16'h0FFF};
        writes[8] = {8'h0A, 16'h0040};
        writes[9] = {8'h0B, 16'h0020};
        for (int write = 0; write < 10; write++) begin
            beat[24 * write +: 24] = writes[write];
        end
        beat[255:240] = {4'hC, tag, 4'h0, 4'd10};
        return beat;
    endfunction

    // Holds one beat on a stream until it is taken
    task automatic send_outer(logic [255:0] beat);
        ohit_data  <= beat;
        ohit_valid <= 1'b1;
        do @(posedge clk); while (ohit_ready !== 1'b1);
        ohit_valid <= 1'b0;
        ohit_data  <= '0;
    endtask

    task automatic send_inner(logic [255:0] beat);
        ihit_data  <= beat;
        ihit_valid <= 1'b1;
        do @(posedge clk); while (ihit_ready !== 1'b1);
        ihit_valid <= 1'b0;
        ihit_data  <= '0;
    endtask

    task automatic strobe(logic orbit);
        xing_strobe <= 1'b1;
        orbit_rst   <= orbit;
        @(posedge clk);
        xing_strobe <= 1'b0;
        orbit_rst   <= 1'b0;
    endtask

    // roi_ready drops at random after reset
    always @(posedge clk) begin
        if (checking) begin
            roi_ready <= (next_random() % 4) != 0;
        end
    end

    initial begin
        int passed;
        int failed;

        random_state   = 32'h1234_5679;
        checking       = 1'b0;
        cycle          = 0;
        accepted_outer = 0;
        accepted_inner = 0;
        rois           = 0;
        ready_low      = 0;

        // reset with every input known
        rst_n       = 1'b0;
        ohit_data   = '0;
        ohit_valid  = 1'b0;
        ihit_data   = '0;
        ihit_valid  = 1'b0;
        xing_strobe = 1'b0;
        orbit_rst   = 1'b0;
        roi_ready   = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n    <= 1'b1;
        checking <= 1'b1;

        // idle crossings, then an orbit reset aligns the link
        repeat (3) begin
            repeat (CROSSING - 1) @(posedge clk);
            strobe(1'b0);
        end
        orbit_rst <= 1'b1;
        @(posedge clk);
        orbit_rst <= 1'b0;
        repeat (CROSSING - 2) @(posedge clk);
        strobe(1'b0);
        bcid = '0;

        // traffic: a strobe every crossing, a configuration beat in the
        // first one, then hits. A beat not taken before the next strobe is
        // held or dropped by the design, which is allowed.
        fork
            for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
                repeat (CROSSING - 1) @(posedge clk);
                strobe(1'b0);
                bcid = bcid + 1;
            end
            for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
                automatic logic [11:0] start = bcid;
                repeat (3) @(posedge clk);
                if (crossing == 0) begin
                    send_inner(config_beat(bcid[3:0]));
                end
                repeat (3) begin
                    send_inner(hit_beat(bcid[3:0]));
                end
                wait (bcid != start);
            end
            for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
                automatic logic [11:0] start = bcid;
                repeat (3) @(posedge clk);
                repeat (6) begin
                    send_outer(hit_beat(bcid[3:0]));
                end
                wait (bcid != start);
            end
        join

        // idle while the engine drains
        repeat (DRAIN_CYCLES) @(posedge clk);

        passed = 0;
        failed = 0;
        for (int index = 0; index < SIGNALS; index++) begin
            if (unknown[index] == 0) begin
                passed++;
            end else begin
                failed++;
                $display("FAIL  %s unknown in %0d cycles after reset, first at cycle %0d",
                         name[index], unknown[index], first_cycle[index]);
            end
        end
        $display("checked %0d cycles after reset: %0d outer and %0d inner beats taken, %0d ROIs, %0d cycles with a ready low",
                 cycle - RESET_CYCLES, accepted_outer, accepted_inner, rois, ready_low);
        $display("stat_err at the end %b", stat_err);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("%0d control outputs unknown after reset", failed);
        end
        $finish;
    end

endmodule
