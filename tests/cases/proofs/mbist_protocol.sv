// MBIST engine and ray front end as lane 1 sees them, for the protocol that idle_clock_miter assumes.
module mbist_protocol
  import rhea_pkg::*;
(
  input logic                  clk, rst, cg_test_en, mbist_run_tck,
  input logic                  ray_in_valid, merge_empty, swap_done, swap_made, swap_slot, evt_ready,
  input logic [127:0]          ray_in_data,
  input logic [NUM_LANES-1:0]  disp_ready, lane_idle,
  input logic [NUM_MACROS-1:0] mb_fail
);

  // FRONT END AND ENGINE
  logic [NUM_LANES-1:0] disp_valid;
  logic                 mbist_req;
  logic                 fe_quiet;

  ray_frontend u_frontend (
    .clk, .rst, .ray_in_valid, .ray_in_ready (), .ray_in_data, .disp_valid, .disp_ready, .disp_ray (), .lane_idle,
    .merge_empty, .cfg_low (), .cfg_high (), .cfg_enable (), .swap_req (), .swap_done, .swap_made, .swap_slot,
    .evt_valid (), .evt_ready, .evt_data (), .mbist_req, .fe_quiet
  );

  logic       mbist_active;
  logic       mb_we;
  logic       mb_re;
  logic [7:0] mb_addr;

  mbist_ctrl u_mbist (
    .clk, .rst, .cg_test_en, .mbist_run_tck, .fe_quiet, .lane_idle, .mbist_req, .mbist_active, .mb_we, .mb_re,
    .mb_addr, .mb_checker (), .mb_value (), .mb_clear (), .mb_fail, .mbist_done (), .mbist_fail ()
  );

  // PROTOCOL AT LANE 1
  logic       mbist_before;
  logic       quiet_before;
  logic [7:0] mbist_written;

  mbist_claims #(
    .CHECK (1'b1)
  ) u_claims (
    .clk, .rst, .lane_idle (lane_idle[1]), .disp_valid (disp_valid[1]), .mbist_active, .mb_we, .mb_re, .mb_addr,
    .mbist_before, .quiet_before, .mbist_written
  );

endmodule
