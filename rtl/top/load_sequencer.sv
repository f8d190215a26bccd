// ============================================================================
// load_sequencer.sv    Outer rows of the next crossing onto the load bus
// ============================================================================

module load_sequencer
  import roi_pkg::*;
(
    input  logic                               clk,
    input  logic                               rst_n,

    // crossings written, swapped and just swapped
    input  logic [3:0]                         written_pointer,
    input  logic [3:0]                         swap_pointer,
    input  logic                               swap_recent,
    output logic [3:0]                         load_pointer,

    // outer memory read port
    output logic                               read_enable,
    output logic [OUTER_MACROS-1:0]            read_macros,
    output logic [6:0]                         read_address,

    // valid slots of the crossing being loaded
    output logic [2:0]                         count_slot,
    input  logic [BINS*SLOT_COUNT_BITS-1:0]    counts,

    // row leaving the memory
    output logic                               row_valid,
    output logic [3:0]                         row_bin,
    output logic [SLOT_COUNT_BITS-1:0]         row_count
);

    logic       active;
    logic [3:0] row;
    logic       start;

    // The tiles' shadow slots are free once the previous crossing's swap has
    // reached them, so a load starts no earlier than the second edge after
    // that swap left the sequencer.
    assign start = ~active
                 & (load_pointer != written_pointer)
                 & (load_pointer == swap_pointer)
                 & ~swap_recent;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active       <= 1'b0;
            row          <= '0;
            load_pointer <= '0;
            read_enable  <= 1'b0;
        end else begin
            read_enable <= start | active;
            if (start) begin
                active <= 1'b1;
                row    <= 4'd1;
            end else if (active) begin
                row <= row + 1'b1;
                if (row == 4'(BINS - 1)) begin
                    active       <= 1'b0;
                    load_pointer <= load_pointer + 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            read_address <= {load_pointer[2:0], 4'd0};
        end else if (active) begin
            read_address <= {load_pointer[2:0], row};
        end
    end

    // The counts of the next crossing are final well before its load starts,
    // so they are registered once for all sixteen rows.
    logic [BINS*SLOT_COUNT_BITS-1:0] slot_counts;

    assign count_slot = load_pointer[2:0];

    always_ff @(posedge clk) begin
        slot_counts <= counts;
    end

    // Count of the row being read at this edge: it goes into row_count with
    // the row, and the load row register sends the slots at or past it as 0.
    logic [SLOT_COUNT_BITS-1:0] read_count;

    assign read_count = slot_counts[SLOT_COUNT_BITS*read_address[3:0] +: SLOT_COUNT_BITS];

    // A macro is read only where the row holds a hit in its bits: macro m
    // holds bits 64m to 64m+63, whose first slot is 64m / HIT_BITS, so it is
    // needed when the count passes that slot. A macro that is not read keeps
    // an older row, which lies only in slots at or past the count.
    always_comb begin
        for (int macro = 0; macro < OUTER_MACROS; macro++) begin
            read_macros[macro] = read_enable
                & (read_count > SLOT_COUNT_BITS'((64 * macro) / HIT_BITS));
        end
    end

    // read stage, in step with the macro's read register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= read_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable) begin
            row_bin   <= read_address[3:0];
            row_count <= read_count;
        end
    end

endmodule
