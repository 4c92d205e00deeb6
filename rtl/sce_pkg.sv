// ---------------------------------------------------------------------------
// sce_pkg.sv : shared sizes, record types and field positions
// ---------------------------------------------------------------------------
package sce_pkg;

  // Image geometry
  localparam int PIXEL_BITS      = 12;
  localparam int STRIPE_COLUMNS  = 1024;
  localparam int COLUMN_BITS     = 10;
  localparam int LINE_BITS       = 12;
  localparam int TILE_SIZE       = 128;
  localparam int TILES_PER_ROW   = 8;
  localparam int TILE_ROW_BITS   = 5;
  localparam int STRIPES         = 4;

  // Histogram
  localparam int HIST_BINS       = 64;
  localparam int HIST_CENTRE     = 32;
  localparam int HIST_HALF_COUNT = 8192;

  // Sums kept in a partition and in a top-level union
  localparam int SUM_I_BITS      = 34;
  localparam int SUM_IX_BITS     = 43;
  localparam int SUM_IY_BITS     = 45;
  localparam int UNION_I_BITS    = 36;
  localparam int UNION_IX_BITS   = 47;
  localparam int UNION_IY_BITS   = 47;

  // Star record
  localparam int FLUX_BITS       = 20;
  localparam int COORD_BITS      = 22;
  localparam int FRACTION_BITS   = 10;
  localparam int STAR_BITS       = 64;
  localparam int STAR_LIST_SIZE  = 256;

  // Record port
  localparam int RECORD_BITS     = 96;
  localparam int KEY_BITS        = 14;
  localparam int CLOSURE_CREDITS = 4;
  localparam int SEAM_CREDITS    = 1;

  typedef enum logic [2:0] {
    REC_CLOSURE   = 3'd0,
    REC_SEAM      = 3'd1,
    REC_LINK      = 3'd2,
    REC_KEY_END   = 3'd3,
    REC_FRAME_MAX = 3'd4,
    REC_FRAME_END = 3'd5
  } record_type_t;

  // Key slot: {valid, last, first line of the contact run}
  typedef struct packed {
    logic                 valid;
    logic                 last;
    logic [LINE_BITS-1:0] line;
  } seam_key_t;

  // Beat 0 fields
  localparam int B0_TYPE_MSB   = 95;
  localparam int B0_TYPE_LSB   = 93;
  localparam int B0_PARITY     = 92;
  localparam int B0_ERROR      = 91;
  localparam int B0_SUM_I_MSB  = 90;
  localparam int B0_SUM_I_LSB  = 57;
  localparam int B0_SUM_IX_MSB = 56;
  localparam int B0_SUM_IX_LSB = 14;
  localparam int B0_LEFT0_MSB  = 13;
  localparam int B0_LEFT0_LSB  = 0;

  // Beat 1 fields
  localparam int B1_SUM_IY_MSB = 95;
  localparam int B1_SUM_IY_LSB = 51;
  localparam int B1_LEFT1_MSB  = 50;
  localparam int B1_LEFT1_LSB  = 37;
  localparam int B1_RIGHT0_MSB = 36;
  localparam int B1_RIGHT0_LSB = 23;
  localparam int B1_RIGHT1_MSB = 22;
  localparam int B1_RIGHT1_LSB = 9;

  // Stripe error bits
  localparam int ERR_LENGTH    = 0;
  localparam int ERR_EARLY     = 1;
  localparam int ERR_STRAY     = 2;
  localparam int ERR_OVERFLOW  = 3;

endpackage
