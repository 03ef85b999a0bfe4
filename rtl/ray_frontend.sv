// Ray input, configuration packets and dispatch of rays to the lanes.
module ray_frontend
  import rhea_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 ray_in_valid,
  output logic                 ray_in_ready,
  input  logic [127:0]         ray_in_data,

  output logic [NUM_LANES-1:0] disp_valid,
  input  logic [NUM_LANES-1:0] disp_ready,
  output logic [RAY_W-1:0]     disp_ray,
  input  logic [NUM_LANES-1:0] lane_idle,
  input  logic                 merge_empty,

  output logic [63:0]          cfg_low,
  output logic [63:0]          cfg_high,
  output logic [7:0]           cfg_enable,

  output logic                 swap_req,
  input  logic                 swap_done,
  input  logic                 swap_made,
  input  logic                 swap_slot,

  output logic                 evt_valid,
  input  logic                 evt_ready,
  output logic [63:0]          evt_data,

  input  logic                 mbist_req,
  output logic                 fe_quiet
);

  // A packet is kept as its kind followed by the dispatched ray fields.
  localparam int PKT_W = 3 + RAY_W;

  // INPUT AND SKID REGISTERS
  // A packet goes straight into the held packet register when that is free, else into
  // the skid register. Ready is a flop, so it drops as soon as the skid register fills.
  logic             ready_q;
  logic             accept;
  logic [PKT_W-1:0] port_data;
  logic             port_is_cfg;
  logic             skid_valid;
  logic [PKT_W-1:0] skid_data;
  logic             skid_is_cfg;
  logic             skid_valid_next;
  logic             unused_reserved;

  assign ray_in_ready = ready_q & ~rst;
  assign accept = ray_in_valid & ray_in_ready;
  assign port_data = {ray_in_data[127:103], ray_in_data[95:0]};
  assign port_is_cfg = ray_in_data[127:125] != PKT_RAY;
  assign skid_is_cfg = skid_data[PKT_W-1 -: 3] != PKT_RAY;
  assign unused_reserved = ^ray_in_data[102:96];

  // HELD PACKET
  logic             pkt_valid;
  logic [PKT_W-1:0] pkt_data;
  logic [2:0]       pkt_kind;
  logic             pkt_is_ray;
  logic             pkt_is_swap;
  logic             pkt_done;
  logic             pkt_free;
  logic             load_from_port;
  logic             load_from_skid;
  logic             pkt_cfg_next;

  assign pkt_kind = pkt_data[PKT_W-1 -: 3];
  assign pkt_is_ray = pkt_kind == PKT_RAY;
  assign pkt_is_swap = pkt_kind == PKT_SWAP;
  assign disp_ray = pkt_data[RAY_W-1:0];

  assign pkt_free = ~pkt_valid | pkt_done;
  assign load_from_skid = skid_valid & pkt_free;
  assign load_from_port = accept & pkt_free & ~skid_valid;
  assign skid_valid_next = (accept & ~pkt_free) | (skid_valid & ~pkt_free);

  always_comb begin
    if (load_from_port)
      pkt_cfg_next = port_is_cfg;
    else if (load_from_skid)
      pkt_cfg_next = skid_is_cfg;
    else
      pkt_cfg_next = pkt_valid & ~pkt_done & ~pkt_is_ray;
  end

  always_ff @(posedge clk) begin
    if (accept & ~pkt_free)
      skid_data <= port_data;
  end

  always_ff @(posedge clk) begin
    if (load_from_skid)
      pkt_data <= skid_data;
    else if (load_from_port)
      pkt_data <= port_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      pkt_valid  <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      pkt_valid  <= (pkt_valid & ~pkt_done) | load_from_port | load_from_skid;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b1;
    else
      ready_q <= ~mbist_req & ~skid_valid_next & ~pkt_cfg_next;
  end

  // LANE DISPATCH
  logic [NUM_LANES-1:0] lane_enable;
  logic [NUM_LANES-1:0] lane_candidate;
  logic [NUM_LANES-1:0] lane_pick;
  logic [1:0]           lane_pick_index;
  logic [1:0]           lane_first;        // lane with priority on the next ray
  logic                 disp_fire;

  assign lane_candidate = lane_enable & disp_ready;

  always_comb begin
    lane_pick = '0;
    lane_pick_index = lane_first;
    for (int offset = NUM_LANES - 1; offset >= 0; offset--) begin
      int lane;
      lane = int'(lane_first) + offset;
      if (lane >= NUM_LANES)
        lane = lane - NUM_LANES;
      if (lane_candidate[lane]) begin
        lane_pick = '0;
        lane_pick[lane] = 1'b1;
        lane_pick_index = 2'(lane);
      end
    end
  end

  assign disp_valid = (pkt_valid & pkt_is_ray) ? lane_pick : '0;
  assign disp_fire = |disp_valid;

  always_ff @(posedge clk) begin
    if (rst)
      lane_first <= 2'd0;
    else if (disp_fire)
      lane_first <= (lane_pick_index == 2'(NUM_LANES - 1)) ? 2'd0 : lane_pick_index + 2'd1;
  end

  // WAIT FOR EARLIER RAYS
  // A lane may not show a ray in lane_idle until two cycles after its dispatch, so the
  // last two dispatches are tracked here.
  logic [1:0] disp_recent;
  logic       rays_done;
  logic       pkt_go;       // held configuration packet has passed its wait
  logic       go_start;
  logic       cfg_done;

  always_ff @(posedge clk) begin
    if (rst)
      disp_recent <= 2'b00;
    else
      disp_recent <= {disp_recent[0], disp_fire};
  end

  assign rays_done = (&lane_idle) & merge_empty & ~|disp_recent;
  assign go_start = pkt_valid & ~pkt_is_ray & ~pkt_go & rays_done;

  always_ff @(posedge clk) begin
    if (rst)
      pkt_go <= 1'b0;
    else if (cfg_done)
      pkt_go <= 1'b0;
    else if (go_start)
      pkt_go <= 1'b1;
  end

  // SWAP HANDSHAKE
  logic swap_finished;
  logic swap_made_q;
  logic swap_slot_q;

  always_ff @(posedge clk) begin
    if (rst)
      swap_req <= 1'b0;
    else if (swap_done)
      swap_req <= 1'b0;
    else if (go_start & pkt_is_swap)
      swap_req <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      swap_finished <= 1'b0;
    else if (cfg_done)
      swap_finished <= 1'b0;
    else if (swap_req & swap_done)
      swap_finished <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (swap_req & swap_done) begin
      swap_made_q <= swap_made;
      swap_slot_q <= swap_made & swap_slot;
    end
  end

  // EVENT RECORDS
  logic       mask_valid;
  logic       pkt_has_record;
  logic [2:0] ignored_mask;

  assign mask_valid = |pkt_data[NUM_LANES-1:0];
  assign ignored_mask = (pkt_kind == PKT_LANE) ? pkt_data[2:0] : 3'd0;

  always_comb begin
    case (pkt_kind)
      PKT_INTERVAL: pkt_has_record = 1'b0;
      PKT_LANE:     pkt_has_record = ~mask_valid;
      default:      pkt_has_record = 1'b1;
    endcase
  end

  always_comb begin
    case (pkt_kind)
      PKT_FENCE: evt_data = {1'b0, REC_FENCE, pkt_data[15:0], 44'd0};
      PKT_SWAP:  evt_data = {1'b0, REC_SWAP, 58'd0, swap_slot_q, swap_made_q};
      default:   evt_data = {1'b0, REC_IGNORED, 54'd0, ignored_mask, pkt_kind};
    endcase
  end

  assign evt_valid = pkt_go & pkt_has_record & (~pkt_is_swap | swap_finished);
  assign cfg_done = pkt_go & (~pkt_has_record | (evt_valid & evt_ready));
  assign pkt_done = disp_fire | cfg_done;

  // CONFIGURATION REGISTERS
  logic [2:0] interval_index;
  logic       write_interval;
  logic       write_lanes;

  assign interval_index = pkt_data[RAY_W-1 -: 3];
  assign write_interval = cfg_done & (pkt_kind == PKT_INTERVAL);
  assign write_lanes = cfg_done & (pkt_kind == PKT_LANE) & mask_valid;

  for (genvar index = 0; index < 8; index++) begin : gen_interval
    always_ff @(posedge clk) begin
      if (write_interval && interval_index == 3'(index)) begin
        cfg_low[8*index +: 8]  <= pkt_data[7:0];
        cfg_high[8*index +: 8] <= pkt_data[15:8];
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        cfg_enable[index] <= 1'b0;
      else if (write_interval && interval_index == 3'(index))
        cfg_enable[index] <= pkt_data[16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      lane_enable <= '1;
    else if (write_lanes)
      lane_enable <= pkt_data[NUM_LANES-1:0];
  end

  // MBIST HANDOFF
  assign fe_quiet = mbist_req & ~ready_q & ~skid_valid & ~pkt_valid & ~|disp_recent;

endmodule
