// Reference model of Rhea-ESS: test volumes, min-max pyramid, volume slots and traversal.
package rhea_model_pkg;

  import rhea_pkg::*;

  localparam int BRICKS          = 4096;
  localparam int BEATS_PER_BRICK = 512;
  localparam int BEATS_PER_GROUP = 8 * BEATS_PER_BRICK;
  localparam int VOLUME_BEATS    = BRICKS * BEATS_PER_BRICK;

  // RECORDS

  function automatic logic [63:0] segment_record(logic [15:0] tag, logic [11:0] brick,
                                                 logic [15:0] exit_t, logic [15:0] entry_t);
    return {1'b0, REC_SEGMENT, tag, brick, exit_t, entry_t};
  endfunction

  function automatic logic [63:0] ray_end_record(logic [15:0] tag);
    return {1'b1, REC_RAY_END, tag, 12'd0, 32'd0};
  endfunction

  function automatic logic [63:0] fence_record(logic [15:0] marker);
    return {1'b0, REC_FENCE, marker, 12'd0, 32'd0};
  endfunction

  function automatic logic [63:0] swap_record(logic made, logic slot);
    return {1'b0, REC_SWAP, 16'd0, 12'd0, 30'd0, slot, made};
  endfunction

  function automatic logic [63:0] complete_record(logic slot, logic [7:0] maximum, logic [7:0] minimum);
    return {1'b0, REC_COMPLETE, 16'd0, 12'd0, 15'd0, slot, maximum, minimum};
  endfunction

  function automatic logic [63:0] skipped_record(logic [1:0] reason);
    return {1'b0, REC_SKIPPED, 16'd0, 12'd0, 30'd0, reason};
  endfunction

  function automatic logic [63:0] ignored_record(logic [2:0] kind, logic [2:0] mask);
    return {1'b0, REC_IGNORED, 16'd0, 12'd0, 26'd0, mask, kind};
  endfunction

  // VOLUME CONTENT

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [3:0] brick_x(logic [11:0] brick);
    return {brick[9], brick[6], brick[3], brick[0]};
  endfunction

  function automatic logic [3:0] brick_y(logic [11:0] brick);
    return {brick[10], brick[7], brick[4], brick[1]};
  endfunction

  function automatic logic [3:0] brick_z(logic [11:0] brick);
    return {brick[11], brick[8], brick[5], brick[2]};
  endfunction

  // A brick is either uniform (mask 0, every voxel equal to base) or structured, with
  // every voxel equal to base OR a hashed pattern under mask. Base never has a mask bit
  // set, so the brick minimum is base and the maximum is base | mask.
  typedef struct packed {
    logic [7:0]  base;
    logic [7:0]  mask;
    logic [63:0] hash;
  } brick_look_t;

  function automatic brick_look_t brick_look(int unsigned seed, logic [11:0] brick);
    brick_look_t look;
    int          x;
    int          y;
    int          z;
    int          radius_squared;
    int          box_x;
    int          box_z;
    logic [63:0] l2_hash;

    look.hash = mix64({seed, 20'd0, brick});
    l2_hash   = mix64({seed, 26'h3AA_AAAA, brick[11:6]});
    x = int'(brick_x(brick));
    y = int'(brick_y(brick));
    z = int'(brick_z(brick));
    radius_squared = (2 * x - 15) * (2 * x - 15) + (2 * y - 15) * (2 * y - 15) + (2 * z - 15) * (2 * z - 15);
    box_x = 2 + int'(seed % 3);
    box_z = 4 + int'((seed / 3) % 3);
    look.mask = 8'h00;

    // empty octant
    if (brick[11:9] == 3'(seed % 8)) begin
      look.base = look.hash[7:0] & 8'h0F;
    end

    // solid slab for long runs of segments
    else if (x >= box_x && x <= box_x + 4 && y >= 3 && y <= 12 && z >= box_z && z <= box_z + 3) begin
      look.base = 8'd230;
    end

    // spherical shell
    else if (radius_squared >= 150 && radius_squared <= 210) begin
      look.base = 8'd150 + (look.hash[7:0] & 8'h0F);
    end

    // empty L2 nodes
    else if (l2_hash[1:0] == 2'd0) begin
      look.base = look.hash[15:8] & 8'h1F;
    end

    // structured bricks
    else if (look.hash[7:0] < 8'd110) begin
      case (look.hash[9:8])
        2'd0: look.mask = 8'h0F;
        2'd1: look.mask = 8'h3F;
        2'd2: look.mask = 8'h7F;
        default: look.mask = 8'hFF;
      endcase
      look.base = look.hash[23:16] & ~look.mask;
    end

    // low uniform background
    else begin
      look.base = look.hash[31:24] & 8'h3F;
    end
    return look;
  endfunction

  function automatic logic [63:0] beat_data(brick_look_t look, int beat);
    if (look.mask == 8'h00 || beat == 0)
      return {8{look.base}};
    if (beat == 1)
      return {8{look.base | look.mask}};
    return {8{look.base}} | (mix64(look.hash ^ 64'(beat)) & {8{look.mask}});
  endfunction

  // OPACITY INTERVALS

  typedef struct packed {
    logic [7:0] enable;
    logic [7:0][7:0] high;
    logic [7:0][7:0] low;
  } intervals_t;

  function automatic logic occupied(intervals_t intervals, logic [7:0] minimum, logic [7:0] maximum);
    for (int k = 0; k < 8; k++)
      if (intervals.enable[k] && minimum <= intervals.high[k] && maximum >= intervals.low[k])
        return 1'b1;
    return 1'b0;
  endfunction

  // PYRAMID

  class volume_model;
    int unsigned seed;
    logic [7:0]  node_min [4][BRICKS];   // level 0 (bricks) to level 3
    logic [7:0]  node_max [4][BRICKS];
    logic [7:0]  root_min;
    logic [7:0]  root_max;

    function new(int unsigned volume_seed);
      brick_look_t look;
      int          count;
      seed = volume_seed;
      for (int b = 0; b < BRICKS; b++) begin
        look = brick_look(seed, 12'(b));
        node_min[0][b] = look.base;
        node_max[0][b] = look.base | look.mask;
      end
      count = BRICKS;
      for (int level = 1; level < 4; level++) begin
        count = count / 8;
        for (int n = 0; n < count; n++) begin
          node_min[level][n] = 8'hFF;
          node_max[level][n] = 8'h00;
          for (int c = 0; c < 8; c++) begin
            if (node_min[level - 1][8 * n + c] < node_min[level][n])
              node_min[level][n] = node_min[level - 1][8 * n + c];
            if (node_max[level - 1][8 * n + c] > node_max[level][n])
              node_max[level][n] = node_max[level - 1][8 * n + c];
          end
        end
      end
      root_min = 8'hFF;
      root_max = 8'h00;
      for (int c = 0; c < 8; c++) begin
        if (node_min[3][c] < root_min)
          root_min = node_min[3][c];
        if (node_max[3][c] > root_max)
          root_max = node_max[3][c];
      end
    endfunction
  endclass

  // TRAVERSAL

  typedef struct {
    logic [63:0] data;
    int          step;    // step of the ray that sent the record, from 1
    int          depth;
  } ray_record_t;

  function automatic int sext16(logic [15:0] value);
    return int'(signed'(value));
  endfunction

  // Traces one ray descriptor through a rendered volume (null for none) and returns the
  // number of steps. The records are appended in the order the ray sends them.
  function automatic int trace_ray(logic [127:0] packet, volume_model volume, intervals_t intervals,
                                   ref ray_record_t records[$]);
    logic [15:0] tag;
    logic [2:0]  sign;
    logic [2:0]  parallel;
    int          node_t0 [4][3];
    int          node_t1 [4][3];
    int          node_index [4];
    int          depth;
    int          progress;
    int          steps;
    int          best;
    int          best_entry;
    int          best_exit;
    int          best_t0 [3];
    int          best_t1 [3];
    int          child_t0 [3];
    int          child_t1 [3];
    int          entry;
    int          exit_t;
    int          middle;
    int          node_exit;
    int          child_node;
    logic        half;
    logic        axis_bit;
    logic [7:0]  child_min;
    logic [7:0]  child_max;
    ray_record_t record;

    tag      = packet[124:109];
    sign     = packet[108:106];
    parallel = packet[105:103];
    for (int a = 0; a < 3; a++) begin
      node_t0[0][a] = sext16(packet[32 * a +: 16]);
      node_t1[0][a] = sext16(packet[32 * a + 16 +: 16]);
    end
    node_index[0] = 0;
    depth    = 0;
    progress = 0;
    steps    = 0;

    forever begin
      steps++;

      // child intervals and choice
      best       = -1;
      best_entry = 0;
      best_exit  = 0;
      for (int c = 0; c < 8; c++) begin
        entry  = -32768;
        exit_t = 32767;
        for (int a = 0; a < 3; a++) begin
          axis_bit = c[a];
          if (parallel[a]) begin
            if (axis_bit == packet[32 * a + 7 - depth] && !packet[32 * a + 15]) begin
              child_t0[a] = -32768;
              child_t1[a] = 32767;
            end else begin
              child_t0[a] = 32767;
              child_t1[a] = -32768;
            end
          end else begin
            middle = (node_t0[depth][a] + node_t1[depth][a]) >>> 1;
            half   = axis_bit ^ sign[a];
            child_t0[a] = half ? middle : node_t0[depth][a];
            child_t1[a] = half ? node_t1[depth][a] : middle;
          end
          if (child_t0[a] > entry)
            entry = child_t0[a];
          if (child_t1[a] < exit_t)
            exit_t = child_t1[a];
        end

        child_node = node_index[depth] * 8 + c;
        if (volume == null) begin
          child_min = 8'hFF;
          child_max = 8'h00;
        end else begin
          child_min = volume.node_min[3 - depth][child_node];
          child_max = volume.node_max[3 - depth][child_node];
        end

        if (entry < exit_t && exit_t > progress && volume != null && occupied(intervals, child_min, child_max)
            && (best < 0 || entry < best_entry)) begin
          best       = c;
          best_entry = entry;
          best_exit  = exit_t;
          best_t0    = child_t0;
          best_t1    = child_t1;
        end
      end

      record.step  = steps;
      record.depth = depth;

      // pop or end
      if (best < 0) begin
        if (depth == 0) begin
          record.data = ray_end_record(tag);
          records.push_back(record);
          break;
        end
        node_exit = 32767;
        for (int a = 0; a < 3; a++)
          if (!parallel[a] && node_t1[depth][a] < node_exit)
            node_exit = node_t1[depth][a];
        if (node_exit > progress)
          progress = node_exit;
        depth--;
      end

      // segment
      else if (depth == 3) begin
        entry = best_entry > progress ? best_entry : progress;
        record.data = segment_record(tag, 12'(node_index[3] * 8 + best), 16'(best_exit), 16'(entry));
        records.push_back(record);
        progress = best_exit;
      end

      // descend
      else begin
        node_index[depth + 1] = node_index[depth] * 8 + best;
        for (int a = 0; a < 3; a++) begin
          node_t0[depth + 1][a] = parallel[a] ? node_t0[depth][a] : best_t0[a];
          node_t1[depth + 1][a] = parallel[a] ? node_t1[depth][a] : best_t1[a];
        end
        depth++;
      end
    end
    return steps;
  endfunction

  // VOLUME SLOTS

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_BUILDING,
    SLOT_COMPLETE,
    SLOT_RENDERING
  } slot_state_t;

  typedef enum logic [1:0] {
    STREAM_IDLE,      // no volume is tracked (after reset, MBIST or a finished volume)
    STREAM_PENDING,   // first beat seen, no slot claimed yet
    STREAM_BUILDING,  // slot claimed, bricks still arriving
    STREAM_SKIPPED    // no slot was free, the rest of the volume is ignored
  } stream_state_t;

  // Slot states follow the beats that the bench sends. The bench calls first_beat, claim and
  // last_beat at the beats where they happen and keeps swaps away from those moments, so the
  // few cycles that the builder takes do not change any outcome.
  class slot_model;
    slot_state_t   state [2];
    volume_model   volume [2];
    int            completed_at [2];
    int            completions;
    logic          rendered_valid;
    logic          rendered_slot;
    stream_state_t stream;
    volume_model   stream_volume;
    logic          stream_slot;
    logic [63:0]   events [$];   // builder records, in the order they arise

    function new();
      clear();
    endfunction

    function void clear();
      state[0]       = SLOT_FREE;
      state[1]       = SLOT_FREE;
      volume[0]      = null;
      volume[1]      = null;
      completed_at[0] = 0;
      completed_at[1] = 0;
      completions    = 0;
      rendered_valid = 1'b0;
      rendered_slot  = 1'b0;
      stream         = STREAM_IDLE;
      stream_volume  = null;
      stream_slot    = 1'b0;
    endfunction

    function volume_model rendered();
      return rendered_valid ? volume[rendered_slot] : null;
    endfunction

    function void first_beat(volume_model next);
      if (stream == STREAM_BUILDING) begin
        state[stream_slot]  = SLOT_FREE;
        volume[stream_slot] = null;
        events.push_back(skipped_record(SKIP_CUT_SHORT));
      end
      stream        = STREAM_PENDING;
      stream_volume = next;
    endfunction

    // the eighth brick has closed
    function void claim();
      if (stream != STREAM_PENDING)
        return;
      if (state[0] == SLOT_FREE || state[1] == SLOT_FREE) begin
        stream_slot = (state[0] == SLOT_FREE) ? 1'b0 : 1'b1;
        state[stream_slot]  = SLOT_BUILDING;
        volume[stream_slot] = stream_volume;
        stream = STREAM_BUILDING;
      end else begin
        stream = STREAM_SKIPPED;
        events.push_back(skipped_record(SKIP_NO_SLOT));
      end
    endfunction

    // the last brick has closed
    function void last_beat();
      if (stream == STREAM_BUILDING) begin
        state[stream_slot] = SLOT_COMPLETE;
        completions++;
        completed_at[stream_slot] = completions;
        events.push_back(complete_record(stream_slot, stream_volume.root_max, stream_volume.root_min));
      end
      stream        = STREAM_IDLE;
      stream_volume = null;
    endfunction

    function logic any_complete();
      return state[0] == SLOT_COMPLETE || state[1] == SLOT_COMPLETE;
    endfunction

    function logic swap_waits();
      return stream == STREAM_BUILDING || (!any_complete() && stream == STREAM_PENDING);
    endfunction

    function logic [63:0] swap();
      int newest;
      newest = -1;
      for (int s = 0; s < 2; s++)
        if (state[s] == SLOT_COMPLETE && (newest < 0 || completed_at[s] > completed_at[newest]))
          newest = s;
      if (newest < 0)
        return swap_record(1'b0, 1'b0);
      if (rendered_valid) begin
        state[rendered_slot]  = SLOT_FREE;
        volume[rendered_slot] = null;
      end
      state[newest]  = SLOT_RENDERING;
      rendered_valid = 1'b1;
      rendered_slot  = 1'(newest);
      return swap_record(1'b1, 1'(newest));
    endfunction

    // a waiting swap has seen the idle limit
    function void abandon_idle();
      if (stream == STREAM_BUILDING) begin
        state[stream_slot]  = SLOT_FREE;
        volume[stream_slot] = null;
      end
      events.push_back(skipped_record(SKIP_IDLE));
      stream        = STREAM_IDLE;
      stream_volume = null;
    endfunction

    function void mbist_start();
      state[0]       = SLOT_FREE;
      state[1]       = SLOT_FREE;
      volume[0]      = null;
      volume[1]      = null;
      rendered_valid = 1'b0;
      stream         = STREAM_IDLE;
      stream_volume  = null;
    endfunction
  endclass

endpackage
