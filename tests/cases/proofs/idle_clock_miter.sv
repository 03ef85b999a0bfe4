// Traversal lane against a copy whose clock gate runs while the lane is idle, related up to a swap of slots 0 and 1.
module idle_clock_miter
  import rhea_pkg::*;
(
  clk, rst, cg_test_en, disp_valid, disp_ray, cfg_low, cfg_high, cfg_enable, render_valid, nreq_grant,
  gold_nrsp_data, gate_nrsp_data, seg_full, mbist_active, mb_we, mb_re, mb_addr, mb_checker, mb_value, mb_clear
);

  // The check run of the step logic defines STEP_LOGIC_CHECK and keeps only the claims at the end.
`ifdef STEP_LOGIC_CHECK
  localparam bit STEP_ONLY = 1'b1;
`else
  localparam bit STEP_ONLY = 1'b0;
`endif

`include "lane_pair.svh"

  // START FROM RESET
  logic started = 1'b0;
  logic checked;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign checked = started & ~STEP_ONLY;

  always_comb
    if (!started)
      assume (rst);

  // NODE STORE
  // The store routes a lane's read data by the kind and group that the lane showed two cycles
  // before, so the copies see the same data only where S4 holds a valid step.
  always_comb
    if (u_gold.s4_valid)
      assume (gold_nrsp_data == gate_nrsp_data);

  // MBIST PROTOCOL
  // mbist_protocol.sv proves these claims on the engine and the front end.
  logic       mbist_before;
  logic       quiet_before;
  logic [7:0] mbist_written;

  mbist_claims #(
    .CHECK (1'b0)
  ) u_claims (
    .clk, .rst, .lane_idle (gold.lane_idle), .disp_valid, .mbist_active, .mb_we, .mb_re, .mb_addr, .mbist_before,
    .quiet_before, .mbist_written
  );

  // SLOT SWAP
  // While slots 0 and 1 are both free, the dispatch picks decide the swap. A gated copy keeps the
  // pick of slot 1 that it made when slot 0 was freed last, and a running copy moves on to slot 0.
  logic swap_held;
  logic swap;
  logic pair_free;

  assign pair_free = ~u_gate.slot_valid[0] & ~u_gate.slot_valid[1];
  assign swap      = pair_free ? (u_gold.free_pick != u_gate.free_pick) : swap_held;

  always_ff @(posedge clk)
    swap_held <= swap;

  function automatic logic [4:0] swap_slot(input logic [4:0] slot, input logic swapped);
    return (swapped && slot[4:1] == 4'd0) ? slot ^ 5'd1 : slot;
  endfunction

  function automatic logic [NUM_SLOTS-1:0] swap_bits(input logic [NUM_SLOTS-1:0] bits, input logic swapped);
    return swapped ? {bits[NUM_SLOTS-1:2], bits[0], bits[1]} : bits;
  endfunction

  // CONTEXT ROWS OF SLOTS 0 AND 1
  // Rows 8 and up are written at the same address in both copies, so they stay alike. For each of
  // the gate copy's rows 0 to 7 the ghost holds the gold row with the same word, kept as an offset
  // so that the start, two equal stores, is all zeros.
  logic [7:0][2:0] row_offset;
  logic [7:0]      row_lost;
  logic            write_pending;
  logic [6:0]      gold_waddr;
  logic [6:0]      gate_waddr;

  assign write_pending = u_gate.u_ctx_lo.we_reg;
  assign gold_waddr    = u_gold.u_ctx_lo.waddr_reg;
  assign gate_waddr    = u_gate.u_ctx_lo.waddr_reg;

  always_ff @(posedge clk) begin
    if (write_pending && gate_waddr[6:3] == 4'd0) begin
      for (int row = 0; row < 8; row++)
        if (!row_lost[row] && (3'(row) ^ row_offset[row]) == gold_waddr[2:0])
          row_lost[row] <= 1'b1;
      row_offset[gate_waddr[2:0]] <= gate_waddr[2:0] ^ gold_waddr[2:0];
      row_lost[gate_waddr[2:0]]   <= 1'b0;
    end
  end

  // OUTPUTS AS THE BLOCK READS THEM
  // The store takes kind and group, and the merge takes seg_data, only with their valid.
  function automatic lane_out_t as_read(input lane_out_t out);
    lane_out_t view;
    view = out;
    if (!out.nreq_valid) begin
      view.nreq_kind  = 2'd0;
      view.nreq_group = 9'd0;
    end
    if (!out.seg_push)
      view.seg_data = 64'd0;
    return view;
  endfunction

  always_comb
    if (checked)
      assert (as_read(gold) == as_read(gate));

  // GOLD COPY ALONE
  // Queue entries and steps never outnumber the valid slots, and the dispatch pick is a free slot,
  // slot 0 or 1 whenever both are free. Slots 0 and 1 appear at most once in the queue and the
  // steps, only while valid, and at the depth where they stand.
  logic [4:0]      step_valid;
  logic [4:0][4:0] step_slot;

  assign step_valid = {u_gold.s6_valid, u_gold.s5_valid, u_gold.s4_valid, u_gold.s3_valid, u_gold.s2_valid};
  assign step_slot  = {u_gold.s6_slot, u_gold.s5_slot, u_gold.s4_slot, u_gold.s3_slot, u_gold.s2_slot};

  always_comb begin
    if (checked) begin
      for (int entry = 1; entry < NUM_SLOTS; entry++)
        if (u_gold.queue_used[entry])
          assert (u_gold.queue_used[entry-1]);
      assert (6'($countones(u_gold.queue_used)) + 6'($countones(step_valid)) <= 6'($countones(u_gold.slot_valid)));
      if (u_gold.free_found)
        assert (u_gold.free_slot < 5'(NUM_SLOTS) && u_gold.free_pick == NUM_SLOTS'(1) << u_gold.free_slot
                && !u_gold.slot_valid[u_gold.free_slot]);
      else
        assert (u_gold.free_pick == '0);
      if (u_gold.lane_idle)
        assert (u_gold.free_found);
      if (!u_gold.slot_valid[0] && !u_gold.slot_valid[1])
        assert (u_gold.free_pick == NUM_SLOTS'(1) || u_gold.free_pick == NUM_SLOTS'(2));
      if (mbist_before || quiet_before)
        assert (u_gold.lane_idle);
      if (!mbist_before)
        assert (mbist_written == '0);
      if (quiet_before && !mbist_before)
        assert (!u_gold.u_ctx_lo.we_reg);
    end
  end

  logic [1:0][NUM_SLOTS+4:0] pair_seen;  // where slots 0 and 1 stand: queue entries, then S2 to S6

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int entry = 0; entry < NUM_SLOTS; entry++)
        pair_seen[slot][entry] = u_gold.queue_used[entry] && u_gold.ready_queue[entry] == 5'(slot);
      for (int stage = 0; stage < 5; stage++)
        pair_seen[slot][NUM_SLOTS+stage] = step_valid[stage] && step_slot[stage] == 5'(slot);
    end
  end

  always_comb begin
    if (checked) begin
      for (int slot = 0; slot < 2; slot++) begin
        assert ((pair_seen[slot] & (pair_seen[slot] - 1'b1)) == '0);
        if (pair_seen[slot] != '0)
          assert (u_gold.slot_valid[slot]);
      end
      if (u_gold.s2_valid && u_gold.s2_slot < 5'd2)
        assert (u_gold.s2_depth == u_gold.slot_depth[u_gold.s2_slot[0]]);
      if (u_gold.s3_valid && u_gold.s3_slot < 5'd2)
        assert (u_gold.s3_depth == u_gold.slot_depth[u_gold.s3_slot[0]]);
      if (u_gold.s4_valid && u_gold.s4_slot < 5'd2)
        assert (u_gold.s4_depth == u_gold.slot_depth[u_gold.s4_slot[0]]);
      if (u_gold.s5_valid && u_gold.s5_slot < 5'd2)
        assert (u_gold.s5_depth == u_gold.slot_depth[u_gold.s5_slot[0]]);
      if (u_gold.s6_valid && u_gold.s6_slot < 5'd2 && u_gold.s6_descend)
        assert (u_gold.s6_depth == u_gold.slot_depth[u_gold.s6_slot[0]] + 2'd1);
      if (u_gold.s6_valid && u_gold.s6_slot < 5'd2 && !u_gold.s6_descend)
        assert (u_gold.s6_depth <= u_gold.slot_depth[u_gold.s6_slot[0]]);
    end
  end

  // Context macro pins of each copy: the two halves move together, a read in the step loop comes
  // from S2, and no read meets a write of its own row.
  `define PINS(copy) \
    assert (copy.u_ctx_lo.re_reg == copy.u_ctx_hi.re_reg && copy.u_ctx_lo.we_reg == copy.u_ctx_hi.we_reg \
            && copy.u_ctx_lo.raddr_reg == copy.u_ctx_hi.raddr_reg && copy.u_ctx_lo.waddr_reg == copy.u_ctx_hi.waddr_reg); \
    if (!mbist_before) begin \
      assert (copy.u_ctx_lo.re_reg == copy.s2_valid); \
      if (copy.s2_valid) \
        assert (copy.u_ctx_lo.raddr_reg == {copy.s2_slot, copy.s2_depth}); \
      if (copy.u_ctx_lo.re_reg && copy.u_ctx_lo.we_reg && copy.u_ctx_lo.raddr_reg[6:3] == 4'd0) \
        assert (copy.u_ctx_lo.raddr_reg != copy.u_ctx_lo.waddr_reg); \
    end

  always_comb begin
    if (checked) begin
      `PINS(u_gold)
      `PINS(u_gate)
    end
  end

  `undef PINS

  // COPIES ALIKE UP TO THE SWAP
  // Slots 2 and up hold the same state in both copies, valid or not, from the common start on.
  `define SAME(name) (u_gold.name == u_gate.name)

  always_comb
    if (!STEP_ONLY)
      for (int slot = 2; slot < NUM_SLOTS; slot++)
        assert (`SAME(slot_depth[slot]) && `SAME(slot_path[slot]) && `SAME(slot_progress[slot]));

  always_comb begin
    if (checked) begin
      assert (u_gold.slot_valid == swap_bits(u_gate.slot_valid, swap));
      for (int slot = 0; slot < 2; slot++) begin
        if (u_gate.slot_valid[slot]) begin
          assert (u_gold.slot_depth[slot ^ int'(swap)] == u_gate.slot_depth[slot]);
          assert (u_gold.slot_path[slot ^ int'(swap)] == u_gate.slot_path[slot]);
          assert (u_gold.slot_progress[slot ^ int'(swap)] == u_gate.slot_progress[slot]);
        end
      end
      if (pair_free)
        assert ((u_gate.free_pick & ~NUM_SLOTS'(3)) == '0);

      assert (`SAME(free_found) && u_gold.free_pick == swap_bits(u_gate.free_pick, swap));
      if (u_gold.free_found)
        assert (u_gold.free_slot == swap_slot(u_gate.free_slot, swap));

      assert (`SAME(queue_used));
      for (int entry = 0; entry < NUM_SLOTS; entry++)
        if (u_gold.queue_used[entry])
          assert (u_gold.ready_queue[entry] == swap_slot(u_gate.ready_queue[entry], swap));

      assert (`SAME(s2_valid) && `SAME(s3_valid) && `SAME(s4_valid) && `SAME(s5_valid) && `SAME(s6_valid));
      if (u_gold.s2_valid)
        assert (u_gold.s2_slot == swap_slot(u_gate.s2_slot, swap) && `SAME(s2_depth) && `SAME(s2_path));
      if (u_gold.s3_valid)
        assert (u_gold.s3_slot == swap_slot(u_gate.s3_slot, swap) && `SAME(s3_cancel) && `SAME(s3_depth)
                && `SAME(s3_path) && `SAME(s3_progress));
      if (u_gold.s4_valid)
        assert (u_gold.s4_slot == swap_slot(u_gate.s4_slot, swap) && `SAME(s4_cancel) && `SAME(s4_depth)
                && `SAME(s4_path) && `SAME(s4_progress) && `SAME(s4_t0) && `SAME(s4_t1) && `SAME(s4_mid)
                && `SAME(s4_coord_bit) && `SAME(s4_outside) && `SAME(s4_par) && `SAME(s4_sign) && `SAME(s4_tag));
      if (u_gold.s5_valid)
        assert (u_gold.s5_slot == swap_slot(u_gate.s5_slot, swap) && `SAME(s5_cancel) && `SAME(s5_depth)
                && `SAME(s5_path) && `SAME(s5_progress) && `SAME(s5_t0) && `SAME(s5_t1) && `SAME(s5_mid)
                && `SAME(s5_par) && `SAME(s5_sign) && `SAME(s5_tag) && `SAME(s5_entry) && `SAME(s5_exit)
                && `SAME(s5_hit_ahead) && `SAME(s5_occupied) && `SAME(s5_order) && `SAME(s5_node_exit));
      if (u_gold.s6_valid)
        assert (u_gold.s6_slot == swap_slot(u_gate.s6_slot, swap) && `SAME(s6_cancel) && `SAME(s6_descend)
                && `SAME(s6_record) && `SAME(s6_finish) && `SAME(s6_record_data) && `SAME(s6_ctx)
                && `SAME(s6_depth) && `SAME(s6_path) && `SAME(s6_progress));
    end
  end

  // Macro pins: reads find rows that hold the same word, and writes keep rows 8 and up alike.
  always_comb begin
    if (checked) begin
      assert (`SAME(u_ctx_lo.re_reg) && `SAME(u_ctx_lo.we_reg) && `SAME(u_ctx_lo.check_reg)
              && `SAME(u_ctx_lo.check_late) && `SAME(u_ctx_lo.expect_reg) && `SAME(u_ctx_lo.expect_late)
              && `SAME(u_ctx_lo.mb_fail));
      assert (`SAME(u_ctx_hi.check_reg) && `SAME(u_ctx_hi.check_late) && `SAME(u_ctx_hi.expect_reg)
              && `SAME(u_ctx_hi.expect_late) && `SAME(u_ctx_hi.mb_fail));
      if (u_gold.u_ctx_lo.re_reg) begin
        if (u_gate.u_ctx_lo.raddr_reg[6:3] == 4'd0)
          assert (!row_lost[u_gate.u_ctx_lo.raddr_reg[2:0]]
                  && u_gold.u_ctx_lo.raddr_reg == {4'd0, u_gate.u_ctx_lo.raddr_reg[2:0] ^ row_offset[u_gate.u_ctx_lo.raddr_reg[2:0]]});
        else
          assert (`SAME(u_ctx_lo.raddr_reg));
      end
      if (write_pending) begin
        assert (`SAME(u_ctx_lo.wdata_reg) && `SAME(u_ctx_hi.wdata_reg));
        if (mbist_before)
          assert (gold_waddr == gate_waddr);
        else
          assert (gold_waddr == {swap_slot(gate_waddr[6:2], swap), gate_waddr[1:0]});
      end
    end
  end

  // Live rows of slots 0 and 1, and rows of the present MBIST run, hold the same word or have it
  // on its way.
  always_comb begin
    if (checked) begin
      for (int row = 0; row < 8; row++) begin
        logic [2:0] gold_row;
        logic       live;
        logic       arriving;

        gold_row = 3'(row) ^ {swap, 2'b00};
        live     = u_gate.slot_valid[row / 4] && 2'(row % 4) <= u_gate.slot_depth[row / 4];
        arriving = write_pending && gate_waddr == 7'(row);
        if (live)
          assert ((!row_lost[row] && (3'(row) ^ row_offset[row]) == gold_row)
                  || (arriving && gold_waddr == {4'd0, gold_row}));
        if (mbist_written[row])
          assert ((!row_lost[row] && row_offset[row] == 3'd0) || (arriving && gold_waddr == 7'(row)));
      end
    end
  end

  // STEP LOGIC
  // S4 and S5 logic is the same RTL in both copies, so equal registers and inputs give equal results.
  // The main proof takes this as given, because the solver spends most of its time rediscovering it,
  // and the check run shows it from any state.
  logic s4_alike;
  logic s4_results_alike;
  logic s5_alike;
  logic s5_results_alike;

  assign s4_alike = `SAME(s4_depth) && `SAME(s4_progress) && `SAME(s4_t0) && `SAME(s4_t1) && `SAME(s4_mid)
                    && `SAME(s4_coord_bit) && `SAME(s4_outside) && `SAME(s4_par) && `SAME(s4_sign)
                    && gold_nrsp_data == gate_nrsp_data;
  assign s4_results_alike = `SAME(child_entry) && `SAME(child_exit) && `SAME(child_hit_ahead)
                            && `SAME(child_occupied) && `SAME(entry_order) && `SAME(node_exit);
  assign s5_alike = `SAME(s5_depth) && `SAME(s5_path) && `SAME(s5_progress) && `SAME(s5_t0) && `SAME(s5_t1)
                    && `SAME(s5_mid) && `SAME(s5_par) && `SAME(s5_sign) && `SAME(s5_tag) && `SAME(s5_entry)
                    && `SAME(s5_exit) && `SAME(s5_hit_ahead) && `SAME(s5_occupied) && `SAME(s5_order)
                    && `SAME(s5_node_exit);
  assign s5_results_alike = `SAME(act_descend) && `SAME(act_segment) && `SAME(act_finish) && `SAME(record)
                            && `SAME(child_params) && `SAME(next_depth) && `SAME(next_path) && `SAME(next_progress);

  always_comb begin
    if (STEP_ONLY) begin
      if (s4_alike)
        assert (s4_results_alike);
      if (s5_alike)
        assert (s5_results_alike);
    end else begin
      if (s4_alike)
        assume (s4_results_alike);
      if (s5_alike)
        assume (s5_results_alike);
    end
  end

  `undef SAME

endmodule
