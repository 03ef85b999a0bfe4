// Traversal lane against a copy with a mutated ready queue shift, with the queue bound that hides it.
module queue_miter
  import rhea_pkg::*;
(
  clk, rst, cg_test_en, disp_valid, disp_ray, cfg_low, cfg_high, cfg_enable, render_valid, nreq_grant,
  gold_nrsp_data, gate_nrsp_data, seg_full, mbist_active, mb_we, mb_re, mb_addr, mb_checker, mb_value, mb_clear
);

`include "lane_pair.svh"

  // NODE STORE
  always_comb
    assume (gold_nrsp_data == gate_nrsp_data);

  // OUTPUTS AS THE BLOCK READS THEM
  // The merge takes seg_data only with seg_push.
  lane_out_t gold_seen;
  lane_out_t gate_seen;

  always_comb begin
    gold_seen = gold;
    gate_seen = gate;
    gold_seen.seg_data = gold.seg_push ? gold.seg_data : 64'd0;
    gate_seen.seg_data = gate.seg_push ? gate.seg_data : 64'd0;
    assert (gold_seen == gate_seen);
  end

  // QUEUE BOUND
  // The queue fills from entry 0, and every step in S2 to S6 was issued in a cycle when it held an
  // entry. It grows by at most one a cycle while it issues, so a queue of k + 2 entries or more has
  // filled the first k steps. Queue and steps never hold more than the valid slots, and the dispatch
  // pick is a free slot, so with all five steps valid at most 19 of the 24 slots wait and entries 19
  // and up are never used. The mutated shift only reaches entry 20.
  logic [4:0] step_valid;

  assign step_valid = {u_gold.s6_valid, u_gold.s5_valid, u_gold.s4_valid, u_gold.s3_valid, u_gold.s2_valid};

  always_comb begin
    for (int entry = 1; entry < NUM_SLOTS; entry++)
      if (u_gold.queue_used[entry])
        assert (u_gold.queue_used[entry-1]);
    for (int stage = 0; stage < 5; stage++)
      if (u_gold.queue_used[stage+2])
        assert (step_valid[stage]);
    if (u_gold.free_found)
      assert (u_gold.free_slot < 5'(NUM_SLOTS) && u_gold.free_pick == NUM_SLOTS'(1) << u_gold.free_slot
              && !u_gold.slot_valid[u_gold.free_slot]);
    else
      assert (u_gold.free_pick == '0);
    assert (6'($countones(u_gold.queue_used)) + 6'($countones(step_valid)) <= 6'($countones(u_gold.slot_valid)));
    assert (!u_gold.queue_used[19]);
  end

  // COPIES ALIKE
  // Queue entries and step slots match where they are used. Unused entries can carry what the mutated
  // shift leaves, down to entry 0 when the queue drains, and from there into the slot and progress of
  // steps that are not valid.
  `define SAME(name) (u_gold.name == u_gate.name)

  always_comb begin
    assert (`SAME(slot_valid) && `SAME(slot_depth) && `SAME(slot_path) && `SAME(slot_progress));
    assert (`SAME(free_found) && `SAME(free_pick) && `SAME(free_slot) && `SAME(queue_used));
    for (int entry = 0; entry < NUM_SLOTS; entry++)
      if (u_gold.queue_used[entry])
        assert (`SAME(ready_queue[entry]));
    assert (`SAME(s2_valid) && `SAME(s3_valid) && `SAME(s4_valid) && `SAME(s5_valid) && `SAME(s6_valid));
    assert (`SAME(s2_depth) && `SAME(s2_path) && `SAME(s3_cancel) && `SAME(s3_depth) && `SAME(s3_path));
    assert (`SAME(s4_cancel) && `SAME(s4_depth) && `SAME(s4_path) && `SAME(s4_t0) && `SAME(s4_t1) && `SAME(s4_mid)
            && `SAME(s4_coord_bit) && `SAME(s4_outside) && `SAME(s4_par) && `SAME(s4_sign) && `SAME(s4_tag));
    assert (`SAME(s5_cancel) && `SAME(s5_depth) && `SAME(s5_path) && `SAME(s5_t0) && `SAME(s5_t1) && `SAME(s5_mid)
            && `SAME(s5_par) && `SAME(s5_sign) && `SAME(s5_tag) && `SAME(s5_order) && `SAME(s5_node_exit));
    assert (`SAME(s6_cancel));
    if (u_gold.s2_valid)
      assert (`SAME(s2_slot));
    if (u_gold.s3_valid)
      assert (`SAME(s3_slot) && `SAME(s3_progress));
    if (u_gold.s4_valid)
      assert (`SAME(s4_slot) && `SAME(s4_progress));
    if (u_gold.s5_valid)
      assert (`SAME(s5_slot) && `SAME(s5_progress) && `SAME(s5_entry) && `SAME(s5_exit) && `SAME(s5_hit_ahead)
              && `SAME(s5_occupied));
    if (u_gold.s6_valid)
      assert (`SAME(s6_slot) && `SAME(s6_descend) && `SAME(s6_record) && `SAME(s6_finish) && `SAME(s6_record_data)
              && `SAME(s6_ctx) && `SAME(s6_depth) && `SAME(s6_path) && `SAME(s6_progress));
  end

  // Macro pins where the macro uses them.
  always_comb begin
    assert (`SAME(u_ctx_lo.re_reg) && `SAME(u_ctx_lo.we_reg) && `SAME(u_ctx_lo.check_reg)
            && `SAME(u_ctx_lo.check_late) && `SAME(u_ctx_lo.expect_reg) && `SAME(u_ctx_lo.expect_late)
            && `SAME(u_ctx_lo.mb_fail));
    assert (`SAME(u_ctx_hi.re_reg) && `SAME(u_ctx_hi.we_reg) && `SAME(u_ctx_hi.check_reg)
            && `SAME(u_ctx_hi.check_late) && `SAME(u_ctx_hi.expect_reg) && `SAME(u_ctx_hi.expect_late)
            && `SAME(u_ctx_hi.mb_fail));
    if (u_gold.u_ctx_lo.re_reg)
      assert (`SAME(u_ctx_lo.raddr_reg));
    if (u_gold.u_ctx_hi.re_reg)
      assert (`SAME(u_ctx_hi.raddr_reg));
    if (u_gold.u_ctx_lo.we_reg)
      assert (`SAME(u_ctx_lo.waddr_reg) && `SAME(u_ctx_lo.wdata_reg));
    if (u_gold.u_ctx_hi.we_reg)
      assert (`SAME(u_ctx_hi.waddr_reg) && `SAME(u_ctx_hi.wdata_reg));
  end

  `undef SAME

endmodule
