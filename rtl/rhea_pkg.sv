// Shared sizes, packet kinds and record kinds of Rhea-ESS.
package rhea_pkg;

  // SIZING
  localparam int NUM_LANES  = 2;
  localparam int NUM_MACROS = 6 + 2 * NUM_LANES;
  localparam int NUM_SLOTS  = 24;  // rays per lane

  // PACKET KINDS
  localparam logic [2:0] PKT_RAY      = 3'd0;
  localparam logic [2:0] PKT_INTERVAL = 3'd1;
  localparam logic [2:0] PKT_LANE     = 3'd2;
  localparam logic [2:0] PKT_SWAP     = 3'd3;
  localparam logic [2:0] PKT_FENCE    = 3'd4;

  // RECORD KINDS
  localparam logic [2:0] REC_SEGMENT  = 3'd0;
  localparam logic [2:0] REC_RAY_END  = 3'd1;
  localparam logic [2:0] REC_FENCE    = 3'd2;
  localparam logic [2:0] REC_SWAP     = 3'd3;
  localparam logic [2:0] REC_COMPLETE = 3'd4;
  localparam logic [2:0] REC_SKIPPED  = 3'd5;
  localparam logic [2:0] REC_IGNORED  = 3'd6;

  // VOLUME-SKIPPED REASONS
  localparam logic [1:0] SKIP_NO_SLOT   = 2'd0;
  localparam logic [1:0] SKIP_CUT_SHORT = 2'd1;
  localparam logic [1:0] SKIP_IDLE      = 2'd2;

  // NODE REQUEST KINDS
  localparam logic [1:0] NREQ_L3 = 2'd0;  // L3 group, from flops
  localparam logic [1:0] NREQ_L2 = 2'd1;  // L2 group, from the pair
  localparam logic [1:0] NREQ_L1 = 2'd2;  // L1 group, from the pair
  localparam logic [1:0] NREQ_L0 = 2'd3;  // L0 group, from bank group[1:0]

  // RAY FIELDS AS DISPATCHED
  localparam int RAY_W = 118;  // tag, sign, par, six parameters

  // SWAP IDLE LIMIT
  localparam int IDLE_LIMIT = 65536;

endpackage
