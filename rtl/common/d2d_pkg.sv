// -----------------------------------------------------------------------------
// d2d_pkg.sv: shared constants of the die-to-die adapter
// -----------------------------------------------------------------------------

package d2d_pkg;

  // Lanes and words
  localparam int LANES      = 32;
  localparam int PHY_LANES  = 34;
  localparam int LANE_BITS  = 4;
  localparam int WORD_BITS  = LANES * LANE_BITS;
  localparam int PHY_BITS   = PHY_LANES * LANE_BITS;
  localparam int SLICE_BITS = 2 * WORD_BITS;
  localparam int MODULES    = 4;
  localparam int HALF_BITS  = MODULES * SLICE_BITS;

  // Deskew buffer
  localparam int DESKEW_DEPTH_DEFAULT = 11;

  // Alignment marker, first and second link word of each slice
  localparam logic [WORD_BITS-1:0] MARKER_WORD0 = {16{8'hB5}};
  localparam logic [WORD_BITS-1:0] MARKER_WORD1 = {16{8'h4A}};

  // Lane pattern, PRBS-23 (x^23 + x^18 + 1)
  localparam int PRBS_BITS = 23;
  localparam logic [PRBS_BITS-1:0] PRBS_SEED_BASE = 23'h0A5A5A;

  // Flit header fields, first half-flit
  localparam logic [1:0] FLIT_IDLE  = 2'd0;
  localparam logic [1:0] FLIT_DATA  = 2'd1;
  localparam logic [1:0] FLIT_TRAIN = 2'd2;

  localparam int HDR_TYPE_LSB    = 0;
  localparam int HDR_ACK_BIT     = 2;
  localparam int HDR_NAK_BIT     = 3;
  localparam int HDR_ALIGNED_BIT = 4;
  localparam int HDR_INIT_BIT    = 5;
  localparam int HDR_SEQ_LSB     = 8;
  localparam int HDR_ACK_SEQ_LSB = 16;
  localparam int CRC_LSB         = 1008;

  // CRC-16, polynomial 0x1021, initial value 0xFFFF
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // Link states
  localparam logic [1:0] LINK_RESET  = 2'd0;
  localparam logic [1:0] LINK_TRAIN  = 2'd1;
  localparam logic [1:0] LINK_ALIGN  = 2'd2;
  localparam logic [1:0] LINK_ACTIVE = 2'd3;

  // Scan chains
  localparam int MODULE_CHAINS = 8;
  localparam int TOP_CHAINS    = 8;
  localparam int SCAN_PORTS    = TOP_CHAINS + MODULES * MODULE_CHAINS;

endpackage
