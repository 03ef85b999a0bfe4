// Pyramid builder against a mutated copy behind one voxel ingress and reducer, with its invariants.
module builder_miter
  import rhea_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        vox_in_valid,
  input logic        vox_in_first,
  input logic [63:0] vox_in_data,
  input logic        mbist_active,
  input logic        swap_req
);

  localparam logic [1:0] SLOT_BUILDING   = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE   = 2'd2;
  localparam logic [1:0] SLOT_RENDERING  = 2'd3;
  localparam logic [1:0] VOLUME_PENDING  = 2'd1;
  localparam logic [1:0] VOLUME_BUILDING = 2'd2;

  // SHARED VOXEL INPUT
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        beat_brick_last;
  logic [11:0] beat_brick;
  logic        fold_valid;
  logic        fold_first;
  logic        brick_done;
  logic [11:0] brick_num;
  logic [7:0]  brick_min;
  logic [7:0]  brick_max;

  vox_ingress u_ingress (
    .clk, .rst, .vox_in_valid, .vox_in_first, .vox_in_data, .beat_valid, .beat_first, .beat_data,
    .beat_brick_last, .beat_brick
  );

  minmax_reducer u_reducer (
    .clk, .beat_valid, .beat_first, .beat_data, .beat_brick_last, .beat_brick, .fold_valid, .fold_first,
    .brick_done, .brick_num, .brick_min, .brick_max
  );

  // BOTH COPIES
  typedef struct packed {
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
  } builder_out_t;

  builder_out_t gold;
  builder_out_t gate;

  pyramid_builder u_gold (
    .clk, .rst, .fold_valid, .fold_first, .brick_done, .brick_num, .brick_min, .brick_max, .mbist_active,
    .swap_req,
    .swap_done (gold.swap_done), .swap_made (gold.swap_made), .swap_slot (gold.swap_slot),
    .render_valid (gold.render_valid), .render_slot (gold.render_slot),
    .bw_valid (gold.bw_valid), .bw_pair (gold.bw_pair), .bw_bank (gold.bw_bank), .bw_addr (gold.bw_addr),
    .bw_data (gold.bw_data), .bw_l3_we (gold.bw_l3_we), .bw_l3_slot (gold.bw_l3_slot),
    .bw_l3_data (gold.bw_l3_data), .evt_complete (gold.evt_complete),
    .evt_complete_data (gold.evt_complete_data), .evt_skipped (gold.evt_skipped),
    .evt_skip_reason (gold.evt_skip_reason)
  );

  pyramid_builder_mutant u_gate (
    .clk, .rst, .fold_valid, .fold_first, .brick_done, .brick_num, .brick_min, .brick_max, .mbist_active,
    .swap_req,
    .swap_done (gate.swap_done), .swap_made (gate.swap_made), .swap_slot (gate.swap_slot),
    .render_valid (gate.render_valid), .render_slot (gate.render_slot),
    .bw_valid (gate.bw_valid), .bw_pair (gate.bw_pair), .bw_bank (gate.bw_bank), .bw_addr (gate.bw_addr),
    .bw_data (gate.bw_data), .bw_l3_we (gate.bw_l3_we), .bw_l3_slot (gate.bw_l3_slot),
    .bw_l3_data (gate.bw_l3_data), .evt_complete (gate.evt_complete),
    .evt_complete_data (gate.evt_complete_data), .evt_skipped (gate.evt_skipped),
    .evt_skip_reason (gate.evt_skip_reason)
  );

  // OUTPUTS AS THE BLOCK READS THEM
  // The front end takes swap_slot only as swap_made & swap_slot.
  builder_out_t gold_seen;
  builder_out_t gate_seen;

  always_comb begin
    gold_seen = gold;
    gate_seen = gate;
    gold_seen.swap_slot = gold.swap_made & gold.swap_slot;
    gate_seen.swap_slot = gate.swap_made & gate.swap_slot;
    assert (gold_seen == gate_seen);
  end

  // BRICK TIMING
  // Bricks close 512 beats apart, so the position within a brick bounds every stage from the last
  // beat of a brick to the root write, and at most one of those stages is busy.
  logic [20:0] position;
  logic [1:0]  slot0;
  logic [1:0]  slot1;
  logic        closing;
  logic        building;

  assign position = u_ingress.position;
  assign slot0    = u_gold.slot_state[0];
  assign slot1    = u_gold.slot_state[1];
  assign closing  = u_gold.close0 | u_gold.close1 | u_gold.close2 | u_gold.close3;
  assign building = slot0 == SLOT_BUILDING || slot1 == SLOT_BUILDING;

  always_comb begin
    if (beat_brick_last)
      assert (position[8:0] == 9'd0);
    if (u_reducer.last2)
      assert (position[8:0] <= 9'd1);
    if (brick_done)
      assert (position[8:0] <= 9'd2);
    if (u_gold.close0)
      assert (position[8:0] <= 9'd3);
    if (u_gold.close1)
      assert (position[8:0] <= 9'd4);
    if (u_gold.close2)
      assert (position[8:0] <= 9'd5);
    if (u_gold.close3)
      assert (position[8:0] <= 9'd6);
    assert ($countones({beat_brick_last, u_reducer.last2, brick_done, u_gold.close0, u_gold.close1,
                        u_gold.close2, u_gold.close3}) <= 1);
  end

  // VOLUME AND SLOTS
  // A pending volume claims at its eighth brick, so it never sees a brick above 7. A slot builds only
  // for the volume being written, or while the last levels of a closed volume are written. Slot 1 is
  // claimed only while slot 0 holds a volume, and both hold complete volumes only with slot 1 the newer.
  // The mutated copy sets newest at its first completion, before any slot is complete or rendering.
  always_comb begin
    if (u_gold.volume == VOLUME_PENDING) begin
      if (u_ingress.aligned)
        assert (position[20:12] == 9'd0 || (position[20:9] == 12'd8 && position[8:0] <= 9'd2
                                            && (beat_brick_last || u_reducer.last2 || brick_done)));
      if (beat_brick_last || u_reducer.last2 || brick_done)
        assert (brick_num[11:3] == 9'd0);
    end
    assert (!(slot0 == SLOT_BUILDING && slot1 == SLOT_BUILDING));
    if (slot0 == SLOT_BUILDING)
      assert (u_gold.build_slot == 1'b0);
    if (slot1 == SLOT_BUILDING)
      assert (u_gold.build_slot == 1'b1);
    if (slot1 == SLOT_BUILDING || slot1 == SLOT_COMPLETE)
      assert (slot0 == SLOT_COMPLETE || slot0 == SLOT_RENDERING);
    if (u_gold.volume == VOLUME_BUILDING || closing)
      assert (u_gold.slot_state[u_gold.build_slot] == SLOT_BUILDING);
    if (building && u_gold.volume != VOLUME_BUILDING)
      assert (closing && (&brick_num));
    if (slot0 == SLOT_COMPLETE && slot1 == SLOT_COMPLETE)
      assert (u_gold.newest == 1'b1);
    if (!u_gate.newest)
      assert (slot0 != SLOT_COMPLETE && slot0 != SLOT_RENDERING
              && slot1 != SLOT_COMPLETE && slot1 != SLOT_RENDERING);
  end

  // COPIES ALIKE
  // Every register but newest matches, and swap_slot matches whenever a swap was made.
  always_comb begin
    assert (u_gold.volume == u_gate.volume);
    assert (u_gold.slot_state[0] == u_gate.slot_state[0]);
    assert (u_gold.slot_state[1] == u_gate.slot_state[1]);
    assert (u_gold.build_slot == u_gate.build_slot);
    assert (u_gold.idle_count == u_gate.idle_count);
    assert ({u_gold.close0, u_gold.close1, u_gold.close2, u_gold.close3}
            == {u_gate.close0, u_gate.close1, u_gate.close2, u_gate.close3});
    assert (u_gold.swap_done == u_gate.swap_done);
    assert (u_gold.swap_made == u_gate.swap_made);
    if (u_gold.swap_made)
      assert (u_gold.swap_slot == u_gate.swap_slot);
    assert (u_gold.evt_complete == u_gate.evt_complete);
    assert (u_gold.evt_skipped == u_gate.evt_skipped);
    assert (u_gold.evt_skip_reason == u_gate.evt_skip_reason);
    assert ({u_gold.group0, u_gold.group1, u_gold.group2, u_gold.group3}
            == {u_gate.group0, u_gate.group1, u_gate.group2, u_gate.group3});
    assert ({u_gold.node0, u_gold.node1, u_gold.node2, u_gold.node3}
            == {u_gate.node0, u_gate.node1, u_gate.node2, u_gate.node3});
  end

endmodule
