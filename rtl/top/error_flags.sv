// ============================================================================
// error_flags.sv    Error flags of the current orbit at the east edge
// ============================================================================

module error_flags (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       beat_dropped,
    input  logic       crossing_dropped,
    input  logic       hits_dropped,
    input  logic       config_dropped,
    input  logic       orbit_start,

    output logic [3:0] stat_err
);

    // Events are registered in the west block and cross the die in the next
    // cycle, well inside the eight edges that a flag may take.
    logic [3:0] events;
    logic       orbit_started;

    // The strobe and orbit reset are registered in the west block, so an
    // orbit reset applied at strobe edge C is registered here at C+1, beside
    // the events, and the flags fall at edge C+2. The events judged at C
    // reach the flags at that edge and fall with them, except the dropped
    // crossing that C opens, which belongs to the new orbit. An event judged
    // at C+1 or later reaches the flags after the fall and stays. Dropped
    // hits come from the writers' stage one edge behind the other events, so
    // those judged at C are kept out of events at C+2 instead.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            orbit_started <= 1'b0;
        end else begin
            orbit_started <= orbit_start;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            events <= '0;
        end else begin
            events <= {config_dropped, hits_dropped & ~orbit_started, crossing_dropped, beat_dropped};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_err <= '0;
        end else if (orbit_started) begin
            stat_err <= {2'b00, events[1], 1'b0};
        end else begin
            stat_err <= stat_err | events;
        end
    end

endmodule
