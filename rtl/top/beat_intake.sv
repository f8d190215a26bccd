// ============================================================================
// beat_intake.sv    Ready, holding register and tag rule of one stream
// ============================================================================

module beat_intake
  import roi_pkg::*;
#(
    parameter bit CONFIG_STREAM = 1'b0
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          rst_pin_n,
    input  logic          strobe_pin,

    // stream
    input  logic [255:0]  beat_data,
    input  logic          beat_valid,
    output logic          beat_ready,

    // crossing state
    input  logic          strobe,
    input  logic          aligned,
    input  logic [3:0]    open_tag,
    input  logic [3:0]    next_tag,
    input  logic          open_kept,
    input  logic [2:0]    open_slot,
    input  logic [3:0]    open_ordinal,
    input  logic          new_kept,
    input  logic [2:0]    new_slot,
    input  logic [3:0]    new_ordinal,
    input  logic          coming_aligned,
    input  logic [3:0]    coming_open_tag,
    input  logic [3:0]    coming_next_tag,
    input  logic          config_room,

    // judged beat
    output logic          hits_valid,
    output logic          config_valid,
    output logic          target_new,
    output logic [2:0]    target_slot,
    output logic [3:0]    target_ordinal,
    output logic [255:0]  held_data,
    output logic          beat_error,
    output logic          config_error
);

    logic         held;
    logic         present;
    logic         accept;
    logic         capture;

    // ------------------------------------------------------------------------
    // Header checks
    // ------------------------------------------------------------------------

    function automatic logic well_formed(input logic [3:0] kind, input logic [3:0] count);
        if (kind == KIND_HITS) begin
            return count <= 4'd6;
        end
        if (CONFIG_STREAM && kind == KIND_CONFIG) begin
            return count <= 4'd10;
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Ready and holding
    // ------------------------------------------------------------------------

    // A beat tagged for the next crossing is kept in the beat register until
    // the strobe that opens it. Ready falls at the edge that accepts such a
    // beat, because ready is a register and the link may send every cycle.
    logic [3:0] port_tag;
    logic       port_holds;
    logic       hold_next;

    assign accept     = beat_valid & beat_ready;
    assign port_tag   = beat_data[251:248];
    assign port_holds = accept
                      & well_formed(beat_data[255:252], beat_data[243:240])
                      & coming_aligned
                      & (port_tag != coming_open_tag)
                      & (port_tag == coming_next_tag);
    assign hold_next  = (port_holds | held) & ~strobe_pin;

    // A copy of ready loads the beat register, so that the ready register
    // itself drives only the port and the accept gate.
    always_ff @(posedge clk) begin
        if (!rst_pin_n) begin
            beat_ready <= 1'b0;
            capture    <= 1'b0;
        end else begin
            beat_ready <= ~rst_n | ~hold_next;
            capture    <= ~rst_n | ~hold_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held    <= 1'b0;
            present <= 1'b0;
        end else begin
            held    <= hold_next;
            present <= accept | held;
        end
    end

    // The beat register loads whenever ready is high, so that the late
    // valid input steers only the few control registers.
    always_ff @(posedge clk) begin
        if (capture) begin
            held_data <= beat_data;
        end
    end

    // ------------------------------------------------------------------------
    // Judgement
    // ------------------------------------------------------------------------

    logic       judged;
    logic       formed;
    logic [3:0] tag;
    logic       is_config;
    logic       to_open;
    logic       to_new;
    logic       take;
    logic       kept;

    assign judged    = present & ~held;
    assign formed    = well_formed(held_data[255:252], held_data[243:240]);
    assign tag       = held_data[251:248];
    assign is_config = CONFIG_STREAM && held_data[255:252] == KIND_CONFIG;

    // the open crossing wins when an orbit reset makes both tags equal
    assign to_open = tag == open_tag;
    assign to_new  = ~to_open & (tag == next_tag) & strobe;
    assign take    = judged & formed & aligned & (to_open | to_new);
    assign kept    = to_open ? open_kept : new_kept;

    assign target_new     = ~to_open;
    assign target_slot    = to_open ? open_slot : new_slot;
    assign target_ordinal = to_open ? open_ordinal : new_ordinal;

    assign hits_valid   = take & kept & ~is_config;
    assign config_valid = take & kept & is_config & config_room;
    assign config_error = take & kept & is_config & ~config_room;
    assign beat_error   = judged & ~(formed & aligned & (to_open | to_new));

    // a held beat is never judged before its strobe
    property held_waits;
        @(posedge clk) disable iff (!rst_n)
            held |-> !beat_ready;
    endproperty

    assert property (held_waits);

endmodule
