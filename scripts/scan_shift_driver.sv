// ============================================================================
// scan_shift_driver.sv    Shifts patterns through scan chains and checks them
// ============================================================================

module scan_shift_driver #(
    parameter int CHAINS = 2
) (
    output logic              clk,
    output logic              rst_n,
    output logic              scan_en,
    output logic              test_mode,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    timeunit 1ns;
    timeprecision 1ps;

    // shift clock of 100 MHz
    localparam realtime HALF_PERIOD = 5ns;

    // bits seen at the output of every chain beyond its length
    localparam int TAIL = 256;

    int          length     [CHAINS];
    int          inversions [CHAINS];
    int          arrival    [CHAINS];
    int          compared   [CHAINS];
    int          mismatches [CHAINS];
    logic [CHAINS-1:0] sent [];
    logic [31:0] state      [CHAINS];
    int          longest;
    int          shifts;

    initial begin
        clk = 1'b0;
        forever #HALF_PERIOD clk = ~clk;
    end

    // chain table
    initial begin
        string table_file;
        int    file;
        int    chain;
        int    flops;
        int    inverts;
        int    rows;
        int    passed;
        int    failed;

        rst_n     = 1'b1;
        scan_en   = 1'b1;
        test_mode = 1'b1;
        scan_in   = 'x;

        if (!$value$plusargs("chains=%s", table_file)) begin
            $fatal(1, "no chain table given (+chains=FILE)");
        end
        file = $fopen(table_file, "r");
        if (file == 0) begin
            $fatal(1, "cannot read chain table %s", table_file);
        end
        for (int k = 0; k < CHAINS; k++) begin
            length[k] = -1;
        end
        rows = 0;
        while ($fscanf(file, "%d %d %d", chain, flops, inverts) == 3) begin
            if (chain < 0 || chain >= CHAINS || flops < 1) begin
                $fatal(1, "bad row in %s: %0d %0d %0d", table_file, chain, flops, inverts);
            end
            length[chain]     = flops;
            inversions[chain] = inverts;
            rows++;
        end
        $fclose(file);
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (length[k] < 0) begin
                $fatal(1, "chain %0d missing from %s", k, table_file);
            end
            longest = (length[k] > longest) ? length[k] : longest;
        end

        // pseudo-random pattern, one 32-bit LFSR a chain
        shifts = longest + TAIL;
        sent = new[shifts];
        for (int k = 0; k < CHAINS; k++) begin
            state[k]      = 32'hACE1_0001 + 32'(k) * 32'h9E37_79B9;
            arrival[k]    = -1;
            compared[k]   = 0;
            mismatches[k] = 0;
        end
        for (int t = 0; t < shifts; t++) begin
            for (int k = 0; k < CHAINS; k++) begin
                state[k] = {state[k][30:0], state[k][31] ^ state[k][21] ^ state[k][1] ^ state[k][0]};
                sent[t][k] = state[k][0];
            end
        end

        // shift: scan_in changes on the falling edge, scan_out is read
        // there after each rising edge. The edge before the first falling
        // one shifts in an unknown, which keeps the first arrival exact.
        @(negedge clk);
        for (int t = 0; t < shifts; t++) begin
            scan_in = sent[t];
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                logic expected;
                if (arrival[k] < 0 && !$isunknown(scan_out[k])) begin
                    arrival[k] = t + 1;
                end
                if (t + 1 >= length[k]) begin
                    expected = sent[t + 1 - length[k]][k] ^ inversions[k][0];
                    compared[k]++;
                    if (scan_out[k] !== expected) begin
                        if (mismatches[k] < 4) begin
                            $display("chain %0d: shift %0d gave %b, expected %b", k, t + 1, scan_out[k], expected);
                        end
                        mismatches[k]++;
                    end
                end
            end
        end

        // verdict of each chain
        passed = 0;
        failed = 0;
        for (int k = 0; k < CHAINS; k++) begin
            string polarity;
            polarity = inversions[k][0] ? "inverted" : "true";
            if (arrival[k] == length[k] && mismatches[k] == 0 && compared[k] >= TAIL) begin
                passed++;
                $display("pass  chain %2d: %5d flops, first bit out after %5d shifts, %s, %0d bits compared",
                         k, length[k], arrival[k], polarity, compared[k]);
            end else if (arrival[k] < 0) begin
                failed++;
                $display("FAIL  chain %2d: %5d flops, no known bit out in %0d shifts, %s, %0d of %0d bits wrong",
                         k, length[k], shifts, polarity, mismatches[k], compared[k]);
            end else begin
                failed++;
                $display("FAIL  chain %2d: %5d flops, first bit out after %5d shifts, %s, %0d of %0d bits wrong",
                         k, length[k], arrival[k], polarity, mismatches[k], compared[k]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $error("scan shift failed on %0d chains", failed);
        end
        $finish;
    end

endmodule
