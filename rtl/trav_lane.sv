// Traversal lane: 24 ray slots stepping through the occupancy pyramid.
module trav_lane
  import rhea_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               cg_test_en,

  input  logic               disp_valid,
  output logic               disp_ready,
  input  logic [RAY_W-1:0]   disp_ray,

  input  logic [63:0]        cfg_low,
  input  logic [63:0]        cfg_high,
  input  logic [7:0]         cfg_enable,
  input  logic               render_valid,

  output logic               nreq_valid,
  output logic [1:0]         nreq_kind,
  output logic [8:0]         nreq_group,
  input  logic               nreq_grant,
  input  logic [127:0]       nrsp_data,

  output logic               seg_push,
  output logic [63:0]        seg_data,
  input  logic               seg_full,
  output logic               lane_idle,

  input  logic               mbist_active,
  input  logic               mb_we,
  input  logic               mb_re,
  input  logic [7:0]         mb_addr,
  input  logic               mb_checker,
  input  logic               mb_value,
  input  logic               mb_clear,
  output logic [1:0]         mb_fail
);

  localparam int PAIRS = 28;  // child pairs for the nearest-entry order

  // Bit i is set when any bit below i is set.
  function automatic logic [NUM_SLOTS-1:0] any_below(input logic [NUM_SLOTS-1:0] bits);
    logic [NUM_SLOTS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < NUM_SLOTS; i++)
      below[i] = below[i-1] | bits[i-1];
    return below;
  endfunction

  function automatic logic [4:0] slot_index(input logic [NUM_SLOTS-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < NUM_SLOTS; i++)
      if (onehot[i])
        index = index | 5'(i);
    return index;
  endfunction

  function automatic int pair_index(input int first, input int second);
    return first * 7 - (first * (first - 1)) / 2 + (second - first - 1);
  endfunction

  function automatic logic [15:0] signed_max(input logic [15:0] a, input logic [15:0] b);
    return ($signed(a) >= $signed(b)) ? a : b;
  endfunction

  function automatic logic [15:0] signed_min3(input logic [15:0] a, input logic [15:0] b,
                                              input logic [15:0] c);
    logic a_le_b;
    logic a_le_c;
    logic b_le_c;
    a_le_b = $signed(a) <= $signed(b);
    a_le_c = $signed(a) <= $signed(c);
    b_le_c = $signed(b) <= $signed(c);
    if (a_le_b && a_le_c)
      return a;
    else if (b_le_c)
      return b;
    else
      return c;
  endfunction

  // CLOCK GATE
  // The slot state and the step pipeline sit on the gated clock. The enable covers reset and
  // a dispatch into an idle lane, so every synchronous reset and first write still sees an edge.
  logic gclk;
  logic lane_enable;

  assign lane_enable = rst | ~lane_idle | disp_valid;

  clock_gate u_cg (
    .clk     (clk),
    .enable  (lane_enable),
    .test_en (cg_test_en),
    .gclk    (gclk)
  );

  // SLOT STATE
  logic [NUM_SLOTS-1:0]       slot_valid;
  logic [NUM_SLOTS-1:0][1:0]  slot_depth;
  logic [NUM_SLOTS-1:0][15:0] slot_progress;
  logic [NUM_SLOTS-1:0][8:0]  slot_path;      // node number at the current depth

  assign lane_idle = ~|slot_valid;

  // CONTEXT STORE
  logic         ctx_re;
  logic [6:0]   ctx_raddr;
  logic         ctx_we;
  logic [6:0]   ctx_waddr;
  logic [127:0] ctx_wdata;
  logic [127:0] ctx_rdata;

  rf_128x64 u_ctx_lo (
    .clk          (clk),
    .rst          (rst),
    .re           (ctx_re),
    .raddr        (ctx_raddr),
    .we           (ctx_we),
    .waddr        (ctx_waddr),
    .wdata        (ctx_wdata[63:0]),
    .rdata        (ctx_rdata[63:0]),
    .mbist_active (mbist_active),
    .mb_we        (mb_we),
    .mb_re        (mb_re),
    .mb_addr      (mb_addr),
    .mb_checker   (mb_checker),
    .mb_value     (mb_value),
    .mb_clear     (mb_clear),
    .mb_fail      (mb_fail[0])
  );

  rf_128x64 u_ctx_hi (
    .clk          (clk),
    .rst          (rst),
    .re           (ctx_re),
    .raddr        (ctx_raddr),
    .we           (ctx_we),
    .waddr        (ctx_waddr),
    .wdata        (ctx_wdata[127:64]),
    .rdata        (ctx_rdata[127:64]),
    .mbist_active (mbist_active),
    .mb_we        (mb_we),
    .mb_re        (mb_re),
    .mb_addr      (mb_addr),
    .mb_checker   (mb_checker),
    .mb_value     (mb_value),
    .mb_clear     (mb_clear),
    .mb_fail      (mb_fail[1])
  );

  // S1 ISSUE
  // Ready slots wait in a queue in the order they became ready. The oldest one issues, so S1
  // starts from a flop and no 24-way priority search sits in front of the context read.
  logic [NUM_SLOTS-1:0][4:0] ready_queue;
  logic [NUM_SLOTS-1:0]      queue_used;      // entries in use, always from entry 0 up
  logic                      issue_valid;
  logic [4:0]                issue_slot;
  logic [NUM_SLOTS-1:0]      issue_pick;
  logic [1:0]                issue_depth;
  logic [8:0]                issue_path;

  assign issue_valid = queue_used[0];
  assign issue_slot  = ready_queue[0];

  always_comb begin
    issue_depth = '0;
    issue_path  = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      issue_pick[i] = issue_valid & (issue_slot == 5'(i));
      issue_depth   = issue_depth | (slot_depth[i] & {2{issue_pick[i]}});
      issue_path    = issue_path | (slot_path[i] & {9{issue_pick[i]}});
    end
  end

  assign ctx_re    = issue_valid;
  assign ctx_raddr = {issue_slot, issue_depth};

  logic       s2_valid;
  logic [4:0] s2_slot;
  logic [1:0] s2_depth;
  logic [8:0] s2_path;

  always_ff @(posedge gclk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= issue_valid;
  end

  always_ff @(posedge gclk) begin
    s2_slot  <= issue_slot;
    s2_depth <= issue_depth;
    s2_path  <= issue_path;
  end

  // S2 GRANT
  // The depth is the request kind: the root reads L3, an L3 node reads L2, and so on.
  assign nreq_valid = s2_valid;
  assign nreq_kind  = s2_depth;
  assign nreq_group = s2_path;

  logic [15:0] s2_progress;

  always_comb begin
    s2_progress = '0;
    for (int i = 0; i < NUM_SLOTS; i++)
      s2_progress = s2_progress | (slot_progress[i] & {16{s2_slot == 5'(i)}});
  end

  logic        s3_valid;
  logic        s3_cancel;
  logic [4:0]  s3_slot;
  logic [1:0]  s3_depth;
  logic [8:0]  s3_path;
  logic [15:0] s3_progress;

  always_ff @(posedge gclk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge gclk) begin
    s3_cancel   <= ~nreq_grant;
    s3_slot     <= s2_slot;
    s3_depth    <= s2_depth;
    s3_path     <= s2_path;
    s3_progress <= s2_progress;
  end

  // S3 CONTEXT AND MIDPOINTS
  // Context layout is the dispatched ray: {tag, sign, par, z.t1, z.t0, y.t1, y.t0, x.t1, x.t0}.
  logic [2:0][15:0] ctx_t0;
  logic [2:0][15:0] ctx_t1;
  logic [2:0][15:0] ctx_mid;
  logic [2:0]       ctx_coord_bit;
  logic [2:0]       ctx_outside;
  logic [2:0]       ctx_par;
  logic [2:0]       ctx_sign;
  logic [15:0]      ctx_tag;
  logic             ctx_spare_unused;

  assign ctx_par          = ctx_rdata[98:96];
  assign ctx_sign         = ctx_rdata[101:99];
  assign ctx_tag          = ctx_rdata[117:102];
  assign ctx_spare_unused = |ctx_rdata[127:118];

  for (genvar axis = 0; axis < 3; axis++) begin : gen_mid
    logic [3:0] coord_high;

    assign ctx_t0[axis] = ctx_rdata[32*axis +: 16];
    assign ctx_t1[axis] = ctx_rdata[32*axis+16 +: 16];

    // Halving each end before the add keeps the floor of the sum within 16 bits.
    assign ctx_mid[axis] = {ctx_t0[axis][15], ctx_t0[axis][15:1]} + {ctx_t1[axis][15], ctx_t1[axis][15:1]}
                           + {15'd0, ctx_t0[axis][0] & ctx_t1[axis][0]};

    assign coord_high          = ctx_t0[axis][7:4];
    assign ctx_coord_bit[axis] = coord_high[2'd3 - s3_depth];
    assign ctx_outside[axis]   = ctx_t0[axis][15];
  end

  logic             s4_valid;
  logic             s4_cancel;
  logic [4:0]       s4_slot;
  logic [1:0]       s4_depth;
  logic [8:0]       s4_path;
  logic [15:0]      s4_progress;
  logic [2:0][15:0] s4_t0;
  logic [2:0][15:0] s4_t1;
  logic [2:0][15:0] s4_mid;
  logic [2:0]       s4_coord_bit;
  logic [2:0]       s4_outside;
  logic [2:0]       s4_par;
  logic [2:0]       s4_sign;
  logic [15:0]      s4_tag;

  always_ff @(posedge gclk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge gclk) begin
    s4_cancel    <= s3_cancel;
    s4_slot      <= s3_slot;
    s4_depth     <= s3_depth;
    s4_path      <= s3_path;
    s4_progress  <= s3_progress;
    s4_t0        <= ctx_t0;
    s4_t1        <= ctx_t1;
    s4_mid       <= ctx_mid;
    s4_coord_bit <= ctx_coord_bit;
    s4_outside   <= ctx_outside;
    s4_par       <= ctx_par;
    s4_sign      <= ctx_sign;
    s4_tag       <= ctx_tag;
  end

  // S4 CHILD TESTS
  // Ends of each axis for child index bit 0 and 1.
  logic [2:0][1:0][15:0] axis_low;
  logic [2:0][1:0][15:0] axis_high;

  for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
    for (genvar bit_value = 0; bit_value < 2; bit_value++) begin : gen_half
      logic half;
      logic covers;

      assign half   = 1'(bit_value) ^ s4_sign[axis];
      assign covers = (1'(bit_value) == s4_coord_bit[axis]) & ~s4_outside[axis];

      always_comb begin
        if (s4_par[axis]) begin
          axis_low[axis][bit_value]  = covers ? 16'h8000 : 16'h7fff;
          axis_high[axis][bit_value] = covers ? 16'h7fff : 16'h8000;
        end else begin
          axis_low[axis][bit_value]  = half ? s4_mid[axis] : s4_t0[axis];
          axis_high[axis][bit_value] = half ? s4_t1[axis] : s4_mid[axis];
        end
      end
    end
  end

  logic [7:0][15:0] child_entry;
  logic [7:0][15:0] child_exit;
  logic [7:0]       child_hit_ahead;
  logic [7:0]       child_occupied;

  for (genvar child = 0; child < 8; child++) begin : gen_child
    child_test u_test (
      .low_x        (axis_low[0][child % 2]),
      .low_y        (axis_low[1][(child / 2) % 2]),
      .low_z        (axis_low[2][child / 4]),
      .high_x       (axis_high[0][child % 2]),
      .high_y       (axis_high[1][(child / 2) % 2]),
      .high_z       (axis_high[2][child / 4]),
      .progress     (s4_progress),
      .node         (nrsp_data[16*child +: 16]),
      .cfg_low      (cfg_low),
      .cfg_high     (cfg_high),
      .cfg_enable   (cfg_enable),
      .render_valid (render_valid),
      .t_entry      (child_entry[child]),
      .t_exit       (child_exit[child]),
      .hit_ahead    (child_hit_ahead[child]),
      .occupied     (child_occupied[child])
    );
  end

  // Bit (i, j) with i < j is set when child i enters no later than child j. Entry i is at most
  // entry j when each low end of i is at most some low end of j, so the order is built from the
  // 36 comparisons between the six low ends (index 2 * axis + bit) instead of from the entries.
  logic [5:0][5:0]  low_le;
  logic [PAIRS-1:0] entry_order;

  for (genvar first = 0; first < 6; first++) begin : gen_low_row
    for (genvar second = 0; second < 6; second++) begin : gen_low_col
      assign low_le[first][second] = $signed(axis_low[first / 2][first % 2]) <= $signed(axis_low[second / 2][second % 2]);
    end
  end

  for (genvar first = 0; first < 7; first++) begin : gen_order
    for (genvar second = first + 1; second < 8; second++) begin : gen_pair
      logic [2:0] covered;

      for (genvar axis = 0; axis < 3; axis++) begin : gen_cover
        localparam int END = 2 * axis + (first >> axis) % 2;

        assign covered[axis] = low_le[END][(second >> 0) % 2] | low_le[END][2 + (second >> 1) % 2]
                               | low_le[END][4 + (second >> 2) % 2];
      end

      assign entry_order[pair_index(first, second)] = &covered;
    end
  end

  // The node exit counts crossed axes only.
  logic [15:0] node_exit;

  assign node_exit = signed_min3(s4_par[0] ? 16'h7fff : s4_t1[0],
                                 s4_par[1] ? 16'h7fff : s4_t1[1],
                                 s4_par[2] ? 16'h7fff : s4_t1[2]);

  logic             s5_valid;
  logic             s5_cancel;
  logic [4:0]       s5_slot;
  logic [1:0]       s5_depth;
  logic [8:0]       s5_path;
  logic [15:0]      s5_progress;
  logic [2:0][15:0] s5_t0;
  logic [2:0][15:0] s5_t1;
  logic [2:0][15:0] s5_mid;
  logic [2:0]       s5_par;
  logic [2:0]       s5_sign;
  logic [15:0]      s5_tag;
  logic [7:0][15:0] s5_entry;
  logic [7:0][15:0] s5_exit;
  logic [7:0]       s5_hit_ahead;
  logic [7:0]       s5_occupied;
  logic [PAIRS-1:0] s5_order;
  logic [15:0]      s5_node_exit;

  always_ff @(posedge gclk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge gclk) begin
    s5_cancel    <= s4_cancel;
    s5_slot      <= s4_slot;
    s5_depth     <= s4_depth;
    s5_path      <= s4_path;
    s5_progress  <= s4_progress;
    s5_t0        <= s4_t0;
    s5_t1        <= s4_t1;
    s5_mid       <= s4_mid;
    s5_par       <= s4_par;
    s5_sign      <= s4_sign;
    s5_tag       <= s4_tag;
    s5_entry     <= child_entry;
    s5_exit      <= child_exit;
    s5_hit_ahead <= child_hit_ahead;
    s5_occupied  <= child_occupied;
    s5_order     <= entry_order;
    s5_node_exit <= node_exit;
  end

  // S5 PICK
  logic [7:0]  qualify;
  logic [7:0]  chosen;
  logic        found;
  logic [2:0]  chosen_index;
  logic [15:0] chosen_entry;
  logic [15:0] chosen_exit;

  assign qualify = s5_hit_ahead & s5_occupied;
  assign found   = |qualify;

  // Ties on the entry go to the lower child index.
  always_comb begin
    for (int child = 0; child < 8; child++) begin
      chosen[child] = qualify[child];
      for (int other = 0; other < 8; other++) begin
        if (other < child)
          chosen[child] = chosen[child] & (~qualify[other] | ~s5_order[pair_index(other, child)]);
        else if (other > child)
          chosen[child] = chosen[child] & (~qualify[other] | s5_order[pair_index(child, other)]);
      end
    end
  end

  assign chosen_index[0] = |(chosen & 8'b1010_1010);
  assign chosen_index[1] = |(chosen & 8'b1100_1100);
  assign chosen_index[2] = |(chosen & 8'b1111_0000);

  always_comb begin
    chosen_entry = '0;
    chosen_exit  = '0;
    for (int child = 0; child < 8; child++) begin
      chosen_entry = chosen_entry | (s5_entry[child] & {16{chosen[child]}});
      chosen_exit  = chosen_exit | (s5_exit[child] & {16{chosen[child]}});
    end
  end

  // Next step
  logic             act_descend;
  logic             act_segment;
  logic             act_pop;
  logic             act_finish;
  logic [2:0][31:0] child_params;
  logic [63:0]      record;
  logic [1:0]       next_depth;
  logic [8:0]       next_path;
  logic [15:0]      next_progress;

  assign act_descend = found & (s5_depth != 2'd3);
  assign act_segment = found & (s5_depth == 2'd3);
  assign act_pop     = ~found & (s5_depth != 2'd0);
  assign act_finish  = ~found & (s5_depth == 2'd0);

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (s5_par[axis])
        child_params[axis] = {s5_t1[axis], s5_t0[axis]};
      else if (chosen_index[axis] ^ s5_sign[axis])
        child_params[axis] = {s5_t1[axis], s5_mid[axis]};
      else
        child_params[axis] = {s5_mid[axis], s5_t0[axis]};
    end
  end

  always_comb begin
    if (act_finish)
      record = {1'b1, REC_RAY_END, s5_tag, 44'd0};
    else
      record = {1'b0, REC_SEGMENT, s5_tag, s5_path, chosen_index, chosen_exit,
                signed_max(chosen_entry, s5_progress)};
  end

  always_comb begin
    next_depth    = s5_depth;
    next_path     = s5_path;
    next_progress = s5_progress;
    if (act_descend) begin
      next_depth = s5_depth + 2'd1;
      next_path  = {s5_path[5:0], chosen_index};
    end else if (act_segment) begin
      next_progress = chosen_exit;
    end else if (act_pop) begin
      next_depth    = s5_depth - 2'd1;
      next_path     = {3'd0, s5_path[8:3]};
      next_progress = signed_max(s5_progress, s5_node_exit);
    end
  end

  logic             s6_valid;
  logic             s6_cancel;
  logic [4:0]       s6_slot;
  logic             s6_descend;
  logic             s6_record;
  logic             s6_finish;
  logic [63:0]      s6_record_data;
  logic [RAY_W-1:0] s6_ctx;
  logic [1:0]       s6_depth;
  logic [8:0]       s6_path;
  logic [15:0]      s6_progress;

  always_ff @(posedge gclk) begin
    if (rst)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge gclk) begin
    s6_cancel      <= s5_cancel;
    s6_slot        <= s5_slot;
    s6_descend     <= act_descend;
    s6_record      <= act_segment | act_finish;
    s6_finish      <= act_finish;
    s6_record_data <= record;
    s6_ctx         <= {s5_tag, s5_sign, s5_par, child_params};
    s6_depth       <= next_depth;
    s6_path        <= next_path;
    s6_progress    <= next_progress;
  end

  // S6 COMMIT
  // A step that lost its bank or finds the FIFO full changes nothing and is issued again. Reset
  // blocks the last stage at once, since its valid flop clears only at the end of the first cycle.
  logic s6_live;
  logic commit;
  logic ctx_write;
  logic slot_free;

  assign s6_live   = s6_valid & ~s6_cancel & ~rst;
  assign commit    = s6_live & ~(s6_record & seg_full);
  assign seg_push  = s6_live & s6_record & ~seg_full;
  assign seg_data  = s6_record_data;
  assign ctx_write = s6_live & s6_descend;
  assign slot_free = commit & s6_finish;

  // DISPATCH
  // A new ray takes the context write port in any cycle that S6 leaves it unused. Its slot is
  // chosen a cycle ahead to keep the search over the slots off the dispatch path, so a slot freed
  // in S6 can take a ray one cycle later.
  logic [NUM_SLOTS-1:0] free_now;
  logic [NUM_SLOTS-1:0] free_after;
  logic [NUM_SLOTS-1:0] free_next;
  logic [NUM_SLOTS-1:0] free_pick;
  logic                 free_found;
  logic [4:0]           free_slot;
  logic                 accept;

  assign free_now   = ~slot_valid;
  assign free_after = free_now & ~free_pick;
  assign free_next  = accept ? (free_after & ~any_below(free_after)) : (free_now & ~any_below(free_now));

  always_ff @(posedge gclk) begin
    if (rst) begin
      free_found <= 1'b1;
      free_pick  <= NUM_SLOTS'(1);
      free_slot  <= 5'd0;
    end else begin
      free_found <= accept ? (|free_after) : (|free_now);
      free_pick  <= free_next;
      free_slot  <= slot_index(free_next);
    end
  end

  assign disp_ready = ~rst & free_found & ~ctx_write;
  assign accept     = disp_valid & disp_ready;

  assign ctx_we    = ctx_write | accept;
  assign ctx_waddr = ctx_write ? {s6_slot, s6_depth} : {free_slot, 2'd0};
  assign ctx_wdata = ctx_write ? {10'd0, s6_ctx} : {10'd0, disp_ray};

  // READY QUEUE UPDATE
  // A step leaving S6 and a new ray can both join the queue in one cycle. The queue cannot
  // overflow because every valid slot is either queued or in the pipeline, never both.
  logic                      requeue;
  logic                      first_push;
  logic                      second_push;
  logic [4:0]                first_slot;
  logic [NUM_SLOTS-1:0]      queue_kept;
  logic [NUM_SLOTS-1:0]      queue_free0;
  logic [NUM_SLOTS-1:0]      queue_free1;
  logic [NUM_SLOTS-1:0][4:0] queue_shifted;

  assign requeue     = s6_valid & ~slot_free;
  assign first_push  = requeue | accept;
  assign second_push = requeue & accept;
  assign first_slot  = requeue ? s6_slot : free_slot;

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (i == NUM_SLOTS - 1) begin
        queue_kept[i]    = queue_used[i] & ~issue_valid;
        queue_shifted[i] = ready_queue[i];
      end else begin
        queue_kept[i]    = issue_valid ? queue_used[i+1] : queue_used[i];
        queue_shifted[i] = issue_valid ? ready_queue[i+1] : ready_queue[i];
      end
    end
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (i == 0)
        queue_free0[i] = ~queue_kept[i];
      else
        queue_free0[i] = ~queue_kept[i] & queue_kept[i-1];
      if (i == 0)
        queue_free1[i] = 1'b0;
      else
        queue_free1[i] = queue_free0[i-1];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      queue_used <= '0;
    else
      queue_used <= queue_kept | (queue_free0 & {NUM_SLOTS{first_push}}) | (queue_free1 & {NUM_SLOTS{second_push}});
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (first_push && queue_free0[i])
        ready_queue[i] <= first_slot;
      else if (second_push && queue_free1[i])
        ready_queue[i] <= free_slot;
      else
        ready_queue[i] <= queue_shifted[i];
    end
  end

  // SLOT UPDATE
  always_ff @(posedge gclk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < NUM_SLOTS; i++) begin
        if (accept && free_pick[i])
          slot_valid[i] <= 1'b1;
        else if (slot_free && s6_slot == 5'(i))
          slot_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      if (accept && free_pick[i]) begin
        slot_depth[i]    <= 2'd0;
        slot_path[i]     <= 9'd0;
        slot_progress[i] <= 16'd0;
      end else if (commit && s6_slot == 5'(i)) begin
        slot_depth[i]    <= s6_depth;
        slot_path[i]     <= s6_path;
        slot_progress[i] <= s6_progress;
      end
    end
  end

endmodule
