  // BOTH COPIES
  // The node store's read data reaches each copy on its own input, for miters that let it differ.
  input logic             clk;
  input logic             rst;
  input logic             cg_test_en;
  input logic             disp_valid;
  input logic [RAY_W-1:0] disp_ray;
  input logic [63:0]      cfg_low;
  input logic [63:0]      cfg_high;
  input logic [7:0]       cfg_enable;
  input logic             render_valid;
  input logic             nreq_grant;
  input logic [127:0]     gold_nrsp_data;
  input logic [127:0]     gate_nrsp_data;
  input logic             seg_full;
  input logic             mbist_active;
  input logic             mb_we;
  input logic             mb_re;
  input logic [7:0]       mb_addr;
  input logic             mb_checker;
  input logic             mb_value;
  input logic             mb_clear;

  typedef struct packed {
    logic        disp_ready;
    logic        nreq_valid;
    logic [1:0]  nreq_kind;
    logic [8:0]  nreq_group;
    logic        seg_push;
    logic [63:0] seg_data;
    logic        lane_idle;
    logic [1:0]  mb_fail;
  } lane_out_t;

  lane_out_t gold;
  lane_out_t gate;

  trav_lane u_gold (
    .clk, .rst, .cg_test_en, .disp_valid, .disp_ready (gold.disp_ready), .disp_ray, .cfg_low, .cfg_high,
    .cfg_enable, .render_valid, .nreq_valid (gold.nreq_valid), .nreq_kind (gold.nreq_kind),
    .nreq_group (gold.nreq_group), .nreq_grant, .nrsp_data (gold_nrsp_data), .seg_push (gold.seg_push),
    .seg_data (gold.seg_data), .seg_full, .lane_idle (gold.lane_idle), .mbist_active, .mb_we, .mb_re,
    .mb_addr, .mb_checker, .mb_value, .mb_clear, .mb_fail (gold.mb_fail)
  );

  trav_lane_mutant u_gate (
    .clk, .rst, .cg_test_en, .disp_valid, .disp_ready (gate.disp_ready), .disp_ray, .cfg_low, .cfg_high,
    .cfg_enable, .render_valid, .nreq_valid (gate.nreq_valid), .nreq_kind (gate.nreq_kind),
    .nreq_group (gate.nreq_group), .nreq_grant, .nrsp_data (gate_nrsp_data), .seg_push (gate.seg_push),
    .seg_data (gate.seg_data), .seg_full, .lane_idle (gate.lane_idle), .mbist_active, .mb_we, .mb_re,
    .mb_addr, .mb_checker, .mb_value, .mb_clear, .mb_fail (gate.mb_fail)
  );

  // CONTEXT READS
  // The macros are cut out and both copies read the same free words. Each miter shows that sound by
  // proving that every read finds the same word in both stores.
  always_comb
    assume (u_gold.ctx_rdata == u_gate.ctx_rdata);
