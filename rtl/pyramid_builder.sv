// Min-max pyramid builder with the volume slot states and the swap.
module pyramid_builder
  import rhea_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         fold_valid,
  input  logic         fold_first,
  input  logic         brick_done,
  input  logic [11:0]  brick_num,
  input  logic [7:0]   brick_min,
  input  logic [7:0]   brick_max,

  input  logic         mbist_active,

  input  logic         swap_req,
  output logic         swap_done,
  output logic         swap_made,
  output logic         swap_slot,
  output logic         render_valid,
  output logic         render_slot,

  output logic         bw_valid,
  output logic         bw_pair,
  output logic [1:0]   bw_bank,
  output logic [7:0]   bw_addr,
  output logic [127:0] bw_data,
  output logic         bw_l3_we,
  output logic         bw_l3_slot,
  output logic [127:0] bw_l3_data,

  output logic         evt_complete,
  output logic [16:0]  evt_complete_data,
  output logic         evt_skipped,
  output logic [1:0]   evt_skip_reason
);

  // STATE ENCODINGS
  typedef enum logic [1:0] {
    VOLUME_IDLE     = 2'd0,  // waiting for vox_in_first
    VOLUME_PENDING  = 2'd1,  // first beat seen, no slot yet
    VOLUME_BUILDING = 2'd2,
    VOLUME_SKIPPING = 2'd3
  } volume_state_t;

  typedef enum logic [1:0] {
    SLOT_FREE      = 2'd0,
    SLOT_BUILDING  = 2'd1,
    SLOT_COMPLETE  = 2'd2,
    SLOT_RENDERING = 2'd3
  } slot_state_t;

  // NODE FOLD
  function automatic logic [15:0] fold(input logic [15:0] held, input logic [15:0] node);
    logic [7:0] low;
    logic [7:0] high;
    low  = (node[7:0] < held[7:0]) ? node[7:0] : held[7:0];
    high = (node[15:8] > held[15:8]) ? node[15:8] : held[15:8];
    return {high, low};
  endfunction

  volume_state_t volume;
  slot_state_t   slot_state [2];
  logic          build_slot;          // slot of the volume being written
  logic          newest;              // slot that completed last
  logic [16:0]   idle_count;          // cycles since the last beat, saturates
  logic          close0;              // group closed on L0 last cycle
  logic          close1;
  logic          close2;
  logic          close3;

  // STREAM EVENTS
  logic new_volume;
  logic group_close;
  logic volume_close;

  assign new_volume   = fold_valid & fold_first;
  assign group_close  = brick_done & (&brick_num[2:0]);
  assign volume_close = brick_done & (&brick_num);

  // SLOT SUMMARY
  logic free0;
  logic free1;
  logic building_any;
  logic complete_any;
  logic pending;
  logic chosen;

  assign free0        = slot_state[0] == SLOT_FREE;
  assign free1        = slot_state[1] == SLOT_FREE;
  assign building_any = slot_state[0] == SLOT_BUILDING || slot_state[1] == SLOT_BUILDING;
  assign complete_any = slot_state[0] == SLOT_COMPLETE || slot_state[1] == SLOT_COMPLETE;
  assign pending      = volume == VOLUME_PENDING;
  assign chosen       = (slot_state[newest] == SLOT_COMPLETE) ? newest : ~newest;

  // CLAIM AND ABANDON
  logic claim_try;
  logic claim_ok;
  logic claim_slot;
  logic skip_no_slot;
  logic cut_short;
  logic swap_ask;
  logic swap_wait;
  logic swap_go;
  logic idle_abandon;
  logic abandon_slot;
  logic complete;
  logic kill;

  assign claim_try    = group_close & pending & ~mbist_active;
  assign claim_ok     = claim_try & (free0 | free1);
  assign claim_slot   = ~free0;
  assign skip_no_slot = claim_try & ~free0 & ~free1;
  assign cut_short    = new_volume & (volume == VOLUME_BUILDING) & ~mbist_active;

  assign swap_ask     = swap_req & ~swap_done & ~mbist_active;
  assign swap_wait    = building_any | (~complete_any & pending);
  assign swap_go      = swap_ask & ~swap_wait;

  // A beat in this cycle restarts the idle count, so it cannot also abandon.
  assign idle_abandon = swap_ask & swap_wait & idle_count[16] & ~fold_valid
                      & (pending | volume == VOLUME_BUILDING);
  assign abandon_slot = (cut_short | idle_abandon) & (volume == VOLUME_BUILDING);

  assign complete     = close3 & ~mbist_active;
  assign kill         = mbist_active | abandon_slot;

  // VOLUME STATE
  always_ff @(posedge clk) begin
    if (rst || mbist_active)
      volume <= VOLUME_IDLE;
    else if (new_volume)
      volume <= VOLUME_PENDING;
    else if (claim_ok)
      volume <= VOLUME_BUILDING;
    else if (skip_no_slot)
      volume <= VOLUME_SKIPPING;
    else if (volume_close || idle_abandon)
      volume <= VOLUME_IDLE;
  end

  always_ff @(posedge clk) begin
    if (claim_ok)
      build_slot <= claim_slot;
  end

  always_ff @(posedge clk) begin
    if (rst)
      newest <= 1'b0;
    else if (complete)
      newest <= build_slot;
  end

  always_ff @(posedge clk) begin
    if (rst || fold_valid)
      idle_count <= 17'd1;
    else if (!idle_count[16])
      idle_count <= idle_count + 17'd1;
  end

  // SLOT STATES
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (rst || mbist_active)
        slot_state[slot] <= SLOT_FREE;
      else if (claim_ok && claim_slot == slot)
        slot_state[slot] <= SLOT_BUILDING;
      else if (complete && build_slot == slot)
        slot_state[slot] <= SLOT_COMPLETE;
      else if (abandon_slot && build_slot == slot)
        slot_state[slot] <= SLOT_FREE;
      else if (swap_go && complete_any && chosen == slot)
        slot_state[slot] <= SLOT_RENDERING;
      else if (swap_go && complete_any && slot_state[slot] != SLOT_BUILDING)
        slot_state[slot] <= SLOT_FREE;
    end
  end

  assign render_valid = slot_state[0] == SLOT_RENDERING || slot_state[1] == SLOT_RENDERING;
  assign render_slot  = slot_state[1] == SLOT_RENDERING;

  // SWAP RESULT
  always_ff @(posedge clk) begin
    if (rst)
      swap_done <= 1'b0;
    else
      swap_done <= swap_go;
  end

  always_ff @(posedge clk) begin
    if (swap_go) begin
      swap_made <= complete_any;
      swap_slot <= chosen;
    end
  end

  // WRITE SEQUENCE
  // Each close flag starts the next level one cycle later. Bricks close at
  // least 512 cycles apart, so at most one flag is set at a time.
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      close0 <= 1'b0;
      close1 <= 1'b0;
      close2 <= 1'b0;
      close3 <= 1'b0;
    end else begin
      close0 <= group_close & (volume == VOLUME_BUILDING | claim_ok);
      close1 <= close0 & (&brick_num[5:3]);
      close2 <= close1 & (&brick_num[8:6]);
      close3 <= close2 & (&brick_num[11:9]);
    end
  end

  // GROUP ACCUMULATORS
  logic [127:0] group0;
  logic [127:0] group1;
  logic [127:0] group2;
  logic [127:0] group3;
  logic [15:0]  node0;  // running min-max of the open group on each level
  logic [15:0]  node1;
  logic [15:0]  node2;
  logic [15:0]  node3;

  always_ff @(posedge clk) begin
    for (int child = 0; child < 8; child++) begin
      if (brick_done && brick_num[2:0] == 3'(child))
        group0[16*child +: 16] <= {brick_max, brick_min};
      if (close0 && brick_num[5:3] == 3'(child))
        group1[16*child +: 16] <= node0;
      if (close1 && brick_num[8:6] == 3'(child))
        group2[16*child +: 16] <= node1;
      if (close2 && brick_num[11:9] == 3'(child))
        group3[16*child +: 16] <= node2;
    end
  end

  always_ff @(posedge clk) begin
    if (brick_done)
      node0 <= (brick_num[2:0] == 3'd0) ? {brick_max, brick_min} : fold(node0, {brick_max, brick_min});
    if (close0)
      node1 <= (brick_num[5:3] == 3'd0) ? node0 : fold(node1, node0);
    if (close1)
      node2 <= (brick_num[8:6] == 3'd0) ? node1 : fold(node2, node1);
    if (close2)
      node3 <= (brick_num[11:9] == 3'd0) ? node2 : fold(node3, node2);
  end

  // GROUP WRITES
  assign bw_valid   = (close0 | close1 | close2) & ~mbist_active;
  assign bw_pair    = ~close0;
  assign bw_bank    = brick_num[4:3];
  assign bw_l3_we   = complete;
  assign bw_l3_slot = build_slot;
  assign bw_l3_data = group3;

  always_comb begin
    if (close0) begin
      bw_addr = {build_slot, brick_num[11:5]};
      bw_data = group0;
    end else if (close1) begin
      bw_addr = {build_slot, 1'b0, brick_num[11:6]};
      bw_data = group1;
    end else begin
      bw_addr = {build_slot, 4'b1000, brick_num[11:9]};
      bw_data = group2;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_complete <= 1'b0;
      evt_skipped  <= 1'b0;
    end else begin
      evt_complete <= complete;
      evt_skipped  <= skip_no_slot | cut_short | idle_abandon;
    end
  end

  always_ff @(posedge clk) begin
    if (skip_no_slot)
      evt_skip_reason <= SKIP_NO_SLOT;
    else if (cut_short)
      evt_skip_reason <= SKIP_CUT_SHORT;
    else if (idle_abandon)
      evt_skip_reason <= SKIP_IDLE;
  end

  assign evt_complete_data = {build_slot, node3};

endmodule
