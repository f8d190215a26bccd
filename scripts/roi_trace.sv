// ============================================================================
// roi_trace.sv    Every ROI transferred at the port, written to a file
// ============================================================================

module roi_trace;

    timeunit 1ns;
    timeprecision 1ps;

    malabo_roi_tb bench ();

    string trace_name = "roi.trace";
    int    trace;
    int    written = 0;

    initial begin
        void'($value$plusargs("trace=%s", trace_name));
        trace = $fopen(trace_name, "w");
        if (trace == 0) begin
            $display("FAIL  cannot write %s", trace_name);
            $error("no trace file");
            $finish;
        end
    end

    // one line a transfer, with its edge number and ROI word
    // The port's registers take their new values after the active region of
    // the edge, so the values read here are the ones that the edge samples.
    always @(posedge bench.clk) begin
        if (bench.roi_valid === 1'b1 && bench.roi_ready === 1'b1) begin
            $fdisplay(trace, "%0d %064h", bench.edge_number, bench.roi_data);
            $fflush(trace);
            written++;
        end
    end

    final begin
        $display("TRACE %0d ROIs in %s", written, trace_name);
        $fclose(trace);
    end

endmodule
