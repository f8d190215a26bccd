// ============================================================================
// beat_cost_probe.sv    Sequencer cycles of configuration beats
// ============================================================================

module beat_cost_probe;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [1:0] SWAP   = 2'd1;
    localparam logic [1:0] CONFIG = 2'd2;
    localparam int         WRITES = 41;

    malabo_roi_tb bench ();

    // ------------------------------------------------------------------------
    // Sequencer, RTL only
    // ------------------------------------------------------------------------

    logic       engine_clk;
    logic       rst_n;
    logic       idle_state;
    logic       loaded;
    logic       config_due;
    logic       all_idle;
    logic       item_valid;
    logic [1:0] item_kind;

    assign engine_clk   = bench.dut.broadcast_phase.clk;
    assign rst_n        = bench.dut.broadcast_phase.rst_n;
    assign idle_state   = bench.dut.broadcast_phase.state == 0;
    assign loaded       = bench.dut.broadcast_phase.loaded;
    assign config_due   = bench.dut.broadcast_phase.config_due;
    assign all_idle     = bench.dut.broadcast_phase.all_idle;
    assign item_valid   = bench.dut.broadcast_phase.item_valid;
    assign item_kind    = bench.dut.broadcast_phase.item_kind;

    // ------------------------------------------------------------------------
    // Cost of the beats before each swap
    // ------------------------------------------------------------------------

    // The engine clock stops in a stall, so its edges count the sequencer's
    // own cycles. A beat is ready at the first edge that finds the next
    // crossing loaded and the beat due, where the swap would otherwise be
    // chosen, so the cost is the number of edges from there to the swap.
    int unsigned edge_count = 0;
    int unsigned ready_edge = 0;
    int unsigned writes     = 0;
    int unsigned waits      = 0;
    bit          ready      = 0;
    int unsigned least [WRITES];
    int unsigned most [WRITES];
    int unsigned count [WRITES];
    int unsigned waited [WRITES];

    initial begin
        for (int index = 0; index < WRITES; index++) begin
            least[index]  = '1;
            most[index]   = 0;
            count[index]  = 0;
            waited[index] = 0;
        end
    end

    // judged at the falling edge, on the values after the rising one
    always @(negedge engine_clk) begin
        if (!rst_n) begin
            ready  = 0;
            writes = 0;
            waits  = 0;
        end else begin
            edge_count++;
            if (item_valid && item_kind == CONFIG)
                writes++;
            if (item_valid && item_kind == SWAP) begin
                if (ready && writes < WRITES) begin
                    if (edge_count - ready_edge - 1 < least[writes])
                        least[writes] = edge_count - ready_edge - 1;
                    if (edge_count - ready_edge - 1 > most[writes])
                        most[writes] = edge_count - ready_edge - 1;
                    count[writes]++;
                    waited[writes] += waits;
                end
                ready  = 0;
                writes = 0;
                waits  = 0;
            end
            if (idle_state && loaded && config_due) begin
                if (!ready)
                    ready_edge = edge_count;
                ready = 1;
                if (!all_idle)
                    waits++;
            end
        end
    end

    final begin
        for (int index = 1; index < WRITES; index++) begin
            if (count[index] != 0)
                $display("FIGURE beat_cost writes %0d: least %0d, most %0d cycles over %0d swaps, %0d cycles waiting for the tiles",
                         index, least[index], most[index], count[index], waited[index]);
        end
    end

endmodule
