// ============================================================================
// scan_shift_top_tb.sv    Scan shift through the top's 32 chains
// ============================================================================

module scan_shift_top_tb;

    logic        clk;
    logic        rst_n;
    logic        scan_en;
    logic        test_mode;
    logic [31:0] scan_in;
    logic [31:0] scan_out;

    scan_shift_driver #(.CHAINS(32)) driver (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Functional inputs stay open: in shift every flop takes its scan input,
    // so an unknown functional input must not reach a chain.
    malabo_roi dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
