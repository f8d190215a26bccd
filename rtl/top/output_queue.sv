// ============================================================================
// output_queue.sv    ROI output register and its queue at the east end
// ============================================================================

module output_queue
  import roi_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,
    input  logic          rst_pin_n,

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
    logic         column_valid;

    logic         take;
    logic         push;
    logic         pop;

    // Words behind the output register wait in the spare entries. Grants
    // stop while the queue could not hold every word already granted, so
    // roi_ready only steers the output register and the read side.
    assign take = roi_valid & roi_ready;
    assign push = in_valid & roi_valid;
    assign pop  = take & ((spare_used != 2'd0) | in_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
        end else begin
            column_valid <= grant_valid;
        end
    end

    assign room = ({1'b0, spare_used} + {2'b0, roi_valid} + {2'b0, grant_valid} + {2'b0, column_valid}) < 3'(OUT_QUEUE_DEPTH);

    // output register
    always_ff @(posedge clk) begin
        if (!rst_pin_n || !rst_n) begin
            roi_valid <= 1'b0;
        end else if (!roi_valid || take) begin
            roi_valid <= in_valid | (spare_used != 2'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (!roi_valid) begin
            roi_data <= in_data;
        end else if (take) begin
            roi_data <= (spare_used != 2'd0) ? spare[read_pointer] : in_data;
        end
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
            spare[write_pointer] <= in_data;
        end
    end

    property never_overflows;
        @(posedge clk) disable iff (!rst_n)
            (push && !pop) |-> (spare_used < 2'(SPARE));
    endproperty

    assert property (never_overflows);

endmodule
