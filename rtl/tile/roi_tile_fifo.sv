// ============================================================================
// roi_tile_fifo.sv    ROI FIFO with a registered head
// ============================================================================

module roi_tile_fifo
  import roi_pkg::*;
#(
    parameter int PAYLOAD_BITS = 250
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_mode,
    input  logic [3:0]                 bin_id,

    input  logic                       write,
    input  logic [PAYLOAD_BITS-1:0]    write_payload,

    input  logic                       pop,
    output logic [255:0]               roi_data,
    output logic                       roi_valid,
    output logic                       roi_next,
    output logic                       room
);

    // The head register is the first of the ROI_FIFO_DEPTH entries and the
    // ring holds the rest.
    localparam int RING_DEPTH   = ROI_FIFO_DEPTH - 1;
    localparam int POINTER_BITS = $clog2(RING_DEPTH);
    localparam int COUNT_BITS   = $clog2(RING_DEPTH + 1);
    localparam int LOWER_BITS   = LAYERS * (2 * PHI_BITS + 2 * Z_BITS) + BCID_BITS;

    logic                          head_valid;
    logic [PAYLOAD_BITS-1:0]       head_payload;
    logic [3:0]                    head_bin;

    logic [COUNT_BITS-1:0]         ring_count;
    logic [COUNT_BITS-1:0]         ring_count_next;
    logic                          ring_held;
    logic [POINTER_BITS-1:0]       ring_read;
    logic [POINTER_BITS-1:0]       ring_write;
    logic [PAYLOAD_BITS-1:0]       ring [RING_DEPTH];

    logic                          ring_empty;
    logic                          head_free;
    logic                          head_from_ring;
    logic                          head_from_write;
    logic                          head_load;
    logic                          ring_push;

    assign ring_empty      = ~ring_held;
    assign head_free       = ~head_valid | pop;
    assign head_from_ring  = head_free & ~ring_empty;
    assign head_from_write = head_free & ring_empty & write;
    assign head_load       = head_from_ring | head_from_write;
    assign ring_push       = write & ~head_from_write;

    // ring entries
    for (genvar entry = 0; entry < RING_DEPTH; entry++) begin : g_entry
        logic                     entry_clk;
        logic [PAYLOAD_BITS-1:0]  entry_data;

        clock_gate gate (
            .clk         (clk),
            .enable      (ring_push & (ring_write == POINTER_BITS'(entry))),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= write_payload;
        end

        assign ring[entry] = entry_data;
    end

    // head
    logic                      head_clk;
    logic [PAYLOAD_BITS-1:0]   ring_head;

    always_comb begin
        ring_head = '0;
        for (int entry = 0; entry < RING_DEPTH; entry++) begin
            ring_head |= {PAYLOAD_BITS{ring_read == POINTER_BITS'(entry)}} & ring[entry];
        end
    end

    clock_gate head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_mode),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (ring_empty) begin
            head_payload <= write_payload;
        end else begin
            head_payload <= ring_head;
        end
    end

    always_ff @(posedge clk) begin
        head_bin <= bin_id;
    end

    // control
    function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
        if (pointer == POINTER_BITS'(RING_DEPTH - 1)) begin
            return '0;
        end
        return pointer + 1'b1;
    endfunction

    always_comb begin
        ring_count_next = ring_count;
        if (ring_push && !head_from_ring) begin
            ring_count_next = ring_count + 1'b1;
        end else if (head_from_ring && !ring_push) begin
            ring_count_next = ring_count - 1'b1;
        end
    end

    // The ring's occupancy is also kept as a flag register, so that the top
    // reads the head and next-entry flags straight from registers.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            ring_count <= '0;
            ring_held  <= 1'b0;
            ring_read  <= '0;
            ring_write <= '0;
        end else begin
            head_valid <= (head_valid & ~pop) | head_load;
            ring_count <= ring_count_next;
            ring_held  <= ring_count_next != '0;
            if (ring_push) begin
                ring_write <= next_pointer(ring_write);
            end
            if (head_from_ring) begin
                ring_read <= next_pointer(ring_read);
            end
        end
    end

    // port
    assign roi_data  = {2'b00, head_payload[PAYLOAD_BITS-1:LOWER_BITS], head_bin, head_payload[LOWER_BITS-1:0]};
    assign roi_valid = head_valid;
    assign roi_next  = ring_held;
    assign room      = ~head_valid | (ring_count != COUNT_BITS'(RING_DEPTH));

    // the top pops only a valid head, and a write always finds room
    property no_underflow;
        @(posedge clk) disable iff (!rst_n) pop |-> head_valid;
    endproperty

    property no_overflow;
        @(posedge clk) disable iff (!rst_n) write |-> (room || pop);
    endproperty

    property held_flag;
        @(posedge clk) disable iff (!rst_n) ring_held == (ring_count != '0);
    endproperty

    assert property (no_underflow);
    assert property (no_overflow);
    assert property (held_flag);

endmodule
