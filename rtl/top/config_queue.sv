// ============================================================================
// config_queue.sv    Four configuration beats tagged with their crossing
// ============================================================================

module config_queue
  import roi_pkg::*;
(
    input  logic          clk,
    input  logic          engine_clk,
    input  logic          rst_n,

    // intake side
    input  logic          push,
    input  logic [3:0]    push_ordinal,
    input  logic [243:0]  push_data,
    output logic          room,

    // sequencer side, on the engine clock
    input  logic          pop,
    output logic          head_valid,
    output logic [3:0]    head_ordinal,
    output logic [3:0]    head_count,
    output logic [239:0]  head_writes
);

    localparam int DEPTH = 4;

    logic [239:0] writes   [DEPTH];
    logic [3:0]   counts   [DEPTH];
    logic [3:0]   ordinals [DEPTH];

    logic [2:0]   write_pointer;
    logic [2:0]   read_pointer;
    logic [2:0]   used;

    assign used       = write_pointer - read_pointer;
    assign room       = ~used[2];
    assign head_valid = used != 3'd0;

    // intake side
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (push) begin
            write_pointer <= write_pointer + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            writes[write_pointer[1:0]]   <= push_data[239:0];
            counts[write_pointer[1:0]]   <= push_data[243:240];
            ordinals[write_pointer[1:0]] <= push_ordinal;
        end
    end

    // The read pointer moves on the engine clock, so a pop held through a
    // stall is taken once.
    always_ff @(posedge engine_clk) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else if (pop) begin
            read_pointer <= read_pointer + 1'b1;
        end
    end

    assign head_ordinal = ordinals[read_pointer[1:0]];
    assign head_count   = counts[read_pointer[1:0]];
    assign head_writes  = writes[read_pointer[1:0]];

    property never_overflows;
        @(posedge clk) disable iff (!rst_n)
            push |-> room;
    endproperty

    property never_underflows;
        @(posedge engine_clk) disable iff (!rst_n)
            pop |-> head_valid;
    endproperty

    assert property (never_overflows);
    assert property (never_underflows);

endmodule
