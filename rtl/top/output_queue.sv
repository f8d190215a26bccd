// ============================================================================
// output_queue.sv    ROI output register and its queue at the east end
// ============================================================================

module output_queue
  import roi_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,

    input  logic          in_valid,
    input  logic [255:0]  in_data,
    input  logic          grant_valid,
    output logic          room,

    output logic [255:0]  roi_data,
    output logic          roi_valid,
    input  logic          roi_ready
);

    localparam int SPARE = OUT_QUEUE_DEPTH - 1;

    logic [255:0] spare [SPARE];
    logic [1:0]   write_pointer;
    logic [1:0]   read_pointer;
    logic [1:0]   spare_used;
    logic         spare_any;
    logic         column_valid;
    logic         head_valid;

    logic         take;
    logic         push;
    logic         pop;

    // Words behind the output register wait in the spare entries. Grants
    // stop while the queue could not hold every word already granted, so
    // roi_ready only steers the output register and the read side.
    assign spare_any = spare_used != 2'd0;
    assign take      = head_valid & roi_ready;
    assign push      = in_valid & head_valid;
    assign pop       = take & (spare_any | in_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
        end else begin
            column_valid <= grant_valid;
        end
    end

    // z-range flag
    // Bit 254 is set when a layer's z window reaches an end of the signed
    // range. The tiles send it as 0, so the word takes it here.
    localparam int LAYER_BITS  = 56;
    localparam int Z_LOW_AT    = 32;
    localparam int Z_HIGH_AT   = 44;

    logic         z_edge;
    logic [255:0] in_word;

    always_comb begin
        z_edge = 1'b0;
        for (int layer = 0; layer < LAYERS; layer++) begin
            if (in_data[LAYER_BITS*layer+Z_LOW_AT +: Z_BITS] == {1'b1, {(Z_BITS-1){1'b0}}}) begin
                z_edge = 1'b1;
            end
            if (in_data[LAYER_BITS*layer+Z_HIGH_AT +: Z_BITS] == {1'b0, {(Z_BITS-1){1'b1}}}) begin
                z_edge = 1'b1;
            end
        end
    end

    assign in_word = {in_data[255], z_edge, in_data[253:0]};

    assign room = ({1'b0, spare_used} + {2'b0, head_valid} + {2'b0, grant_valid} + {2'b0, column_valid}) < 3'(OUT_QUEUE_DEPTH);

    // output register
    // Both words are formed from registers, and roi_ready only picks one of
    // them, because the port leaves little of the cycle. The port's valid
    // register drives nothing else, and head_valid is its copy for the queue.
    logic [255:0] taken_data;
    logic [255:0] held_data;
    logic         taken_valid;
    logic         held_valid;

    logic [255:0] spare_head;

    always_comb begin
        spare_head = '0;
        for (int entry = 0; entry < SPARE; entry++) begin
            if (read_pointer == 2'(entry)) begin
                spare_head = spare[entry];
            end
        end
    end

    assign taken_data  = spare_any ? spare_head : in_word;
    assign held_data   = head_valid ? roi_data : in_word;
    assign taken_valid = in_valid | spare_any;
    assign held_valid  = in_valid | head_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            roi_valid  <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            roi_valid  <= roi_ready ? taken_valid : held_valid;
            head_valid <= roi_ready ? taken_valid : held_valid;
        end
    end

    always_ff @(posedge clk) begin
        roi_data <= roi_ready ? taken_data : held_data;
    end

    // spare entries
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            spare_used    <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == 2'(SPARE - 1)) ? 2'd0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 2'(SPARE - 1)) ? 2'd0 : read_pointer + 1'b1;
            end
            spare_used <= spare_used + {1'b0, push} - {1'b0, pop};
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            spare[write_pointer] <= in_word;
        end
    end

    property never_overflows;
        @(posedge clk) disable iff (!rst_n)
            (push && !pop) |-> (spare_used < 2'(SPARE));
    endproperty

    assert property (never_overflows);

endmodule
