// ============================================================================
// crossing_control.sv    BCID, alignment, ring slots and crossing close
// ============================================================================

module crossing_control
  import roi_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   strobe,
    input  logic                   orbit,
    input  logic                   orbit_pin,

    // ring slots released by the sequencer
    input  logic [3:0]             release_pointer,

    // crossing state for the beat judged in this cycle
    output logic                   aligned,
    output logic [3:0]             open_tag,
    output logic [3:0]             next_tag,
    output logic                   open_kept,
    output logic [2:0]             open_slot,
    output logic [3:0]             open_ordinal,
    output logic                   new_kept,
    output logic [2:0]             new_slot,
    output logic [3:0]             new_ordinal,

    // state at the coming edge, for the ready registers
    output logic                   coming_aligned,
    output logic [3:0]             coming_open_tag,
    output logic [3:0]             coming_next_tag,

    // crossing opened and written
    output logic                   slot_clear,
    output logic [2:0]             slot_clear_index,
    output logic [3:0]             written_pointer,
    output logic [RING*BCID_BITS-1:0] slot_bcid,
    output logic                   ring_drop,

    // strobe that applies an orbit reset
    output logic                   orbit_start
);

    logic [BCID_BITS-1:0] bcid;
    logic                 pending;
    logic [3:0]           take_pointer;
    logic                 close_first;
    logic                 close_second;

    logic                 pending_now;
    logic [BCID_BITS-1:0] bcid_after;
    logic                 aligned_after;
    logic                 ring_full;
    logic [3:0]           ring_used;

    // next crossing
    // The BCID wraps after the orbit's last crossing even without an orbit
    // reset, so that the link's early beat for BCID 0 finds tag 0 expected.
    logic                 orbit_end;

    assign orbit_end     = bcid == BCID_BITS'(ORBIT_CROSSINGS - 1);
    assign pending_now   = pending | orbit;
    assign bcid_after    = (pending_now | orbit_end) ? '0 : bcid + 1'b1;
    assign aligned_after = aligned | pending_now;
    assign ring_used     = take_pointer - release_pointer;
    assign ring_full     = ring_used[3];

    assign open_tag    = bcid[3:0];
    assign new_kept    = aligned_after & ~ring_full;
    assign new_slot    = take_pointer[2:0];
    assign new_ordinal = take_pointer;

    // state seen at the coming edge
    logic [BCID_BITS-1:0] coming_bcid;
    logic                 coming_pending;
    logic                 coming_orbit_end;

    assign coming_bcid      = strobe ? bcid_after : bcid;
    assign coming_pending   = strobe ? 1'b0 : pending_now;
    assign coming_orbit_end = coming_bcid == BCID_BITS'(ORBIT_CROSSINGS - 1);
    assign coming_aligned   = strobe ? aligned_after : aligned;
    assign coming_open_tag  = coming_bcid[3:0];
    assign coming_next_tag  = (coming_pending | orbit_pin | coming_orbit_end) ? 4'd0 : coming_bcid[3:0] + 4'd1;

    // BCID and alignment
    // The next crossing's tag is registered as the ready registers see it, so
    // it already holds an orbit reset sampled at the same edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bcid     <= '0;
            pending  <= 1'b0;
            aligned  <= 1'b0;
            next_tag <= 4'd1;
        end else begin
            bcid     <= coming_bcid;
            pending  <= coming_pending;
            aligned  <= coming_aligned;
            next_tag <= coming_next_tag;
        end
    end

    // ring slot of the open crossing
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_kept    <= 1'b0;
            open_slot    <= '0;
            open_ordinal <= '0;
            take_pointer <= '0;
        end else if (strobe) begin
            open_kept <= new_kept;
            if (new_kept) begin
                open_slot    <= take_pointer[2:0];
                open_ordinal <= take_pointer;
                take_pointer <= take_pointer + 1'b1;
            end
        end
    end

    // One enable per ring slot, because an indexed part-select with a
    // variable base is read differently by the simulators.
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < RING; slot++) begin
            if (strobe && new_kept && take_pointer[2:0] == 3'(slot)) begin
                slot_bcid[BCID_BITS*slot +: BCID_BITS] <= bcid_after;
            end
        end
    end

    // The counts of a slot are cleared as its crossing opens, one edge
    // before the first beat of that crossing can update them.
    assign slot_clear       = strobe & new_kept;
    assign slot_clear_index = take_pointer[2:0];
    assign ring_drop        = strobe & aligned_after & ring_full;
    assign orbit_start      = strobe & pending_now;

    // The last beat of a closing crossing reaches its macro at the third edge
    // after the strobe edge, and the written pointer moves at that edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            close_first     <= 1'b0;
            close_second    <= 1'b0;
            written_pointer <= '0;
        end else begin
            close_first  <= strobe & open_kept;
            close_second <= close_first;
            if (close_second) begin
                written_pointer <= written_pointer + 1'b1;
            end
        end
    end

    // ring never holds more than eight crossings
    property ring_bound;
        @(posedge clk) disable iff (!rst_n)
            ring_used <= 4'd8;
    endproperty

    assert property (ring_bound);

endmodule
