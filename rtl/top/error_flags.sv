// ============================================================================
// error_flags.sv    Sticky error flags at the east edge
// ============================================================================

module error_flags (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       beat_dropped,
    input  logic       crossing_dropped,
    input  logic       hits_dropped,
    input  logic       config_dropped,

    output logic [3:0] stat_err
);

    // Events are registered in the west block and cross the die in the next
    // cycle, well inside the eight edges that a flag may take.
    logic [3:0] events;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            events <= '0;
        end else begin
            events <= {config_dropped, hits_dropped, crossing_dropped, beat_dropped};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_err <= '0;
        end else begin
            stat_err <= stat_err | events;
        end
    end

endmodule
