// ============================================================================
// malabo_roi_tb.sv    Self-checking testbench of the Malabo-ROI top
// ============================================================================

`timescale 1ns / 1ps

module malabo_roi_tb;

    // ------------------------------------------------------------------------
    // Case sizes and record codes
    // ------------------------------------------------------------------------

    localparam int STIM_MAX     = 16384;
    localparam int EXPECT_MAX   = 8192;
    localparam int CROSSING_MAX = 16384;
    localparam int BEAT_MAX     = 4096;
    localparam int EVENT_MAX    = 2048;
    localparam int WINDOW_MAX   = 4;
    localparam int SOLID_MAX    = 4;
    localparam int ERROR_LIMIT  = 20;
    localparam int QUIET_EDGES  = 200;

    localparam logic [7:0] OP_RESET     = 8'h01;
    localparam logic [7:0] OP_STROBE    = 8'h02;
    localparam logic [7:0] OP_ORBIT     = 8'h03;
    localparam logic [7:0] OP_OUTER     = 8'h04;
    localparam logic [7:0] OP_INNER     = 8'h05;
    localparam logic [7:0] OP_LOW_OUTER = 8'h06;
    localparam logic [7:0] OP_LOW_INNER = 8'h07;
    localparam logic [7:0] OP_ROI_READY = 8'h08;
    localparam logic [7:0] OP_FLAG      = 8'h09;
    localparam logic [7:0] OP_LATENCY   = 8'h0A;
    localparam logic [7:0] OP_MEASURE   = 8'h0B;
    localparam logic [7:0] OP_TRAIN     = 8'h0C;
    localparam logic [7:0] OP_SOLID     = 8'h0D;
    localparam logic [7:0] OP_TURNS     = 8'h0E;
    localparam logic [7:0] OP_END       = 8'h0F;

    localparam logic [3:0] RECORD_CROSSING = 4'h1;
    localparam logic [3:0] RECORD_ROI      = 4'h2;
    localparam logic [3:0] RECORD_ORBIT    = 4'h3;
    localparam logic [3:0] RECORD_FLAG     = 4'h4;
    localparam logic [3:0] RECORD_COUNT    = 4'hF;

    localparam int KEEP   = 0;
    localparam int DROP   = 1;
    localparam int EITHER = 2;
    localparam int CUT    = 3;
    localparam int LOST   = 4;

    localparam int BROADCAST_DELAY = 24;
    localparam int IDLE_LATENCY    = 11;
    localparam int LATENCY_LIMIT   = 13;
    localparam int RATE_LIMIT      = 28;
    localparam int FLAG_EDGES      = 8;
    localparam int FALL_EDGES      = 2;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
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
    logic         scan_en;
    logic         test_mode;
    logic [31:0]  scan_in;
    logic [31:0]  scan_out;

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
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------

    real period_ns = 0.891;
    real high_ns;
    real low_ns;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        low_ns  = period_ns - high_ns;
        forever begin
            #(low_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Case memories
    // ------------------------------------------------------------------------

    logic [319:0] stim_mem   [STIM_MAX];
    logic [275:0] expect_mem [EXPECT_MAX];

    // events by kind
    int           reset_first [EVENT_MAX];
    int           reset_last  [EVENT_MAX];
    int           reset_count;
    int           strobe_edge [EVENT_MAX];
    int           strobe_count;
    int           train_first  [EVENT_MAX];
    int           train_count  [EVENT_MAX];
    int           train_period [EVENT_MAX];
    int           trains;
    int           orbit_edge  [EVENT_MAX];
    int           orbit_count;
    int           ready_edge  [EVENT_MAX];
    logic         ready_level [EVENT_MAX];
    int           ready_count;
    int           flag_edge   [EVENT_MAX];
    int           flag_bit    [EVENT_MAX];
    logic         flag_must   [EVENT_MAX];
    int           flag_count;
    int           orbit_start [EVENT_MAX];
    int           orbit_starts;

    // beats and ready-low windows per stream (0 outer, 1 inner)
    logic [255:0] beat_word   [2][BEAT_MAX];
    int           beat_offer  [2][BEAT_MAX];
    int           beat_accept [2][BEAT_MAX];
    int           beat_count  [2];
    int           low_first   [2][EVENT_MAX];
    int           low_last    [2][EVENT_MAX];
    int           low_count   [2];

    // crossings
    int           crossing_bcid     [CROSSING_MAX];
    int           crossing_outcome  [CROSSING_MAX];
    int           crossing_open     [CROSSING_MAX];
    int           crossing_close    [CROSSING_MAX];
    int           crossing_expected [CROSSING_MAX];
    int           crossing_received [CROSSING_MAX];
    int           crossing_last     [CROSSING_MAX];
    int           crossing_count;

    // expected ROIs
    logic [255:0] roi_word    [EXPECT_MAX];
    int           roi_crossing [EXPECT_MAX];
    int           roi_next    [EXPECT_MAX];
    logic         roi_taken   [EXPECT_MAX];
    int           roi_count;
    int           roi_first   [int];

    int           end_edge;
    int           watchdog_edge;
    int           latency_crossing = -1;

    // measured windows of crossings
    int           window_first  [WINDOW_MAX];
    int           window_last   [WINDOW_MAX];
    string        window_figure [WINDOW_MAX];
    int           window_start  [WINDOW_MAX];
    int           window_other  [WINDOW_MAX];
    int           windows;

    // crossings whose ROIs leave without an idle cycle
    int           solid_first [SOLID_MAX];
    int           solid_last  [SOLID_MAX];
    int           solids;
    logic         solid_reported [int];

    // crossings whose tiles take turns at the port, by crossing and tile
    logic         turns      [int];
    int           turns_last [int];
    int           tile_rois  [int];
    int           tile_sent  [int];

    string        test_name;
    string        case_name;
    string        case_folder = "tests/cases";

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    int errors = 0;
    int edge_number = 0;

    // Mismatches are listed first and $error comes once at the end, because
    // a simulator may stop at the first $error before the verdict is printed.
    task automatic fail(input string message);
        errors++;
        $display("ERROR edge %0d: %s", edge_number, message);
        if (errors >= ERROR_LIMIT) begin
            $display("%s: stopped after %0d errors", case_name, errors);
            $display("BENCH FAIL");
            $error("%0d mismatches against the model", errors);
            $finish;
        end
    endtask

    function automatic string roi_text(input logic [255:0] word);
        return $sformatf("bcid %0d bin %0d offset %0d slot %0d index %0d flags %0d/%0d layers %h",
                         word[235:224], word[239:236], word[241:240], word[244:242],
                         word[249:245], word[251:250], word[253:252], word[223:0]);
    endfunction

    // ------------------------------------------------------------------------
    // Loading a case
    // ------------------------------------------------------------------------

    task automatic load_case();
        int position;
        int stream;
        logic [319:0] record;
        logic [7:0] op;
        logic [255:0] data;
        int edge_value;
        int argument;
        int entries;
        logic [275:0] entry;
        int key;
        int last_in_chain;
        int crossing;

        reset_count  = 0;
        strobe_count = 0;
        trains       = 0;
        orbit_count  = 0;
        ready_count  = 0;
        flag_count   = 0;
        orbit_starts = 0;
        beat_count   = '{0, 0};
        low_count    = '{0, 0};
        end_edge     = 0;
        windows      = 0;
        solids       = 0;

        $readmemh({case_folder, "/", case_name, ".stim.hex"}, stim_mem);
        $readmemh({case_folder, "/", case_name, ".expect.hex"}, expect_mem);

        // stimulus
        for (position = 0; position < STIM_MAX; position++) begin
            record = stim_mem[position];
            if ($isunknown(record) || record[39:32] == 8'h00) begin
                fail($sformatf("%s/%s.stim.hex missing or without an end record", case_folder, case_name));
                break;
            end
            edge_value = int'(record[31:0]);
            op         = record[39:32];
            argument   = int'(record[63:40]);
            data       = {record[79:64], record[319:80]};
            case (op)
                OP_RESET: begin
                    reset_first[reset_count] = edge_value;
                    reset_last[reset_count]  = edge_value + argument - 1;
                    reset_count++;
                end
                OP_STROBE: begin
                    strobe_edge[strobe_count] = edge_value;
                    strobe_count++;
                end
                OP_TRAIN: begin
                    train_first[trains]  = edge_value;
                    train_count[trains]  = argument;
                    train_period[trains] = int'(record[79:64]);
                    trains++;
                end
                OP_ORBIT: begin
                    orbit_edge[orbit_count] = edge_value;
                    orbit_count++;
                end
                OP_OUTER, OP_INNER: begin
                    stream = (op == OP_OUTER) ? 0 : 1;
                    beat_word[stream][beat_count[stream]]   = data;
                    beat_offer[stream][beat_count[stream]]  = edge_value;
                    beat_accept[stream][beat_count[stream]] = argument;
                    beat_count[stream]++;
                end
                OP_LOW_OUTER, OP_LOW_INNER: begin
                    stream = (op == OP_LOW_OUTER) ? 0 : 1;
                    low_first[stream][low_count[stream]] = edge_value;
                    low_last[stream][low_count[stream]]  = argument;
                    low_count[stream]++;
                end
                OP_ROI_READY: begin
                    ready_edge[ready_count]  = edge_value;
                    ready_level[ready_count] = record[40];
                    ready_count++;
                end
                // only the first causes after each reset; the expectations
                // list the first cause in each orbit
                OP_FLAG: ;
                OP_LATENCY: latency_crossing = argument;
                OP_MEASURE: begin
                    if (windows < WINDOW_MAX) begin
                        window_first[windows]  = argument;
                        window_last[windows]   = int'(record[79:64]);
                        window_figure[windows] = figure_name(record[83:80]);
                        window_start[windows]  = 0;
                        window_other[windows]  = 0;
                    end
                    windows++;
                end
                OP_TURNS: turns[argument] = 1'b1;
                OP_SOLID: begin
                    if (solids < SOLID_MAX) begin
                        solid_first[solids] = argument;
                        solid_last[solids]  = int'(record[79:64]);
                    end
                    solids++;
                end
                OP_END: begin
                    end_edge      = edge_value;
                    watchdog_edge = argument;
                end
                default: fail($sformatf("unknown stimulus record %h", record));
            endcase
            if (op == OP_END)
                break;
        end

        // expected crossings and ROIs
        entry = expect_mem[0];
        if ($isunknown(entry) || entry[3:0] != RECORD_COUNT) begin
            fail($sformatf("%s/%s.expect.hex missing or without a count record", case_folder, case_name));
            entries = 0;
        end else begin
            entries = int'(entry[35:4]);
        end
        // crossings without a record are kept and form no ROI
        for (position = 0; position < CROSSING_MAX; position++) begin
            crossing_outcome[position]  = KEEP;
            crossing_bcid[position]     = 0;
            crossing_open[position]     = 0;
            crossing_close[position]    = 0;
            crossing_expected[position] = 0;
            crossing_received[position] = 0;
            crossing_last[position]     = 0;
        end
        crossing_count = 0;
        roi_count = 0;
        for (position = 1; position <= entries; position++) begin
            entry = expect_mem[position];
            if (entry[3:0] == RECORD_CROSSING) begin
                crossing = int'(entry[19:4]);
                if (crossing < crossing_count || crossing >= CROSSING_MAX) begin
                    fail("crossing records out of order");
                    break;
                end
                crossing_outcome[crossing]  = int'(entry[23:20]);
                crossing_bcid[crossing]     = int'(entry[35:24]);
                crossing_open[crossing]     = int'(entry[59:36]);
                crossing_close[crossing]    = int'(entry[83:60]);
                crossing_expected[crossing] = int'(entry[99:84]);
                crossing_count = crossing + 1;
            end else if (entry[3:0] == RECORD_ROI) begin
                roi_word[roi_count]     = entry[275:20];
                roi_crossing[roi_count] = int'(entry[19:4]);
                key = int'(entry[19:4]) * 16 + int'(entry[259:256]);
                tile_rois[key] = tile_rois.exists(key) ? tile_rois[key] + 1 : 1;
                roi_next[roi_count]     = -1;
                roi_taken[roi_count]    = 1'b0;
                key = roi_key(entry[275:20]);
                if (roi_first.exists(key)) begin
                    last_in_chain = roi_first[key];
                    while (roi_next[last_in_chain] >= 0)
                        last_in_chain = roi_next[last_in_chain];
                    roi_next[last_in_chain] = roi_count;
                end else begin
                    roi_first[key] = roi_count;
                end
                roi_count++;
            end else if (entry[3:0] == RECORD_ORBIT) begin
                orbit_start[orbit_starts] = int'(entry[27:4]);
                orbit_starts++;
            end else if (entry[3:0] == RECORD_FLAG) begin
                flag_edge[flag_count] = int'(entry[27:4]);
                flag_bit[flag_count]  = int'(entry[29:28]);
                flag_must[flag_count] = entry[30];
                flag_count++;
            end else begin
                fail("unknown expectation record");
            end
        end
        if (reset_count >= EVENT_MAX || strobe_count >= EVENT_MAX || orbit_count >= EVENT_MAX
                || trains >= EVENT_MAX || windows > WINDOW_MAX || solids > SOLID_MAX
                || ready_count >= EVENT_MAX || flag_count >= EVENT_MAX || orbit_starts >= EVENT_MAX
                || low_count[0] >= EVENT_MAX || low_count[1] >= EVENT_MAX
                || beat_count[0] >= BEAT_MAX || beat_count[1] >= BEAT_MAX
                || crossing_count >= CROSSING_MAX || roi_count >= EXPECT_MAX)
            fail("case larger than the testbench's tables");
        $display("case %s: %0d edges, %0d crossings, %0d ROIs, %0d outer and %0d inner beats",
                 case_name, end_edge, crossing_count, roi_count, beat_count[0], beat_count[1]);
    endtask

    function automatic string figure_name(input logic [3:0] code);
        case (code)
            4'd1:    return "burst_cycles_per_crossing";
            4'd2:    return "tile_burst_cycles_per_crossing";
            4'd3:    return "one_tile_cycles_per_crossing";
            4'd4:    return "queue_burst_cycles_per_crossing";
            default: return "cycles_per_crossing";
        endcase
    endfunction

    function automatic int roi_key(input logic [255:0] word);
        return int'({word[235:224], word[239:236], word[244:242], word[249:245]});
    endfunction

    // ------------------------------------------------------------------------
    // Edge by edge: drive inputs, then judge what the edge will do
    // ------------------------------------------------------------------------
    // Inputs change and outputs are judged at the falling edge, so every value
    // read here is the one that the next rising edge samples. The design
    // registers rst_n, so its registers reset at the edge after each reset
    // edge, while the ready outputs fall at the reset edge itself.

    int   reset_position  = 0;
    int   strobe_position = 0;
    int   orbit_position  = 0;
    int   ready_position  = 0;
    int   flag_position   = 0;
    int   start_position  = 0;
    int   low_position [2] = '{0, 0};
    int   beat_head    [2] = '{0, 0};
    int   first_reset = -1;
    int   last_reset = -1;
    logic reset_now;
    logic reset_before  = 1'b0;
    logic reset_earlier = 1'b0;
    int   cleared_edge  = -1;
    logic transferred   = 1'b0;
    logic flag_allowed [4];
    int   flag_due     [4];
    logic [3:0] flags_before = 4'b0;
    logic roi_held = 1'b0;
    logic [255:0] roi_held_word;
    int   last_transfer = 0;
    int   latency = -1;
    int   tile_order [16];

    function automatic logic [255:0] beat_data(input int stream);
        int head;
        head = beat_head[stream];
        if (head < beat_count[stream])
            return beat_word[stream][head];
        if (head > 0)
            return beat_word[stream][head - 1];
        return '0;
    endfunction

    task automatic drive(input int edge_value);
        int stream;
        logic valid;

        // reset
        while (reset_position < reset_count && reset_last[reset_position] < edge_value)
            reset_position++;
        reset_now = (reset_position < reset_count && reset_first[reset_position] <= edge_value);
        rst_n = !reset_now;

        // strobe and orbit reset
        while (strobe_position < strobe_count && strobe_edge[strobe_position] < edge_value)
            strobe_position++;
        xing_strobe = (strobe_position < strobe_count && strobe_edge[strobe_position] == edge_value);
        for (int train = 0; train < trains; train++)
            if (edge_value >= train_first[train]
                    && (edge_value - train_first[train]) % train_period[train] == 0
                    && (edge_value - train_first[train]) / train_period[train] < train_count[train])
                xing_strobe = 1'b1;
        while (orbit_position < orbit_count && orbit_edge[orbit_position] < edge_value)
            orbit_position++;
        orbit_rst = (orbit_position < orbit_count && orbit_edge[orbit_position] == edge_value);

        // ROI ready
        while (ready_position < ready_count && ready_edge[ready_position] <= edge_value) begin
            roi_ready = ready_level[ready_position];
            ready_position++;
        end

        // hit streams; data is never idle, so a beat taken without valid shows
        for (stream = 0; stream < 2; stream++) begin
            valid = (beat_head[stream] < beat_count[stream]
                     && beat_offer[stream][beat_head[stream]] <= edge_value);
            if (stream == 0) begin
                ohit_valid = valid;
                ohit_data  = beat_data(0);
            end else begin
                ihit_valid = valid;
                ihit_data  = beat_data(1);
            end
        end
    endtask

    task automatic judge_streams(input int edge_value);
        int stream;
        logic ready;
        logic valid;
        logic expected;
        for (stream = 0; stream < 2; stream++) begin
            ready = (stream == 0) ? ohit_ready : ihit_ready;
            valid = (stream == 0) ? ohit_valid : ihit_valid;
            while (low_position[stream] < low_count[stream]
                   && low_last[stream][low_position[stream]] < edge_value)
                low_position[stream]++;
            expected = !(low_position[stream] < low_count[stream]
                         && low_first[stream][low_position[stream]] <= edge_value);
            if ($isunknown(ready))
                fail($sformatf("%s ready unknown", stream == 0 ? "ohit" : "ihit"));
            else if (ready !== expected)
                fail($sformatf("%s_ready %b, expected %b", stream == 0 ? "ohit" : "ihit",
                               ready, expected));
            if (valid && ready === 1'b1 && !reset_now) begin
                if (beat_accept[stream][beat_head[stream]] != edge_value)
                    fail($sformatf("%s beat %0d accepted at edge %0d, expected %0d",
                                   stream == 0 ? "outer" : "inner", beat_head[stream],
                                   edge_value, beat_accept[stream][beat_head[stream]]));
                beat_head[stream]++;
            end
        end
    endtask

    task automatic take_roi(input int edge_value, input logic [255:0] word);
        int key;
        int candidate;
        int chosen;
        int unmatched;
        int crossing;
        int tile;
        int order;

        key = roi_key(word);
        chosen = -1;
        unmatched = -1;
        if (roi_first.exists(key)) begin
            candidate = roi_first[key];
            while (candidate >= 0) begin
                if (!roi_taken[candidate]) begin
                    if (unmatched < 0)
                        unmatched = candidate;
                    if (roi_word[candidate] == word) begin
                        chosen = candidate;
                        break;
                    end
                end
                candidate = roi_next[candidate];
            end
        end
        if (chosen < 0) begin
            if (unmatched >= 0)
                fail($sformatf("ROI differs from the model\n  seen     %s\n  expected %s",
                               roi_text(word), roi_text(roi_word[unmatched])));
            else if (roi_first.exists(key))
                fail($sformatf("ROI taken twice: %s", roi_text(word)));
            else
                fail($sformatf("ROI that the model does not form: %s", roi_text(word)));
            return;
        end

        roi_taken[chosen] = 1'b1;
        crossing = roi_crossing[chosen];
        if (crossing_open[crossing] < cleared_edge)
            fail($sformatf("ROI of crossing %0d, which the reset at edge %0d cleared: %s",
                           crossing, cleared_edge, roi_text(word)));
        crossing_received[crossing]++;
        crossing_last[crossing] = edge_value;

        // throughput windows: from the first ROI of the first measured crossing
        // to the last ROI of the last, less the ROIs of other crossings in it
        for (int window = 0; window < windows; window++) begin
            if (crossing == window_first[window] && window_start[window] == 0)
                window_start[window] = edge_value;
            if (window_start[window] != 0
                    && crossing_received[window_last[window]] < crossing_expected[window_last[window]]
                    && (crossing < window_first[window] || crossing > window_last[window]))
                window_other[window]++;
        end
        if (crossing_close[crossing] == 0 || crossing_close[crossing] >= edge_value)
            fail($sformatf("ROI of crossing %0d before the crossing closed", crossing));

        // per tile: crossing, then inner hit, then slot
        tile = int'(word[239:236]);
        if (turns.exists(crossing))
            judge_turns(crossing, tile);
        order = (crossing << 8) | (int'(word[249:245]) << 3) | int'(word[244:242]);
        if (order <= tile_order[tile])
            fail($sformatf("tile %0d out of order: %s", tile, roi_text(word)));
        tile_order[tile] = order;
    endtask

    // Once every tile of the crossing has sent two ROIs, a tile must not be
    // granted twice in a row while another still has ROIs to send.
    task automatic judge_turns(input int crossing, input int tile);
        logic started;
        int   waiting;
        started = 1'b1;
        waiting = -1;
        for (int other = 0; other < 16; other++) begin
            if (!tile_rois.exists(crossing * 16 + other))
                continue;
            if (!tile_sent.exists(crossing * 16 + other))
                tile_sent[crossing * 16 + other] = 0;
            if (tile_sent[crossing * 16 + other] < 2)
                started = 1'b0;
            if (other != tile && tile_sent[crossing * 16 + other] < tile_rois[crossing * 16 + other])
                waiting = other;
        end
        if (started && waiting >= 0 && turns_last.exists(crossing) && turns_last[crossing] == tile)
            fail($sformatf("tile %0d granted twice in a row while tile %0d had ROIs of crossing %0d",
                           tile, waiting, crossing));
        tile_sent[crossing * 16 + tile]++;
        turns_last[crossing] = tile;
    endtask

    task automatic judge_rois(input int edge_value);
        transferred = 1'b0;
        if ($isunknown(roi_valid)) begin
            fail("roi_valid unknown");
            return;
        end
        if (reset_earlier) begin
            if (roi_valid)
                fail("roi_valid high after the block was reset");
            roi_held = 1'b0;
            return;
        end
        if (roi_held) begin
            if (!roi_valid)
                fail("roi_valid fell while roi_ready was low");
            else if (roi_data !== roi_held_word)
                fail("roi_data changed while roi_ready was low");
        end
        roi_held = 1'b0;
        if (roi_valid) begin
            if ($isunknown(roi_data))
                fail("roi_data unknown while roi_valid");
            else if (roi_ready) begin
                last_transfer = edge_value;
                transferred = 1'b1;
                take_roi(edge_value, roi_data);
            end else begin
                roi_held = 1'b1;
                roi_held_word = roi_data;
            end
        end

        // latency of the single pair on an idle engine
        if (latency_crossing >= 0 && latency < 0 && crossing_close[latency_crossing] > 0
                && edge_value > crossing_close[latency_crossing] && roi_valid)
            latency = (edge_value - 1) - crossing_close[latency_crossing] - BROADCAST_DELAY;
    endtask

    // Between the first and the last ROI of a solid crossing the port must
    // not idle while roi_ready is high.
    task automatic judge_solid(input int edge_value);
        for (int window = 0; window < solids; window++)
            for (int crossing = solid_first[window]; crossing <= solid_last[window]; crossing++)
                if (crossing_received[crossing] > 0
                        && crossing_received[crossing] < crossing_expected[crossing]
                        && roi_ready && !transferred && !solid_reported.exists(crossing)) begin
                    fail($sformatf("port idle with %0d of %0d ROIs of crossing %0d sent",
                                   crossing_received[crossing], crossing_expected[crossing],
                                   crossing));
                    solid_reported[crossing] = 1'b1;
                end
    endtask

    // A flag shows the causes of the current orbit. The orbit reset applied
    // at strobe edge C ends the old orbit at edge C+2. From then on only a
    // cause judged after C, or the crossing that C opens, may set a flag.
    task automatic note_flag(input int position);
        int bit_index;
        int due;
        bit_index = flag_bit[position];
        due = flag_edge[position] + FLAG_EDGES + 1;
        flag_allowed[bit_index] = 1'b1;
        if (flag_must[position] && (flag_due[bit_index] == 0 || due < flag_due[bit_index]))
            flag_due[bit_index] = due;
    endtask

    task automatic open_orbit(input int start);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            flag_allowed[bit_index] = 1'b0;
            flag_due[bit_index] = 0;
        end
        for (int position = flag_position - 1; position >= 0 && flag_edge[position] >= start; position--)
            if (flag_edge[position] > last_reset && (flag_edge[position] > start || flag_bit[position] == 1))
                note_flag(position);
    endtask

    task automatic judge_flags(input int edge_value);
        int   bit_index;
        logic fall;
        if (reset_earlier) begin
            for (bit_index = 0; bit_index < 4; bit_index++) begin
                flag_allowed[bit_index] = 1'b0;
                flag_due[bit_index] = 0;
            end
        end
        while (flag_position < flag_count && flag_edge[flag_position] < edge_value) begin
            if (flag_edge[flag_position] > last_reset)
                note_flag(flag_position);
            flag_position++;
        end
        fall = 1'b0;
        while (start_position < orbit_starts && orbit_start[start_position] + FALL_EDGES < edge_value) begin
            open_orbit(orbit_start[start_position]);
            if (orbit_start[start_position] + FALL_EDGES == edge_value - 1)
                fall = 1'b1;
            start_position++;
        end
        if ($isunknown(stat_err)) begin
            fail("stat_err unknown");
            return;
        end
        if (reset_earlier) begin
            if (stat_err != 4'b0)
                fail($sformatf("stat_err %b after the block was reset", stat_err));
            flags_before = 4'b0;
            return;
        end

        // A flag's miss is reported once an orbit, so that the run still
        // reaches its final checks and figures.
        for (bit_index = 0; bit_index < 4; bit_index++) begin
            if (stat_err[bit_index] && !flag_allowed[bit_index]) begin
                fail($sformatf("stat_err[%0d] set without a cause in its orbit", bit_index));
                flag_allowed[bit_index] = 1'b1;
            end
            if (!stat_err[bit_index] && flag_due[bit_index] != 0 && edge_value >= flag_due[bit_index]) begin
                fail($sformatf("stat_err[%0d] not set within %0d edges", bit_index, FLAG_EDGES));
                flag_due[bit_index] = 0;
            end
            if (!stat_err[bit_index] && flags_before[bit_index] && !fall)
                fail($sformatf("stat_err[%0d] fell without a reset, or not %0d edges after an orbit reset",
                               bit_index, FALL_EDGES));
        end
        flags_before = stat_err;
    endtask

    // The design's assertions wait for the end of the first reset, since
    // the registered resets inside it hold random values until then.
    logic assertions_on = 1'b0;

    // scan_out is not judged, because the placed netlists drive it from
    // their scan chains while the RTL ties it low.
    task automatic step(input int edge_value);
        edge_number = edge_value;
        drive(edge_value);
        if (reset_earlier) begin
            cleared_edge = edge_value - 1;
            for (int tile = 0; tile < 16; tile++)
                tile_order[tile] = -1;
        end

        // Registers hold random values until the first reset has acted.
        if (first_reset >= 0 && edge_value > first_reset)
            judge_streams(edge_value);
        if (first_reset >= 0 && edge_value > first_reset + 1) begin
            judge_rois(edge_value);
            judge_solid(edge_value);
            judge_flags(edge_value);
        end
        if (first_reset >= 0 && !reset_now && !assertions_on) begin
            $asserton;
            assertions_on = 1'b1;
        end
        reset_earlier = reset_before;
        reset_before = reset_now;
        if (reset_now) begin
            if (first_reset < 0)
                first_reset = edge_value;
            last_reset = edge_value;
        end
    endtask

    // ------------------------------------------------------------------------
    // End of a run
    // ------------------------------------------------------------------------

    function automatic logic settled();
        for (int crossing = 0; crossing < crossing_count; crossing++)
            if (crossing_outcome[crossing] == KEEP
                    && crossing_received[crossing] != crossing_expected[crossing])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic final_checks();
        int missing;
        int stream;
        int span;
        int measured;
        int last;
        missing = 0;
        for (int crossing = 0; crossing < crossing_count; crossing++) begin
            case (crossing_outcome[crossing])
                KEEP:
                    if (crossing_received[crossing] != crossing_expected[crossing]) begin
                        missing++;
                        if (missing <= 5)
                            fail($sformatf("crossing %0d (BCID %0d): %0d of %0d ROIs",
                                           crossing, crossing_bcid[crossing],
                                           crossing_received[crossing],
                                           crossing_expected[crossing]));
                    end
                EITHER:
                    if (crossing_received[crossing] != 0
                            && crossing_received[crossing] != crossing_expected[crossing])
                        fail($sformatf("crossing %0d (BCID %0d) split: %0d of %0d ROIs",
                                       crossing, crossing_bcid[crossing],
                                       crossing_received[crossing],
                                       crossing_expected[crossing]));
                default: ;
            endcase
        end
        for (stream = 0; stream < 2; stream++)
            if (beat_head[stream] != beat_count[stream])
                fail($sformatf("%0d %s beats never accepted", beat_count[stream] - beat_head[stream],
                               stream == 0 ? "outer" : "inner"));

        // figures
        if (latency_crossing >= 0) begin
            if (latency < 0)
                fail("no ROI for the latency crossing");
            else begin
                $display("FIGURE roi_latency %0d", latency);
                if (latency > LATENCY_LIMIT)
                    fail($sformatf("ROI latency %0d above the limit of %0d", latency, LATENCY_LIMIT));
                else if (latency != IDLE_LATENCY)
                    fail($sformatf("ROI latency %0d, the idle schedule gives %0d", latency, IDLE_LATENCY));
            end
        end
        for (int window = 0; window < windows; window++) begin
            last = window_last[window];
            measured = last - window_first[window] + 1;
            span = crossing_last[last] - window_start[window] + 1 - window_other[window];
            if (window_start[window] == 0 || crossing_received[last] != crossing_expected[last])
                fail($sformatf("measured crossings %0d to %0d incomplete", window_first[window], last));
            else if (span % measured == 0)
                $display("FIGURE %s %0d", window_figure[window], span / measured);
            else
                $display("FIGURE %s %.2f", window_figure[window], real'(span) / real'(measured));
            if (span > RATE_LIMIT * measured)
                fail($sformatf("%0d cycles for %0d crossings, above %0d a crossing", span,
                               measured, RATE_LIMIT));
        end
    endtask

    // ------------------------------------------------------------------------
    // Figures of the stalls run
    // ------------------------------------------------------------------------

    // The stalls run is the sustained load under random roi_ready stalls. It
    // gives the stalls that it applied and what it compared with the model.
    task automatic stall_figures();
        logic level;
        int   fallen;
        int   stalls;
        int   stall_edges;
        int   crossings;
        int   rois;

        level       = 1'b1;
        fallen      = 0;
        stalls      = 0;
        stall_edges = 0;
        for (int position = 0; position < ready_count; position++) begin
            if (!ready_level[position] && level) begin
                stalls++;
                fallen = ready_edge[position];
            end else if (ready_level[position] && !level) begin
                stall_edges += ready_edge[position] - fallen;
            end
            level = ready_level[position];
        end
        if (!level)
            stall_edges += edge_number - fallen + 1;

        crossings = 0;
        rois      = 0;
        for (int crossing = 0; crossing < crossing_count; crossing++) begin
            if (crossing_outcome[crossing] == KEEP && crossing_expected[crossing] > 0)
                crossings++;
            rois += crossing_received[crossing];
        end
        $display("FIGURE stalls %0d", stalls);
        $display("FIGURE stall_edges %0d", stall_edges);
        $display("FIGURE crossings %0d", crossings);
        $display("FIGURE rois %0d", rois);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        int seed;
        int edge_value;

        $assertoff;
        rst_n       = 1'b0;
        ohit_valid  = 1'b0;
        ohit_data   = '0;
        ihit_valid  = 1'b0;
        ihit_data   = '0;
        xing_strobe = 1'b0;
        orbit_rst   = 1'b0;
        roi_ready   = 1'b1;
        scan_en     = 1'b0;
        test_mode   = 1'b0;
        scan_in     = '0;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            flag_allowed[bit_index] = 1'b0;
            flag_due[bit_index] = 0;
        end
        for (int tile = 0; tile < 16; tile++)
            tile_order[tile] = -1;

        if (!$value$plusargs("test=%s", test_name)) begin
            $display("no +test= given");
            $display("BENCH FAIL");
            $error("no +test= given");
            $finish;
        end
        case_name = test_name;
        void'($value$plusargs("cases=%s", case_folder));
        if ($value$plusargs("seed=%d", seed) && test_name == "random")
            case_name = $sformatf("%s_%0d", test_name, seed);
        load_case();

        edge_value = 1;
        step(edge_value);
        forever begin
            @(negedge clk);
            edge_value++;
            step(edge_value);
            if (edge_value >= end_edge && settled() && edge_value - last_transfer > QUIET_EDGES)
                break;
            if (edge_value >= watchdog_edge) begin
                fail($sformatf("watchdog: ROIs still missing at edge %0d", edge_value));
                break;
            end
        end

        final_checks();
        if (test_name == "stalls")
            stall_figures();
        $display("%s: %0d edges, %0d ROIs, %0d errors", case_name, edge_number, roi_count, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d mismatches against the model", errors);
        end
        $finish;
    end

endmodule
