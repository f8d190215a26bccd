// ============================================================================
// merge_grant.sv    One-hot round-robin grant over the tiles' ROIs
// ============================================================================

module merge_grant
  import roi_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic [BINS-1:0]  head,
    input  logic [BINS-1:0]  next_entry,
    input  logic             room,
    output logic [BINS-1:0]  grant
);

    logic [BINS-1:0] request;
    logic [BINS-1:0] last;
    logic [BINS-1:0] above;
    logic [BINS-1:0] request_above;
    logic [BINS-1:0] pick;

    // A tile requests while its FIFO holds an ROI beyond the head that this
    // grant pops at the next edge. Both flags are the tile's registers, so the
    // pop does not travel into the tile and back within the cycle.
    assign request = head & (~grant | next_entry);

    // tiles after the last one granted come first
    assign above         = ~(last | (last - 1'b1));
    assign request_above = request & above;
    assign pick          = (request_above != '0) ? request_above & (~request_above + 1'b1)
                                                 : request & (~request + 1'b1);

    // The grant register drives the tiles' pops, and the tile pops its FIFO
    // head at the edge after the grant.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant <= '0;
            last  <= {1'b1, {(BINS-1){1'b0}}};
        end else begin
            grant <= room ? pick : '0;
            if (room && request != '0) begin
                last <= pick;
            end
        end
    end

    property grant_one_hot;
        @(posedge clk) disable iff (!rst_n)
            $onehot0(grant);
    endproperty

    assert property (grant_one_hot);

endmodule
