// ============================================================================
// roi_pkg.sv    Shared widths, codes and field positions
// ============================================================================

package roi_pkg;

  // sizes
  localparam int BINS          = 16;
  localparam int SLOTS         = 8;
  localparam int SLOT_COUNT_BITS = $clog2(SLOTS + 1);
  localparam int BEAT_HITS     = 6;
  localparam int RING          = 8;
  localparam int INNER_LANES   = 6;
  localparam int INNER_ROWS    = 4;
  localparam int INNER_MAX     = INNER_LANES * INNER_ROWS;
  localparam int LAYERS        = 4;

  // stored hit: {flags, time, z, phi}
  localparam int HIT_BITS      = 36;
  localparam int PHI_BITS      = 16;
  localparam int Z_BITS        = 12;
  localparam int TIME_BITS     = 6;
  localparam int FLAG_BITS     = 2;
  localparam int BCID_BITS     = 12;
  localparam int ORBIT_CROSSINGS = 3564;
  localparam int INDEX_BITS    = 5;

  // outer memory, 64-bit register files side by side
  localparam int OUTER_MACROS  = (SLOTS * HIT_BITS + 63) / 64;

  // configuration widths
  localparam int COEF_BITS     = 14;
  localparam int PHI_HW_BITS   = 12;
  localparam int Z_HW_BITS     = 11;
  localparam int ANGLE_TOL_BITS = 12;

  // beat header
  localparam logic [3:0] KIND_HITS   = 4'hA;
  localparam logic [3:0] KIND_CONFIG = 4'hC;

  // broadcast word kinds
  localparam logic [1:0] BC_HIT    = 2'd0;
  localparam logic [1:0] BC_SWAP   = 2'd1;
  localparam logic [1:0] BC_CONFIG = 2'd2;

  // configuration addresses
  localparam logic [7:0] ADDR_COEF      = 8'h00;
  localparam logic [7:0] ADDR_HALFWIDTH = 8'h08;
  localparam logic [7:0] ADDR_TIME_TOL  = 8'h10;
  localparam logic [7:0] ADDR_ANGLE_TOL = 8'h11;
  localparam logic [7:0] ADDR_MASK      = 8'h20;

  // match queue, slot banks and FIFOs
  localparam int QUEUE_DEPTH     = 32;
  localparam int QUEUE_THRESHOLD = 30;
  localparam int SLOT_BANKS      = 4;
  localparam int BANK_BITS       = $clog2(SLOT_BANKS);
  localparam int BANK_HIT_BITS   = PHI_BITS + Z_BITS + FLAG_BITS;
  localparam int ROI_FIFO_DEPTH  = 8;
  localparam int OUT_QUEUE_DEPTH = 4;

endpackage
