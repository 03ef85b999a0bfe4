// Rhea-ESS top level: occupancy pyramid builder and empty-space skipper.
module rhea_ess
  import rhea_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vox_in_valid,
  input  logic         vox_in_first,
  input  logic [63:0]  vox_in_data,

  input  logic         ray_in_valid,
  output logic         ray_in_ready,
  input  logic [127:0] ray_in_data,

  output logic         vox_out_valid,
  output logic         vox_out_first,
  output logic [63:0]  vox_out_data,
  output logic         vox_out_brick_last,
  output logic [7:0]   vox_out_brick_min,
  output logic [7:0]   vox_out_brick_max,

  output logic         seg_out_valid,
  input  logic         seg_out_ready,
  output logic [63:0]  seg_out_data,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET AND TEST CONTROL
  logic rst;
  logic cg_test_en;
  logic test_mode_tck;

  test_ctrl u_test (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode_tck (test_mode_tck),
    .rst           (rst),
    .cg_test_en    (cg_test_en)
  );

  // Chains are stitched after placement; these stand for them until then.
  assign scan_out = 16'd0;

  // TAP
  logic                  mbist_run_tck;
  logic                  mbist_done;
  logic [NUM_MACROS-1:0] mbist_fail;

  tap_ctrl u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .test_mode_tck (test_mode_tck),
    .mbist_run_tck (mbist_run_tck)
  );

  // MBIST ENGINE
  logic                  mbist_req;
  logic                  mbist_active;
  logic                  fe_quiet;
  logic [NUM_LANES-1:0]  lane_idle;
  logic                  mb_we;
  logic                  mb_re;
  logic [7:0]            mb_addr;
  logic                  mb_checker;
  logic                  mb_value;
  logic                  mb_clear;
  logic [NUM_MACROS-1:0] mb_fail;

  mbist_ctrl u_mbist (
    .clk           (clk),
    .rst           (rst),
    .cg_test_en    (cg_test_en),
    .mbist_run_tck (mbist_run_tck),
    .fe_quiet      (fe_quiet),
    .lane_idle     (lane_idle),
    .mbist_req     (mbist_req),
    .mbist_active  (mbist_active),
    .mb_we         (mb_we),
    .mb_re         (mb_re),
    .mb_addr       (mb_addr),
    .mb_checker    (mb_checker),
    .mb_value      (mb_value),
    .mb_clear      (mb_clear),
    .mb_fail       (mb_fail),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // VOXEL INGRESS, REDUCER AND PASS-THROUGH
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        beat_brick_last;
  logic [11:0] beat_brick;

  vox_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .vox_in_valid    (vox_in_valid),
    .vox_in_first    (vox_in_first),
    .vox_in_data     (vox_in_data),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_data       (beat_data),
    .beat_brick_last (beat_brick_last),
    .beat_brick      (beat_brick)
  );

  logic        fold_valid;
  logic        fold_first;
  logic        brick_done;
  logic [11:0] brick_num;
  logic [7:0]  brick_min;
  logic [7:0]  brick_max;

  minmax_reducer u_reducer (
    .clk             (clk),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_data       (beat_data),
    .beat_brick_last (beat_brick_last),
    .beat_brick      (beat_brick),
    .fold_valid      (fold_valid),
    .fold_first      (fold_first),
    .brick_done      (brick_done),
    .brick_num       (brick_num),
    .brick_min       (brick_min),
    .brick_max       (brick_max)
  );

  vox_pipe u_pipe (
    .clk                (clk),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_data          (beat_data),
    .brick_done         (brick_done),
    .brick_min          (brick_min),
    .brick_max          (brick_max),
    .vox_out_valid      (vox_out_valid),
    .vox_out_first      (vox_out_first),
    .vox_out_data       (vox_out_data),
    .vox_out_brick_last (vox_out_brick_last),
    .vox_out_brick_min  (vox_out_brick_min),
    .vox_out_brick_max  (vox_out_brick_max)
  );

  // PYRAMID BUILDER AND SLOT STATES
  logic         swap_req;
  logic         swap_done;
  logic         swap_made;
  logic         swap_slot;
  logic         render_valid;
  logic         render_slot;
  logic         bw_valid;
  logic         bw_pair;
  logic [1:0]   bw_bank;
  logic [7:0]   bw_addr;
  logic [127:0] bw_data;
  logic         bw_l3_we;
  logic         bw_l3_slot;
  logic [127:0] bw_l3_data;
  logic         evt_complete;
  logic [16:0]  evt_complete_data;
  logic         evt_skipped;
  logic [1:0]   evt_skip_reason;

  pyramid_builder u_builder (
    .clk               (clk),
    .rst               (rst),
    .fold_valid        (fold_valid),
    .fold_first        (fold_first),
    .brick_done        (brick_done),
    .brick_num         (brick_num),
    .brick_min         (brick_min),
    .brick_max         (brick_max),
    .mbist_active      (mbist_active),
    .swap_req          (swap_req),
    .swap_done         (swap_done),
    .swap_made         (swap_made),
    .swap_slot         (swap_slot),
    .render_valid      (render_valid),
    .render_slot       (render_slot),
    .bw_valid          (bw_valid),
    .bw_pair           (bw_pair),
    .bw_bank           (bw_bank),
    .bw_addr           (bw_addr),
    .bw_data           (bw_data),
    .bw_l3_we          (bw_l3_we),
    .bw_l3_slot        (bw_l3_slot),
    .bw_l3_data        (bw_l3_data),
    .evt_complete      (evt_complete),
    .evt_complete_data (evt_complete_data),
    .evt_skipped       (evt_skipped),
    .evt_skip_reason   (evt_skip_reason)
  );

  // NODE STORE
  logic [NUM_LANES-1:0]     nreq_valid;
  logic [2*NUM_LANES-1:0]   nreq_kind;
  logic [9*NUM_LANES-1:0]   nreq_group;
  logic [NUM_LANES-1:0]     nreq_grant;
  logic [128*NUM_LANES-1:0] nrsp_data;

  node_store u_store (
    .clk          (clk),
    .rst          (rst),
    .render_slot  (render_slot),
    .nreq_valid   (nreq_valid),
    .nreq_kind    (nreq_kind),
    .nreq_group   (nreq_group),
    .nreq_grant   (nreq_grant),
    .nrsp_data    (nrsp_data),
    .bw_valid     (bw_valid),
    .bw_pair      (bw_pair),
    .bw_bank      (bw_bank),
    .bw_addr      (bw_addr),
    .bw_data      (bw_data),
    .bw_l3_we     (bw_l3_we),
    .bw_l3_slot   (bw_l3_slot),
    .bw_l3_data   (bw_l3_data),
    .mbist_active (mbist_active),
    .mb_we        (mb_we),
    .mb_re        (mb_re),
    .mb_addr      (mb_addr),
    .mb_checker   (mb_checker),
    .mb_value     (mb_value),
    .mb_clear     (mb_clear),
    .mb_fail      (mb_fail[5:0])
  );

  // RAY FRONT END
  logic [NUM_LANES-1:0] disp_valid;
  logic [NUM_LANES-1:0] disp_ready;
  logic [RAY_W-1:0]     disp_ray;
  logic [63:0]          cfg_low;
  logic [63:0]          cfg_high;
  logic [7:0]           cfg_enable;
  logic                 fe_evt_valid;
  logic                 fe_evt_ready;
  logic [63:0]          fe_evt_data;
  logic                 merge_empty;

  ray_frontend u_frontend (
    .clk          (clk),
    .rst          (rst),
    .ray_in_valid (ray_in_valid),
    .ray_in_ready (ray_in_ready),
    .ray_in_data  (ray_in_data),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_ray     (disp_ray),
    .lane_idle    (lane_idle),
    .merge_empty  (merge_empty),
    .cfg_low      (cfg_low),
    .cfg_high     (cfg_high),
    .cfg_enable   (cfg_enable),
    .swap_req     (swap_req),
    .swap_done    (swap_done),
    .swap_made    (swap_made),
    .swap_slot    (swap_slot),
    .evt_valid    (fe_evt_valid),
    .evt_ready    (fe_evt_ready),
    .evt_data     (fe_evt_data),
    .mbist_req    (mbist_req),
    .fe_quiet     (fe_quiet)
  );

  // TRAVERSAL LANES
  logic [NUM_LANES-1:0]    seg_push;
  logic [64*NUM_LANES-1:0] seg_data;
  logic [NUM_LANES-1:0]    seg_full;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    trav_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .cg_test_en   (cg_test_en),
      .disp_valid   (disp_valid[lane]),
      .disp_ready   (disp_ready[lane]),
      .disp_ray     (disp_ray),
      .cfg_low      (cfg_low),
      .cfg_high     (cfg_high),
      .cfg_enable   (cfg_enable),
      .render_valid (render_valid),
      .nreq_valid   (nreq_valid[lane]),
      .nreq_kind    (nreq_kind[2*lane +: 2]),
      .nreq_group   (nreq_group[9*lane +: 9]),
      .nreq_grant   (nreq_grant[lane]),
      .nrsp_data    (nrsp_data[128*lane +: 128]),
      .seg_push     (seg_push[lane]),
      .seg_data     (seg_data[64*lane +: 64]),
      .seg_full     (seg_full[lane]),
      .lane_idle    (lane_idle[lane]),
      .mbist_active (mbist_active),
      .mb_we        (mb_we),
      .mb_re        (mb_re),
      .mb_addr      (mb_addr),
      .mb_checker   (mb_checker),
      .mb_value     (mb_value),
      .mb_clear     (mb_clear),
      .mb_fail      (mb_fail[6 + 2*lane +: 2])
    );
  end

  // SEGMENT MERGE
  seg_merge u_merge (
    .clk               (clk),
    .rst               (rst),
    .seg_push          (seg_push),
    .seg_data          (seg_data),
    .seg_full          (seg_full),
    .fe_evt_valid      (fe_evt_valid),
    .fe_evt_ready      (fe_evt_ready),
    .fe_evt_data       (fe_evt_data),
    .evt_complete      (evt_complete),
    .evt_complete_data (evt_complete_data),
    .evt_skipped       (evt_skipped),
    .evt_skip_reason   (evt_skip_reason),
    .seg_out_valid     (seg_out_valid),
    .seg_out_ready     (seg_out_ready),
    .seg_out_data      (seg_out_data),
    .merge_empty       (merge_empty)
  );

endmodule
