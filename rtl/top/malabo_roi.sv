// ============================================================================
// malabo_roi.sv    Malabo-ROI top level
// ============================================================================

module malabo_roi
  import roi_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,

    input  logic [255:0]  ohit_data,
    input  logic          ohit_valid,
    output logic          ohit_ready,

    input  logic [255:0]  ihit_data,
    input  logic          ihit_valid,
    output logic          ihit_ready,

    input  logic          xing_strobe,
    input  logic          orbit_rst,

    output logic [255:0]  roi_data,
    output logic          roi_valid,
    input  logic          roi_ready,

    output logic [3:0]    stat_err,

    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [31:0]   scan_in,
    output logic [31:0]   scan_out
);

    localparam int COLUMNS  = 4;
    localparam int ROW_BITS = SLOTS * HIT_BITS;

    // ========================================================================
    // Reset, strobe and engine clock
    // ========================================================================

    logic               reset_n;
    logic [COLUMNS-1:0] tile_reset_n;
    logic               strobe;
    logic               orbit;

    input_registers inputs (
        .clk          (clk),
        .rst_n        (rst_n),
        .xing_strobe  (xing_strobe),
        .orbit_rst    (orbit_rst),
        .reset_n      (reset_n),
        .tile_reset_n (tile_reset_n),
        .strobe       (strobe),
        .orbit        (orbit)
    );

    logic            stall;
    logic            engine_clk;
    logic [BINS-1:0] tile_full;
    logic [BINS-1:0] tile_idle;

    stall_register stall_source (
        .clk       (clk),
        .rst_n     (reset_n),
        .tile_full (tile_full),
        .stall     (stall)
    );

    // The engine clock also runs in reset, so that a stall cannot keep the
    // engine from being reset. The broadcast register and the load-bus
    // copies in the spine have gates of their own with the same enable.
    logic engine_enable;

    assign engine_enable = ~stall | ~reset_n;

    clock_gate engine_gate (
        .clk         (clk),
        .enable      (engine_enable),
        .test_enable (test_mode),
        .gated_clk   (engine_clk)
    );

    // ========================================================================
    // Crossings
    // ========================================================================

    logic                      aligned;
    logic [3:0]                open_tag;
    logic [3:0]                next_tag;
    logic                      open_kept;
    logic [2:0]                open_slot;
    logic [3:0]                open_ordinal;
    logic                      new_kept;
    logic [2:0]                new_slot;
    logic [3:0]                new_ordinal;
    logic                      coming_aligned;
    logic [3:0]                coming_open_tag;
    logic [3:0]                coming_next_tag;
    logic                      slot_clear;
    logic [2:0]                slot_clear_index;
    logic [3:0]                written_pointer;
    logic [RING*BCID_BITS-1:0] slot_bcid;
    logic                      ring_drop;
    logic                      orbit_start;
    logic [3:0]                release_pointer;

    crossing_control crossings (
        .clk              (clk),
        .rst_n            (reset_n),
        .strobe           (strobe),
        .orbit            (orbit),
        .orbit_pin        (orbit_rst),
        .release_pointer  (release_pointer),
        .aligned          (aligned),
        .open_tag         (open_tag),
        .next_tag         (next_tag),
        .open_kept        (open_kept),
        .open_slot        (open_slot),
        .open_ordinal     (open_ordinal),
        .new_kept         (new_kept),
        .new_slot         (new_slot),
        .new_ordinal      (new_ordinal),
        .coming_aligned   (coming_aligned),
        .coming_open_tag  (coming_open_tag),
        .coming_next_tag  (coming_next_tag),
        .slot_clear       (slot_clear),
        .slot_clear_index (slot_clear_index),
        .written_pointer  (written_pointer),
        .slot_bcid        (slot_bcid),
        .ring_drop        (ring_drop),
        .orbit_start      (orbit_start)
    );

    // ========================================================================
    // Intake
    // ========================================================================

    logic         outer_valid;
    logic         outer_new;
    logic [2:0]   outer_slot;
    logic [255:0] outer_beat;
    logic         outer_error;

    // The outer stream takes no configuration beats.
    /* verilator lint_off UNUSEDSIGNAL */
    logic         outer_config;
    logic [3:0]   outer_ordinal;
    logic         outer_config_error;
    /* verilator lint_on UNUSEDSIGNAL */

    logic         inner_valid;
    logic         inner_new;
    logic         inner_config;
    logic [2:0]   inner_slot;
    logic [3:0]   inner_ordinal;
    logic [255:0] inner_beat;
    logic         inner_error;
    logic         config_error;
    logic         config_room;

    beat_intake #(
        .CONFIG_STREAM (1'b0)
    ) outer_intake (
        .clk             (clk),
        .rst_n           (reset_n),
        .rst_pin_n       (rst_n),
        .strobe_pin      (xing_strobe),
        .beat_data       (ohit_data),
        .beat_valid      (ohit_valid),
        .beat_ready      (ohit_ready),
        .strobe          (strobe),
        .aligned         (aligned),
        .open_tag        (open_tag),
        .next_tag        (next_tag),
        .open_kept       (open_kept),
        .open_slot       (open_slot),
        .open_ordinal    (open_ordinal),
        .new_kept        (new_kept),
        .new_slot        (new_slot),
        .new_ordinal     (new_ordinal),
        .coming_aligned  (coming_aligned),
        .coming_open_tag (coming_open_tag),
        .coming_next_tag (coming_next_tag),
        .config_room     (1'b0),
        .hits_valid      (outer_valid),
        .config_valid    (outer_config),
        .target_new      (outer_new),
        .target_slot     (outer_slot),
        .target_ordinal  (outer_ordinal),
        .held_data       (outer_beat),
        .beat_error      (outer_error),
        .config_error    (outer_config_error)
    );

    beat_intake #(
        .CONFIG_STREAM (1'b1)
    ) inner_intake (
        .clk             (clk),
        .rst_n           (reset_n),
        .rst_pin_n       (rst_n),
        .strobe_pin      (xing_strobe),
        .beat_data       (ihit_data),
        .beat_valid      (ihit_valid),
        .beat_ready      (ihit_ready),
        .strobe          (strobe),
        .aligned         (aligned),
        .open_tag        (open_tag),
        .next_tag        (next_tag),
        .open_kept       (open_kept),
        .open_slot       (open_slot),
        .open_ordinal    (open_ordinal),
        .new_kept        (new_kept),
        .new_slot        (new_slot),
        .new_ordinal     (new_ordinal),
        .coming_aligned  (coming_aligned),
        .coming_open_tag (coming_open_tag),
        .coming_next_tag (coming_next_tag),
        .config_room     (config_room),
        .hits_valid      (inner_valid),
        .config_valid    (inner_config),
        .target_new      (inner_new),
        .target_slot     (inner_slot),
        .target_ordinal  (inner_ordinal),
        .held_data       (inner_beat),
        .beat_error      (inner_error),
        .config_error    (config_error)
    );

    // ========================================================================
    // Memories and their writers
    // ========================================================================

    logic                              outer_write_enable;
    logic [6:0]                        outer_write_address;
    logic [64*OUTER_MACROS-1:0]        outer_write_data;
    logic [64*OUTER_MACROS-1:0]        outer_write_mask;
    logic                              outer_read_enable;
    logic [OUTER_MACROS-1:0]           outer_read_macros;
    logic [6:0]                        outer_read_address;
    logic [64*OUTER_MACROS-1:0]        outer_read_data;
    logic [2:0]                        count_slot;
    logic [BINS*SLOT_COUNT_BITS-1:0]   counts;
    logic                              outer_overflow;

    outer_writer outer_write (
        .clk              (clk),
        .rst_n            (reset_n),
        .beat_valid       (outer_valid),
        .beat_new         (outer_new),
        .beat_slot        (outer_slot),
        .beat_data        (outer_beat),
        .slot_clear       (slot_clear),
        .slot_clear_index (slot_clear_index),
        .write_enable     (outer_write_enable),
        .write_address    (outer_write_address),
        .write_data       (outer_write_data),
        .write_mask       (outer_write_mask),
        .read_slot        (count_slot),
        .read_counts      (counts),
        .hit_overflow     (outer_overflow)
    );

    outer_ram outer_memory (
        .write_clk     (clk),
        .read_clk      (engine_clk),
        .rst_n         (reset_n),
        .test_mode     (test_mode),
        .write_enable  (outer_write_enable),
        .write_address (outer_write_address),
        .write_data    (outer_write_data),
        .write_mask    (outer_write_mask),
        .read_enable   (outer_read_enable),
        .read_macros   (outer_read_macros),
        .read_address  (outer_read_address),
        .read_data     (outer_read_data)
    );

    logic [INNER_LANES-1:0]     inner_write_enable;
    logic [INNER_LANES*5-1:0]   inner_write_address;
    logic [INNER_LANES*46-1:0]  inner_write_data;
    logic [INNER_LANES-1:0]     inner_read_enable;
    logic [4:0]                 inner_read_address;
    logic [INNER_LANES*46-1:0]  inner_read_data;
    logic [2:0]                 record_slot;
    logic [4:0]                 record_total;
    logic [INNER_MAX*4-1:0]     record_bins;
    logic                       inner_overflow;

    inner_packer inner_pack (
        .clk              (clk),
        .rst_n            (reset_n),
        .beat_valid       (inner_valid),
        .beat_new         (inner_new),
        .beat_slot        (inner_slot),
        .beat_data        (inner_beat),
        .slot_clear       (slot_clear),
        .slot_clear_index (slot_clear_index),
        .write_enable     (inner_write_enable),
        .write_address    (inner_write_address),
        .write_data       (inner_write_data),
        .read_slot        (record_slot),
        .read_total       (record_total),
        .read_bins        (record_bins),
        .hit_overflow     (inner_overflow)
    );

    inner_ram inner_memory (
        .write_clk     (clk),
        .read_clk      (engine_clk),
        .rst_n         (reset_n),
        .test_mode     (test_mode),
        .write_enable  (inner_write_enable),
        .write_address (inner_write_address),
        .write_data    (inner_write_data),
        .read_enable   (inner_read_enable),
        .read_address  (inner_read_address),
        .read_data     (inner_read_data)
    );

    // ========================================================================
    // Configuration queue
    // ========================================================================

    logic         config_pop;
    logic         config_valid;
    logic [3:0]   config_ordinal;
    logic [3:0]   config_count;
    logic [239:0] config_writes;

    config_queue configuration (
        .clk          (clk),
        .engine_clk   (engine_clk),
        .rst_n        (reset_n),
        .push         (inner_config),
        .push_ordinal (inner_ordinal),
        .push_data    (inner_beat[243:0]),
        .room         (config_room),
        .pop          (config_pop),
        .head_valid   (config_valid),
        .head_ordinal (config_ordinal),
        .head_count   (config_count),
        .head_writes  (config_writes)
    );

    // ========================================================================
    // Sequencer
    // ========================================================================

    logic [3:0]                   load_pointer;
    logic [3:0]                   swap_pointer;
    logic                         swap_recent;
    logic                         row_valid;
    logic [3:0]                   row_bin;
    logic [SLOT_COUNT_BITS-1:0]   row_count;

    load_sequencer load_phase (
        .clk             (engine_clk),
        .rst_n           (reset_n),
        .written_pointer (written_pointer),
        .swap_pointer    (swap_pointer),
        .swap_recent     (swap_recent),
        .load_pointer    (load_pointer),
        .read_enable     (outer_read_enable),
        .read_macros     (outer_read_macros),
        .read_address    (outer_read_address),
        .count_slot      (count_slot),
        .counts          (counts),
        .row_valid       (row_valid),
        .row_bin         (row_bin),
        .row_count       (row_count)
    );

    logic                  word_valid;
    logic [1:0]            word_kind;
    logic [23:0]           word_payload;
    logic [2:0]            word_lane;
    logic [INDEX_BITS-1:0] word_index;

    logic                  bc_valid;
    logic [1:0]            bc_kind;
    logic [HIT_BITS-1:0]   bc_data;
    logic [3:0]            bc_bin;
    logic [INDEX_BITS-1:0] bc_index;

    broadcast_sequencer broadcast_phase (
        .clk             (engine_clk),
        .rst_n           (reset_n),
        .load_pointer    (load_pointer),
        .swap_pointer    (swap_pointer),
        .swap_recent     (swap_recent),
        .release_pointer (release_pointer),
        .slot_bcid       (slot_bcid),
        .record_slot     (record_slot),
        .record_total    (record_total),
        .record_bins     (record_bins),
        .config_valid    (config_valid),
        .config_ordinal  (config_ordinal),
        .config_count    (config_count),
        .config_writes   (config_writes),
        .config_pop      (config_pop),
        .tile_idle       (tile_idle),
        .read_enable     (inner_read_enable),
        .read_address    (inner_read_address),
        .word_valid      (word_valid),
        .word_kind       (word_kind),
        .word_payload    (word_payload),
        .word_lane       (word_lane),
        .word_index      (word_index)
    );

    logic                  select_valid;
    logic [1:0]            select_kind;
    logic [HIT_BITS-1:0]   select_data;
    logic [3:0]            select_bin;
    logic [INDEX_BITS-1:0] select_index;

    broadcast_select broadcast_lane (
        .clk          (engine_clk),
        .rst_n        (reset_n),
        .word_valid   (word_valid),
        .word_kind    (word_kind),
        .word_payload (word_payload),
        .word_lane    (word_lane),
        .word_index   (word_index),
        .row_data     (inner_read_data),
        .select_valid (select_valid),
        .select_kind  (select_kind),
        .select_data  (select_data),
        .select_bin   (select_bin),
        .select_index (select_index)
    );

    broadcast_register broadcast (
        .clk          (clk),
        .rst_n        (reset_n),
        .enable       (engine_enable),
        .test_mode    (test_mode),
        .select_valid (select_valid),
        .select_kind  (select_kind),
        .select_data  (select_data),
        .select_bin   (select_bin),
        .select_index (select_index),
        .bc_valid     (bc_valid),
        .bc_kind      (bc_kind),
        .bc_data      (bc_data),
        .bc_bin       (bc_bin),
        .bc_index     (bc_index)
    );

    logic [COLUMNS-1:0]                        ld_valid;
    logic [COLUMNS-1:0][3:0]                   ld_bin;
    logic [COLUMNS-1:0][SLOT_COUNT_BITS-1:0]   ld_count;
    logic [COLUMNS-1:0][ROW_BITS-1:0]          ld_hits;

    logic                         stage_valid;
    logic [3:0]                   stage_bin;
    logic [SLOT_COUNT_BITS-1:0]   stage_count;
    logic [ROW_BITS-1:0]          stage_hits;

    load_row_register load_row (
        .clk         (engine_clk),
        .rst_n       (reset_n),
        .row_valid   (row_valid),
        .row_bin     (row_bin),
        .row_count   (row_count),
        .row_data    (outer_read_data),
        .stage_valid (stage_valid),
        .stage_bin   (stage_bin),
        .stage_count (stage_count),
        .stage_hits  (stage_hits)
    );

    load_bus load_rows (
        .clk       (clk),
        .rst_n     (reset_n),
        .enable    (engine_enable),
        .test_mode (test_mode),
        .row_valid (stage_valid),
        .row_bin   (stage_bin),
        .row_count (stage_count),
        .row_hits  (stage_hits),
        .ld_valid  (ld_valid),
        .ld_bin    (ld_bin),
        .ld_count  (ld_count),
        .ld_hits   (ld_hits)
    );

    // ========================================================================
    // Tiles
    // ========================================================================

    // Tile t sits in column t mod 4 and row t / 4 of the array.
    logic [BINS-1:0]     tile_valid;
    logic [BINS-1:0]     tile_next;
    logic [BINS-1:0]     tile_pop;
    logic [BINS*256-1:0] tile_data;

    roi_tile u_tile_0 (
        .clk       (clk),
        .rst_n     (tile_reset_n[0]),
        .bin_id    (4'd0),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[0]),
        .ld_bin    (ld_bin[0]),
        .ld_count  (ld_count[0]),
        .ld_hits   (ld_hits[0]),
        .roi_data  (tile_data[255:0]),
        .roi_valid (tile_valid[0]),
        .roi_next  (tile_next[0]),
        .roi_pop   (tile_pop[0]),
        .full      (tile_full[0]),
        .idle      (tile_idle[0]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[1:0]),
        .scan_out  (scan_out[1:0])
    );

    roi_tile u_tile_1 (
        .clk       (clk),
        .rst_n     (tile_reset_n[1]),
        .bin_id    (4'd1),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[1]),
        .ld_bin    (ld_bin[1]),
        .ld_count  (ld_count[1]),
        .ld_hits   (ld_hits[1]),
        .roi_data  (tile_data[511:256]),
        .roi_valid (tile_valid[1]),
        .roi_next  (tile_next[1]),
        .roi_pop   (tile_pop[1]),
        .full      (tile_full[1]),
        .idle      (tile_idle[1]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[3:2]),
        .scan_out  (scan_out[3:2])
    );

    roi_tile u_tile_2 (
        .clk       (clk),
        .rst_n     (tile_reset_n[2]),
        .bin_id    (4'd2),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[2]),
        .ld_bin    (ld_bin[2]),
        .ld_count  (ld_count[2]),
        .ld_hits   (ld_hits[2]),
        .roi_data  (tile_data[767:512]),
        .roi_valid (tile_valid[2]),
        .roi_next  (tile_next[2]),
        .roi_pop   (tile_pop[2]),
        .full      (tile_full[2]),
        .idle      (tile_idle[2]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[5:4]),
        .scan_out  (scan_out[5:4])
    );

    roi_tile u_tile_3 (
        .clk       (clk),
        .rst_n     (tile_reset_n[3]),
        .bin_id    (4'd3),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[3]),
        .ld_bin    (ld_bin[3]),
        .ld_count  (ld_count[3]),
        .ld_hits   (ld_hits[3]),
        .roi_data  (tile_data[1023:768]),
        .roi_valid (tile_valid[3]),
        .roi_next  (tile_next[3]),
        .roi_pop   (tile_pop[3]),
        .full      (tile_full[3]),
        .idle      (tile_idle[3]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:6]),
        .scan_out  (scan_out[7:6])
    );

    roi_tile u_tile_4 (
        .clk       (clk),
        .rst_n     (tile_reset_n[0]),
        .bin_id    (4'd4),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[0]),
        .ld_bin    (ld_bin[0]),
        .ld_count  (ld_count[0]),
        .ld_hits   (ld_hits[0]),
        .roi_data  (tile_data[1279:1024]),
        .roi_valid (tile_valid[4]),
        .roi_next  (tile_next[4]),
        .roi_pop   (tile_pop[4]),
        .full      (tile_full[4]),
        .idle      (tile_idle[4]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[9:8]),
        .scan_out  (scan_out[9:8])
    );

    roi_tile u_tile_5 (
        .clk       (clk),
        .rst_n     (tile_reset_n[1]),
        .bin_id    (4'd5),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[1]),
        .ld_bin    (ld_bin[1]),
        .ld_count  (ld_count[1]),
        .ld_hits   (ld_hits[1]),
        .roi_data  (tile_data[1535:1280]),
        .roi_valid (tile_valid[5]),
        .roi_next  (tile_next[5]),
        .roi_pop   (tile_pop[5]),
        .full      (tile_full[5]),
        .idle      (tile_idle[5]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:10]),
        .scan_out  (scan_out[11:10])
    );

    roi_tile u_tile_6 (
        .clk       (clk),
        .rst_n     (tile_reset_n[2]),
        .bin_id    (4'd6),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[2]),
        .ld_bin    (ld_bin[2]),
        .ld_count  (ld_count[2]),
        .ld_hits   (ld_hits[2]),
        .roi_data  (tile_data[1791:1536]),
        .roi_valid (tile_valid[6]),
        .roi_next  (tile_next[6]),
        .roi_pop   (tile_pop[6]),
        .full      (tile_full[6]),
        .idle      (tile_idle[6]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[13:12]),
        .scan_out  (scan_out[13:12])
    );

    roi_tile u_tile_7 (
        .clk       (clk),
        .rst_n     (tile_reset_n[3]),
        .bin_id    (4'd7),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[3]),
        .ld_bin    (ld_bin[3]),
        .ld_count  (ld_count[3]),
        .ld_hits   (ld_hits[3]),
        .roi_data  (tile_data[2047:1792]),
        .roi_valid (tile_valid[7]),
        .roi_next  (tile_next[7]),
        .roi_pop   (tile_pop[7]),
        .full      (tile_full[7]),
        .idle      (tile_idle[7]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[15:14]),
        .scan_out  (scan_out[15:14])
    );

    roi_tile u_tile_8 (
        .clk       (clk),
        .rst_n     (tile_reset_n[0]),
        .bin_id    (4'd8),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[0]),
        .ld_bin    (ld_bin[0]),
        .ld_count  (ld_count[0]),
        .ld_hits   (ld_hits[0]),
        .roi_data  (tile_data[2303:2048]),
        .roi_valid (tile_valid[8]),
        .roi_next  (tile_next[8]),
        .roi_pop   (tile_pop[8]),
        .full      (tile_full[8]),
        .idle      (tile_idle[8]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[17:16]),
        .scan_out  (scan_out[17:16])
    );

    roi_tile u_tile_9 (
        .clk       (clk),
        .rst_n     (tile_reset_n[1]),
        .bin_id    (4'd9),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[1]),
        .ld_bin    (ld_bin[1]),
        .ld_count  (ld_count[1]),
        .ld_hits   (ld_hits[1]),
        .roi_data  (tile_data[2559:2304]),
        .roi_valid (tile_valid[9]),
        .roi_next  (tile_next[9]),
        .roi_pop   (tile_pop[9]),
        .full      (tile_full[9]),
        .idle      (tile_idle[9]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[19:18]),
        .scan_out  (scan_out[19:18])
    );

    roi_tile u_tile_10 (
        .clk       (clk),
        .rst_n     (tile_reset_n[2]),
        .bin_id    (4'd10),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[2]),
        .ld_bin    (ld_bin[2]),
        .ld_count  (ld_count[2]),
        .ld_hits   (ld_hits[2]),
        .roi_data  (tile_data[2815:2560]),
        .roi_valid (tile_valid[10]),
        .roi_next  (tile_next[10]),
        .roi_pop   (tile_pop[10]),
        .full      (tile_full[10]),
        .idle      (tile_idle[10]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[21:20]),
        .scan_out  (scan_out[21:20])
    );

    roi_tile u_tile_11 (
        .clk       (clk),
        .rst_n     (tile_reset_n[3]),
        .bin_id    (4'd11),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[3]),
        .ld_bin    (ld_bin[3]),
        .ld_count  (ld_count[3]),
        .ld_hits   (ld_hits[3]),
        .roi_data  (tile_data[3071:2816]),
        .roi_valid (tile_valid[11]),
        .roi_next  (tile_next[11]),
        .roi_pop   (tile_pop[11]),
        .full      (tile_full[11]),
        .idle      (tile_idle[11]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[23:22]),
        .scan_out  (scan_out[23:22])
    );

    roi_tile u_tile_12 (
        .clk       (clk),
        .rst_n     (tile_reset_n[0]),
        .bin_id    (4'd12),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[0]),
        .ld_bin    (ld_bin[0]),
        .ld_count  (ld_count[0]),
        .ld_hits   (ld_hits[0]),
        .roi_data  (tile_data[3327:3072]),
        .roi_valid (tile_valid[12]),
        .roi_next  (tile_next[12]),
        .roi_pop   (tile_pop[12]),
        .full      (tile_full[12]),
        .idle      (tile_idle[12]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[25:24]),
        .scan_out  (scan_out[25:24])
    );

    roi_tile u_tile_13 (
        .clk       (clk),
        .rst_n     (tile_reset_n[1]),
        .bin_id    (4'd13),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[1]),
        .ld_bin    (ld_bin[1]),
        .ld_count  (ld_count[1]),
        .ld_hits   (ld_hits[1]),
        .roi_data  (tile_data[3583:3328]),
        .roi_valid (tile_valid[13]),
        .roi_next  (tile_next[13]),
        .roi_pop   (tile_pop[13]),
        .full      (tile_full[13]),
        .idle      (tile_idle[13]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[27:26]),
        .scan_out  (scan_out[27:26])
    );

    roi_tile u_tile_14 (
        .clk       (clk),
        .rst_n     (tile_reset_n[2]),
        .bin_id    (4'd14),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[2]),
        .ld_bin    (ld_bin[2]),
        .ld_count  (ld_count[2]),
        .ld_hits   (ld_hits[2]),
        .roi_data  (tile_data[3839:3584]),
        .roi_valid (tile_valid[14]),
        .roi_next  (tile_next[14]),
        .roi_pop   (tile_pop[14]),
        .full      (tile_full[14]),
        .idle      (tile_idle[14]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[29:28]),
        .scan_out  (scan_out[29:28])
    );

    roi_tile u_tile_15 (
        .clk       (clk),
        .rst_n     (tile_reset_n[3]),
        .bin_id    (4'd15),
        .bc_valid  (bc_valid),
        .bc_kind   (bc_kind),
        .bc_data   (bc_data),
        .bc_bin    (bc_bin),
        .bc_index  (bc_index),
        .stall     (stall),
        .ld_valid  (ld_valid[3]),
        .ld_bin    (ld_bin[3]),
        .ld_count  (ld_count[3]),
        .ld_hits   (ld_hits[3]),
        .roi_data  (tile_data[4095:3840]),
        .roi_valid (tile_valid[15]),
        .roi_next  (tile_next[15]),
        .roi_pop   (tile_pop[15]),
        .full      (tile_full[15]),
        .idle      (tile_idle[15]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[31:30]),
        .scan_out  (scan_out[31:30])
    );

    // ========================================================================
    // ROI merge
    // ========================================================================

    logic room;

    merge_grant arbiter (
        .clk     (clk),
        .rst_n   (reset_n),
        .head       (tile_valid),
        .next_entry (tile_next),
        .room    (room),
        .grant   (tile_pop)
    );

    logic [COLUMNS:0]         chain_valid;
    logic [COLUMNS*256+255:0] chain_data;

    assign chain_valid[0]      = 1'b0;
    assign chain_data[255:0]   = '0;

    // Columns are chained from west to east, so one word crosses the spine.
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        logic [3:0]       column_grant;
        logic [4*256-1:0] column_data;

        for (genvar row = 0; row < 4; row++) begin : g_row
            assign column_grant[row]             = tile_pop[COLUMNS*row + column];
            assign column_data[256*row +: 256]   = tile_data[256*(COLUMNS*row + column) +: 256];
        end

        merge_column merge (
            .clk        (clk),
            .rst_n      (reset_n),
            .grant      (column_grant),
            .tile_data  (column_data),
            .west_valid (chain_valid[column]),
            .west_data  (chain_data[256*column +: 256]),
            .east_valid (chain_valid[column+1]),
            .east_data  (chain_data[256*(column+1) +: 256])
        );
    end

    output_queue roi_output (
        .clk         (clk),
        .rst_n       (reset_n),
        .in_valid    (chain_valid[COLUMNS]),
        .in_data     (chain_data[256*COLUMNS +: 256]),
        .grant_valid (|tile_pop),
        .room        (room),
        .roi_data    (roi_data),
        .roi_valid   (roi_valid),
        .roi_ready   (roi_ready)
    );

    // ========================================================================
    // Error flags
    // ========================================================================

    error_flags errors (
        .clk              (clk),
        .rst_n            (reset_n),
        .beat_dropped     (outer_error | inner_error),
        .crossing_dropped (ring_drop),
        .hits_dropped     (outer_overflow | inner_overflow),
        .config_dropped   (config_error),
        .orbit_start      (orbit_start),
        .stat_err         (stat_err)
    );

    // ========================================================================
    // Assertions
    // ========================================================================

    // The engine's outputs into the tiles freeze with the tiles' front parts.
    // A reset edge runs the engine clock under a stall, so it is left out.
    property engine_frozen;
        @(posedge clk) (stall && reset_n) |=> $stable({select_valid, select_kind, select_data, select_bin, select_index,
                                                     bc_valid, bc_kind, bc_data, bc_bin, bc_index,
                                                     stage_valid, stage_bin, stage_count, stage_hits,
                                                     ld_valid, ld_bin, ld_count, ld_hits});
    endproperty

    assert property (engine_frozen);

endmodule
