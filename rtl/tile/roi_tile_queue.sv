// ============================================================================
// roi_tile_queue.sv    Match queue and the one-match-a-cycle select
// ============================================================================

module roi_tile_queue
  import roi_pkg::*;
#(
    parameter int DELTA_BITS = 13
) (
    input  logic                                          clk,
    input  logic                                          front_clk,
    input  logic                                          back_clk,
    input  logic                                          rst_n,
    input  logic                                          stall,
    input  logic                                          test_mode,

    // compare results of the hit in the input register
    input  logic                                          hit_valid,
    input  logic [SLOTS-1:0]                              match,
    input  logic [PHI_BITS-1:0]                           inner_phi,
    input  logic [Z_BITS-1:0]                             inner_z,
    input  logic [FLAG_BITS-1:0]                          inner_flags,
    input  logic [1:0]                                    offset,
    input  logic [INDEX_BITS-1:0]                         index,

    // slot banks
    input  logic                                          swap,
    input  logic [BANK_BITS-1:0]                          active_bank,
    input  logic [BANK_BITS-1:0]                          next_bank,
    input  logic [SLOT_BANKS-1:0][SLOTS*BANK_HIT_BITS-1:0] bank_hits,
    input  logic [SLOT_BANKS-1:0][BCID_BITS-1:0]          bank_bcid,

    // selected match, stage 3
    output logic                                          operand_valid,
    output logic [DELTA_BITS-1:0]                         operand_delta_phi,
    output logic [DELTA_BITS-1:0]                         operand_delta_z,
    output logic [PHI_BITS-1:0]                           operand_inner_phi,
    output logic [Z_BITS-1:0]                             operand_inner_z,
    output logic [FLAG_BITS-1:0]                          operand_inner_flags,
    output logic [FLAG_BITS-1:0]                          operand_outer_flags,
    output logic [2:0]                                    operand_slot,
    output logic [1:0]                                    operand_offset,
    output logic [INDEX_BITS-1:0]                         operand_index,
    output logic [BCID_BITS-1:0]                          operand_bcid,

    output logic                                          pending,
    output logic                                          full,
    // configuration generations: the first write after a swap marks the
    // queue's end, and the mark is reached once every entry before it has
    // left the queue
    input  logic                                          mark,
    output logic                                          mark_reached
);

    localparam int POINTER_BITS = $clog2(QUEUE_DEPTH) + 1;
    localparam int Z_LSB        = PHI_BITS;
    localparam int FLAG_LSB     = PHI_BITS + Z_BITS;

    typedef struct packed {
        logic [SLOTS-1:0]              match;
        logic [PHI_BITS-1:0]           inner_phi;
        logic [Z_BITS-1:0]             inner_z;
        logic [FLAG_BITS-1:0]          inner_flags;
        logic [1:0]                    offset;
        logic [INDEX_BITS-1:0]         index;
        logic [BANK_BITS-1:0]          bank;
    } entry_t;

    entry_t                    incoming;
    entry_t [QUEUE_DEPTH-1:0]  stored;
    entry_t                    head;

    logic [POINTER_BITS-1:0]   write_pointer;
    logic                      written;
    logic [POINTER_BITS-1:0]   free_pointer;
    logic [POINTER_BITS-1:0]   read_pointer;
    logic [POINTER_BITS-1:0]   count;

    logic [SLOTS-2:0]          taken;
    logic [SLOTS-1:0]          remaining;
    logic [SLOTS-1:0]          chosen;
    logic                      last;
    logic                      oldest_busy;

    assign incoming = '{
        match:       match,
        inner_phi:   inner_phi,
        inner_z:     inner_z,
        inner_flags: inner_flags,
        offset:      offset,
        index:       index,
        bank:        active_bank
    };

    // The last entry written counts once its hit is known to have matched,
    // which the written flag records, so the compare result feeds one flop.
    assign free_pointer = write_pointer + POINTER_BITS'(written);
    assign count        = free_pointer - read_pointer;
    assign pending      = count != '0;

    // entries, the free one taking every compared hit
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
        logic    entry_clk;
        entry_t  entry_data;

        clock_gate gate (
            .clk         (clk),
            .enable      (hit_valid & ~stall & (free_pointer[POINTER_BITS-2:0] == (POINTER_BITS-1)'(entry))),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= incoming;
        end

        assign stored[entry] = entry_data;
    end

    // write side, front clock
    always_ff @(posedge front_clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            written       <= 1'b0;
        end else begin
            write_pointer <= free_pointer;
            written       <= hit_valid & (|match);
        end
    end

    // The mark is the count of entries written before the generation's first
    // write. Entries leave in order, so once the read pointer equals it no
    // entry of an earlier generation is left in the queue.
    logic [POINTER_BITS-1:0]   mark_pointer;

    always_ff @(posedge front_clk) begin
        if (!rst_n) begin
            mark_pointer <= '0;
        end else if (mark) begin
            mark_pointer <= free_pointer;
        end
    end

    assign mark_reached = read_pointer == mark_pointer;

    // lowest remaining match of the head
    assign head      = stored[read_pointer[POINTER_BITS-2:0]];
    assign remaining = head.match & ~{1'b0, taken};
    assign chosen    = remaining & (~remaining + 1'b1);
    assign last      = (remaining & ~chosen) == '0;

    // outer values of the chosen slot from the head's bank
    logic [SLOTS*BANK_HIT_BITS-1:0]  head_hits;
    logic [BANK_HIT_BITS-1:0]        outer;
    logic [2:0]                      operand_slot_next;

    assign head_hits = bank_hits[head.bank];

    always_comb begin
        operand_slot_next = '0;
        outer             = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            operand_slot_next |= chosen[slot] ? 3'(slot) : 3'd0;
            outer             |= {BANK_HIT_BITS{chosen[slot]}} & head_hits[slot*BANK_HIT_BITS +: BANK_HIT_BITS];
        end
    end

    // window operands, one subtractor pair for the whole queue
    logic [DELTA_BITS-1:0]   delta_phi_next;
    logic [DELTA_BITS-1:0]   delta_z_next;

    assign delta_phi_next = outer[DELTA_BITS-1:0] - head.inner_phi[DELTA_BITS-1:0];
    assign delta_z_next   = {outer[Z_LSB+Z_BITS-1], outer[Z_LSB +: Z_BITS]} - {head.inner_z[Z_BITS-1], head.inner_z};

    // read side, back clock
    always_ff @(posedge back_clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            taken         <= '0;
            read_pointer  <= '0;
        end else begin
            operand_valid <= pending;
            if (pending && last) begin
                taken        <= '0;
                read_pointer <= read_pointer + 1'b1;
            end else if (pending) begin
                taken <= taken | chosen[SLOTS-2:0];
            end
        end
    end

    always_ff @(posedge back_clk) begin
        operand_delta_phi   <= delta_phi_next;
        operand_delta_z     <= delta_z_next;
        operand_inner_phi   <= head.inner_phi;
        operand_inner_z     <= head.inner_z;
        operand_inner_flags <= head.inner_flags;
        operand_outer_flags <= outer[FLAG_LSB +: FLAG_BITS];
        operand_slot        <= operand_slot_next;
        operand_offset      <= head.offset;
        operand_index       <= head.index;
        operand_bcid        <= bank_bcid[head.bank];
    end

    // The next swap writes the bank of the oldest crossing, so only the head
    // entry can name it. Full is raised as soon as the swap before has
    // acted, because the stall freezes the front only from the third edge
    // on and swap words reach the tile at least three edges apart.
    assign oldest_busy = pending & (head.bank == next_bank);

    // stall request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            full <= 1'b0;
        end else begin
            full <= (count >= POINTER_BITS'(QUEUE_THRESHOLD)) | oldest_busy;
        end
    end

    // no write into a full queue
    property no_overflow;
        @(posedge clk) disable iff (!rst_n) (hit_valid && !stall) |-> (count < POINTER_BITS'(QUEUE_DEPTH));
    endproperty

    // no swap into a bank that an entry still names
    property bank_free_at_swap;
        @(posedge clk) disable iff (!rst_n) (swap && !stall) |-> !oldest_busy;
    endproperty

    // frozen while stalled
    property held_in_stall;
        @(posedge clk) (stall && rst_n) |=> $stable({write_pointer, written, stored});
    endproperty

    assert property (no_overflow);
    assert property (bank_free_at_swap);
    assert property (held_in_stall);

endmodule
