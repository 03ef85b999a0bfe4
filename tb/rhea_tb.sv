// Self-checking top-level testbench of Rhea-ESS.
module rhea_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rhea_pkg::*;
  import rhea_model_pkg::*;
  import rhea_stim_pkg::*;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1E55_0C3B;
  localparam int STATUS_BITS  = NUM_MACROS + 3;
  localparam int RESET_CYCLES = 4;               // minimum rst_n length
  localparam real TCK_PERIOD  = 20.0;

  // PORTS

  logic         clk;
  logic         rst_n;
  logic         vox_in_valid;
  logic         vox_in_first;
  logic [63:0]  vox_in_data;
  logic         ray_in_valid;
  logic         ray_in_ready;
  logic [127:0] ray_in_data;
  logic         vox_out_valid;
  logic         vox_out_first;
  logic [63:0]  vox_out_data;
  logic         vox_out_brick_last;
  logic [7:0]   vox_out_brick_min;
  logic [7:0]   vox_out_brick_max;
  logic         seg_out_valid;
  logic         seg_out_ready;
  logic [63:0]  seg_out_data;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rhea_ess dut (.*);

  // RUN CONTROL

  string        test_name;
  real          period_ns;
  logic [63:0]  seed;
  int           errors;
  int           max_errors;
  longint       cycle;            // number of the rising clk edge being processed, moved on the falling edge
  longint       watchdog_cycles;
  random_source random;           // packets and volumes
  random_source noise;            // idle data, gaps and ready patterns
  logic         checks_on;        // outputs are judged (after the first reset has acted)
  longint       checks_since;
  logic         random_inputs;    // drive every input at random (start of the reset run)
  logic [63:0]  idle_data;        // data on the voxel and ray inputs while they are not valid

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // CLOCKS

  initial begin
    clk = 1'b0;
    tck = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
        cycle = cycle + 1;
      end
      begin
        #7.3;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
      end
    join_none
  end

  // MODEL STATE

  slot_model   slots;
  intervals_t  intervals;
  volume_model volumes [$];

  typedef struct {
    logic [63:0] data;
    logic [63:0] free_bits;     // bits that may take either value
    int          rays_before;   // rays accepted ahead of the packet
  } event_t;

  ray_record_t expected_records [int][$];
  int          tag_ray [int];           // sequence number of the ray in flight with a tag
  bit          ray_done [int];
  int          ray_sequence;
  int          first_unfinished;
  logic [15:0] next_tag;
  event_t      fe_events [$];
  int          mbist_skips_allowed;     // a build abandoned by MBIST may report a skip, until the next volume
  logic        swap_waiting;
  int          swap_rays_before;
  longint      last_beat_cycle;
  longint      idle_abandon_cycle;

  // measurements
  logic        measure_on;
  longint      measure_steps;
  longint      measure_records;
  longint      measure_first;
  longint      measure_last;
  realtime     measure_first_ns;
  realtime     measure_last_ns;
  logic [15:0] watch_tag;          // 16'hFFFF for none
  longint      first_accept_after_reset;
  longint      watch_cycles [$];
  longint      complete_cycles [$];
  longint      first_beat_cycle;
  longint      passthrough_seen;

  function automatic logic [15:0] take_tag();
    logic [15:0] tag;
    tag = next_tag;
    next_tag++;
    return tag;
  endfunction

  function automatic void model_reset();
    slots.clear();
    slots.events.delete();
    intervals = '0;
    expected_records.delete();
    tag_ray.delete();
    ray_done.delete();
    first_unfinished = ray_sequence;
    fe_events.delete();
    swap_waiting = 1'b0;
  endfunction

  function automatic void ray_finished(logic [15:0] tag);
    if (tag_ray.exists(tag)) begin
      ray_done[tag_ray[tag]] = 1'b1;
      tag_ray.delete(tag);
    end
    expected_records.delete(tag);
    while (first_unfinished < ray_sequence && ray_done.exists(first_unfinished)) begin
      ray_done.delete(first_unfinished);
      first_unfinished++;
    end
  endfunction

  function automatic void expect_event(logic [63:0] data, logic [63:0] free_bits);
    event_t item;
    item.data        = data;
    item.free_bits   = free_bits;
    item.rays_before = ray_sequence;
    fe_events.push_back(item);
  endfunction

  // PACKETS INTO THE MODEL

  // The trace goes through a queue of the module. As a local of this function, which is
  // inlined into the clk process, it would be built and freed on every edge.
  ray_record_t traced_records [$];

  function automatic void accept_packet(logic [127:0] packet);
    logic [15:0] tag;
    int          steps;
    logic [2:0]  kind;

    kind = packet[127:125];
    if (first_accept_after_reset < 0)
      first_accept_after_reset = cycle - 1;
    if (swap_waiting)
      fail($sformatf("packet of kind %0d accepted while a swap waits", kind));

    case (kind)
      PKT_RAY: begin
        tag = packet[124:109];
        if (expected_records.exists(tag))
          fail($sformatf("bench reused tag %h while it is in flight", tag));
        traced_records.delete();
        steps = trace_ray(packet, slots.rendered(), intervals, traced_records);
        expected_records[tag] = traced_records;
        tag_ray[tag] = ray_sequence;
        ray_sequence++;
        if (measure_on) begin
          measure_steps += steps;
          if (measure_first < 0) begin
            measure_first    = cycle - 1;
            measure_first_ns = $realtime - period_ns;
          end
        end
      end
      PKT_INTERVAL: begin
        intervals.enable[packet[124:122]] = packet[16];
        intervals.high[packet[124:122]]   = packet[15:8];
        intervals.low[packet[124:122]]    = packet[7:0];
      end
      PKT_LANE: begin
        if ((packet[2:0] & 3'((1 << NUM_LANES) - 1)) == 3'd0) begin
          // bits 5:3 may carry the mask as sent or only its existing lanes
          expect_event(ignored_record(PKT_LANE, packet[2:0]),
                       packet[2:0] == 3'd0 ? 64'd0 : 64'h38);
        end
      end
      PKT_SWAP: begin
        swap_waiting     = 1'b1;
        swap_rays_before = ray_sequence;
      end
      PKT_FENCE:
        expect_event(fence_record(packet[15:0]), 64'd0);
      default:
        expect_event(ignored_record(kind, 3'd0), 64'd0);
    endcase
  endfunction

  // A swap lands once the rays ahead of it have finished and no build holds it. The model
  // sees builds close a few cycles before the block does, so it never lands later.
  function automatic void advance_swap();
    logic [63:0] record;
    event_t      item;
    if (!swap_waiting)
      return;
    if (slots.swap_waits()) begin
      if (cycle - last_beat_cycle >= longint'(IDLE_LIMIT)) begin
        slots.abandon_idle();
        idle_abandon_cycle = cycle;
      end
      return;
    end
    if (first_unfinished < swap_rays_before)
      return;
    record = slots.swap();
    swap_waiting = 1'b0;
    item.data        = record;
    item.free_bits   = 64'd0;
    item.rays_before = swap_rays_before;
    fe_events.push_back(item);
  endfunction

  // RECORDS OUT OF THE BLOCK

  function automatic void accept_record(logic [63:0] record);
    logic [2:0]  kind;
    logic [15:0] tag;
    ray_record_t expected;
    int          found;

    kind = record[62:60];
    if (measure_on)
      measure_records++;

    if (kind == REC_SEGMENT || kind == REC_RAY_END) begin
      tag = record[59:44];
      if (!expected_records.exists(tag) || expected_records[tag].size() == 0) begin
        fail($sformatf("record %h for tag %h, which has no ray in flight", record, tag));
        return;
      end
      expected = expected_records[tag].pop_front();
      if (record !== expected.data)
        fail($sformatf("ray %h record %h, model %h (step %0d, depth %0d)", tag, record, expected.data,
                       expected.step, expected.depth));
      if (tag == watch_tag && watch_tag != 16'hFFFF)
        watch_cycles.push_back(cycle - 1);
      if (kind == REC_RAY_END || expected.data[63]) begin
        if (measure_on) begin
          measure_last    = cycle - 1;
          measure_last_ns = $realtime;
        end
        ray_finished(tag);
      end
      return;
    end

    if (kind == REC_FENCE || kind == REC_SWAP || kind == REC_IGNORED) begin
      found = -1;
      foreach (fe_events[i])
        if (found < 0 && ((record ^ fe_events[i].data) & ~fe_events[i].free_bits) == 64'd0)
          found = i;
      if (found < 0) begin
        fail($sformatf("unexpected event record %h", record));
        return;
      end
      if (first_unfinished < fe_events[found].rays_before)
        fail($sformatf("event record %h overtook records of an earlier ray", record));
      fe_events.delete(found);
      return;
    end

    if (kind == REC_COMPLETE || kind == REC_SKIPPED) begin
      found = -1;
      foreach (slots.events[i])
        if (found < 0 && record == slots.events[i])
          found = i;
      if (found >= 0) begin
        slots.events.delete(found);
        if (kind == REC_COMPLETE)
          complete_cycles.push_back(cycle - 1);
        if (kind == REC_SKIPPED && record[1:0] == SKIP_IDLE
            && (cycle - 1 - last_beat_cycle < IDLE_LIMIT - 2 || cycle - 1 - last_beat_cycle > IDLE_LIMIT + 300))
          fail($sformatf("idle skip record %0d cycles after the last beat", cycle - 1 - last_beat_cycle));
      end else if (kind == REC_SKIPPED && mbist_skips_allowed > 0) begin
        mbist_skips_allowed--;
        note($sformatf("skip record %h after MBIST start", record));
      end else begin
        fail($sformatf("unexpected builder record %h", record));
      end
      return;
    end

    fail($sformatf("record %h of reserved kind", record));
  endfunction

  // VOXEL STREAM

  int          plan_volume [$];   // index into volumes
  int          plan_end [$];      // beats to send of that volume
  int          plan_gap [$];      // percent of idle cycles
  longint      plan_start [$];    // earliest cycle of its first beat
  bit          volume_started [int];
  int          stream_index;      // volume being sent, -1 for none
  int          stream_beat;
  int          stream_end;
  int          stream_gap;
  brick_look_t stream_look;
  int          stream_hold_beat;  // beat of the volume held back until stream_hold_until, -1 for none
  longint      stream_hold_until;

  logic        drive_valid [8];
  logic        drive_first [8];
  logic [63:0] drive_data [8];
  int          drive_volume [8];
  logic        expect_dropped [8];
  logic        expect_valid [8];
  logic        expect_first [8];
  logic [63:0] expect_data [8];
  logic        expect_last [8];
  logic [7:0]  expect_min [8];
  logic [7:0]  expect_max [8];

  logic        aligned;
  int          align_count;
  volume_model align_volume;

  // PACKETS AND READY

  logic [127:0] packet_queue [$];
  logic         auto_rays;        // keep the ray input busy with random rays
  int           ray_gap;          // percent of cycles without a new packet
  int           ready_percent;    // seg_out_ready high in this share of cycles

  // RESET TRACKING

  logic [7:0] reset_history;      // bit i: rst_n was low at the end of cycle (cycle - 1 - i)
  logic       test_mode_maybe;    // SCAN_MODE may be set, so rst_n acts without synchronizer
  longint     last_reset_cycle;
  longint     ready_rise_cycle;

  longint trace_from;
  longint trace_to;

  // CYCLE WORK

  always @(posedge clk) begin
    int          slot;
    logic        in_reset;
    logic        window;
    logic        beat_valid;
    logic        beat_first;
    logic [63:0] beat_data_value;
    int          beat_volume;
    logic [127:0] packet;
    int          brick;

    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d rst_n %b hist %b ray v%b r%b seg v%b r%b %h vox in v%b f%b out v%b f%b l%b",
               cycle - 1, rst_n, reset_history, ray_in_valid, ray_in_ready, seg_out_valid, seg_out_ready,
               seg_out_data, vox_in_valid, vox_in_first, vox_out_valid, vox_out_first, vox_out_brick_last);

    // reset of the cycle that just ended
    in_reset = !rst_n;
    reset_history = {reset_history[6:0], in_reset};
    window = test_mode_maybe ? reset_history[0] : (reset_history[2:0] != 3'd0);
    if (in_reset) begin
      model_reset();
      aligned = 1'b0;
      last_reset_cycle = cycle - 1;
      ready_rise_cycle = -1;
      first_accept_after_reset = -1;
    end
    if (ready_rise_cycle < 0 && !in_reset && ray_in_ready)
      ready_rise_cycle = cycle - 1;

    if (checks_on) begin

      // ports held in reset
      if (window && ray_in_ready)
        fail("ray_in_ready high in reset");
      if (window && seg_out_valid)
        fail("seg_out_valid high in reset");

      // beat of the cycle that just ended
      slot = int'((cycle - 1) % 8);
      expect_dropped[slot] = window;
      expect_valid[slot]   = drive_valid[slot] && !window;
      expect_first[slot]   = drive_first[slot] && !window;
      expect_data[slot]    = drive_data[slot];
      expect_last[slot]    = 1'b0;
      expect_min[slot]     = 8'd0;
      expect_max[slot]     = 8'd0;
      if (drive_valid[slot] && !window) begin
        last_beat_cycle = cycle - 1;
        if (drive_first[slot]) begin
          aligned      = 1'b1;
          align_count  = 0;
          align_volume = volumes[drive_volume[slot]];
          slots.first_beat(align_volume);
          mbist_skips_allowed = 0;
        end
        if (aligned) begin
          align_count++;
          if (align_count % BEATS_PER_BRICK == 0) begin
            brick = align_count / BEATS_PER_BRICK - 1;
            expect_last[slot] = 1'b1;
            expect_min[slot]  = align_volume.node_min[0][brick];
            expect_max[slot]  = align_volume.node_max[0][brick];
          end
          if (align_count == BEATS_PER_GROUP)
            slots.claim();
          if (align_count == VOLUME_BEATS) begin
            slots.last_beat();
            aligned = 1'b0;
          end
        end
      end

      // pass-through of the beat four cycles back, unless a reset caught it in flight
      slot = int'((cycle - 5) % 8);
      if (cycle - 5 >= checks_since && reset_history[3:1] == 3'd0) begin
        if (expect_dropped[slot]) begin
          if (vox_out_valid || vox_out_brick_last || vox_out_brick_min != 8'd0 || vox_out_brick_max != 8'd0)
            fail("beat that arrived in reset left the block");
        end else if (vox_out_valid !== expect_valid[slot] || vox_out_first !== expect_first[slot]
                     || vox_out_data !== expect_data[slot]) begin
          fail($sformatf("pass-through valid %b first %b data %h, expected %b %b %h", vox_out_valid,
                         vox_out_first, vox_out_data, expect_valid[slot], expect_first[slot], expect_data[slot]));
        end else if (vox_out_brick_last !== expect_last[slot] || vox_out_brick_min !== expect_min[slot]
                     || vox_out_brick_max !== expect_max[slot]) begin
          fail($sformatf("brick sideband last %b min %0d max %0d, expected %b %0d %0d (beat %0d of the volume)",
                         vox_out_brick_last, vox_out_brick_min, vox_out_brick_max, expect_last[slot],
                         expect_min[slot], expect_max[slot], align_count));
        end
      end
      if (vox_out_first && passthrough_seen < 0 && first_beat_cycle >= 0)
        passthrough_seen = cycle - 1 - first_beat_cycle;

      // transfers of the cycle that just ended
      if (!window && ray_in_valid && ray_in_ready)
        accept_packet(ray_in_data);
      if (!window && seg_out_valid && seg_out_ready)
        accept_record(seg_out_data);
      advance_swap();
    end else begin
      checks_since = cycle + 1;
    end

    // next beat
    beat_valid      = 1'b0;
    beat_first      = 1'b0;
    idle_data = idle_data ^ (idle_data << 13);
    idle_data = idle_data ^ (idle_data >> 7);
    idle_data = idle_data ^ (idle_data << 17);
    beat_data_value = idle_data;
    beat_volume     = -1;
    if (stream_index < 0 && plan_volume.size() != 0 && cycle >= plan_start[0]) begin
      stream_index = plan_volume.pop_front();
      stream_end   = plan_end.pop_front();
      stream_gap   = plan_gap.pop_front();
      void'(plan_start.pop_front());
      stream_beat  = 0;
      volume_started[stream_index] = 1'b1;
    end
    if (stream_index >= 0 && (stream_gap == 0 || !noise.chance(stream_gap))
        && !(stream_beat == stream_hold_beat && cycle < stream_hold_until)) begin
      if (stream_beat % BEATS_PER_BRICK == 0)
        stream_look = brick_look(volumes[stream_index].seed, 12'(stream_beat / BEATS_PER_BRICK));
      beat_valid      = 1'b1;
      beat_first      = stream_beat == 0;
      if (beat_first && first_beat_cycle < 0)
        first_beat_cycle = cycle;
      beat_data_value = beat_data(stream_look, stream_beat % BEATS_PER_BRICK);
      beat_volume     = stream_index;
      stream_beat++;
      if (stream_beat == stream_end)
        stream_index = -1;
    end
    if (random_inputs) begin
      beat_valid = noise.chance(50);
      beat_first = noise.chance(10);
    end
    slot = int'(cycle % 8);
    drive_valid[slot]  = beat_valid;
    drive_first[slot]  = beat_first;
    drive_data[slot]   = beat_data_value;
    drive_volume[slot] = beat_volume;
    vox_in_valid <= beat_valid;
    vox_in_first <= beat_first;
    vox_in_data  <= beat_data_value;

    // next packet, unless one is still waiting for ready
    if (random_inputs) begin
      ray_in_valid <= noise.chance(50);
      ray_in_data  <= {noise.next(), noise.next()};
    end else if (!ray_in_valid || (ray_in_ready && !window) || !checks_on) begin
      if (packet_queue.size() != 0 && (ray_gap == 0 || !noise.chance(ray_gap))) begin
        ray_in_valid <= 1'b1;
        ray_in_data  <= packet_queue.pop_front();
      end else if (auto_rays && packet_queue.size() == 0 && (ray_gap == 0 || !noise.chance(ray_gap))) begin
        packet = random_ray(random, take_tag());
        ray_in_valid <= 1'b1;
        ray_in_data  <= packet;
      end else begin
        ray_in_valid <= 1'b0;
        ray_in_data  <= {idle_data, ~idle_data};
      end
    end

    // output ready
    if (random_inputs)
      seg_out_ready <= noise.chance(50);
    else
      seg_out_ready <= ready_percent >= 100 ? 1'b1 : noise.chance(ready_percent);
  end

  // TAP DRIVER

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  logic       tap_known;
  logic [3:0] tap_ir;
  longint     tap_exit1_cycle;

  // A TAP request, its end, the entry to Exit1-DR and the fall of trst_n all trigger this one
  // event, and every wait on it checks its own condition again. The TAP waits also share one
  // event control on tck. Each distinct event control costs the simulator some work in every
  // evaluation, which is several times per clk cycle.
  event       tap_progress;

  task automatic wait_tck(logic level);
    do
      @(tck);
    while (tck !== level);
  endtask

  task automatic wait_exit1_dr();
    longint entered;
    entered = tap_exit1_cycle;
    while (tap_exit1_cycle == entered)
      @(tap_progress);
  endtask

  function automatic tap_state_t tap_next(tap_state_t state, logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo may only move on the falling edge of tck
  always @(tdo)
    if (tap_known && trst_n && tck === 1'b1)
      fail("tdo changed while tck was high");

  task automatic tap_clock(input logic mode, input logic data_in, output logic data_out);
    wait_tck(1'b0);
    tms = mode;
    tdi = data_in;
    wait_tck(1'b1);
    data_out = tdo;
    if (tap_known && trst_n && tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
      fail($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
    if (tap_known) begin
      tap_state = tap_next(tap_state, mode);
      if (tap_state == EXIT1_DR) begin
        tap_exit1_cycle = cycle;
        -> tap_progress;
      end
      if (tap_state == TEST_LOGIC_RESET)
        tap_ir = IR_IDCODE;
    end
  endtask

  // One process owns the TAP pins and runs the requests of the sequence one after the
  // other, so the shift code exists once.
  typedef enum int {TAP_IR, TAP_DR, TAP_TRST, TAP_IDLE, TAP_LOGIC_RESET, TAP_CLOCK} tap_operation_t;

  tap_operation_t tap_operations [$];
  logic [63:0]    tap_arguments [$];
  int             tap_lengths [$];
  real            tap_offsets [$];
  int             tap_requests_made;
  int             tap_completed;
  logic [63:0]    tap_result;

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_ir = code;
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  initial begin : tap_server
    tap_operation_t operation;
    logic [63:0]    argument;
    int             length;
    real            offset;
    logic [3:0]     captured;
    logic [63:0]    shifted;
    logic           bit_out;
    tap_requests_made = 0;
    tap_completed     = 0;
    forever begin
      while (tap_operations.size() == 0)
        @(tap_progress);
      operation = tap_operations.pop_front();
      argument  = tap_arguments.pop_front();
      length    = tap_lengths.pop_front();
      offset    = tap_offsets.pop_front();
      shifted   = '0;
      case (operation)
        TAP_IR: begin
          tap_shift_ir(argument[3:0], captured);
          shifted = 64'(captured);
        end
        TAP_DR: begin
          // with bit 59 set, bits 63:60 name an instruction to load first unless it is in place
          if (argument[59] && tap_ir !== argument[63:60]) begin
            tap_shift_ir(argument[63:60], captured);
            if (captured !== 4'b0001)
              fail($sformatf("Capture-IR gave %b", captured));
          end
          tap_shift_dr({5'd0, argument[58:0]}, length, shifted);
        end
        TAP_TRST: begin
          wait_tck(1'b0);
          #(offset);
          trst_n = 1'b0;
          -> tap_progress;
          tap_state = TEST_LOGIC_RESET;
          tap_ir = IR_IDCODE;
          #(TCK_PERIOD);
          trst_n = 1'b1;
          tms = 1'b0;
          wait_tck(1'b1);
          if (tap_known && tdo_en !== 1'b0)
            fail("tdo_en high in Test-Logic-Reset");
          tap_state = RUN_TEST_IDLE;
        end
        TAP_IDLE:
          for (int i = 0; i < length; i++)
            tap_clock(1'b0, 1'b0, bit_out);
        TAP_LOGIC_RESET: begin
          for (int i = 0; i < 5; i++)
            tap_clock(1'b1, 1'b0, bit_out);
          tap_clock(1'b0, 1'b0, bit_out);
        end
        default: begin
          tap_clock(argument[1], argument[0], bit_out);
          shifted = 64'(bit_out);
        end
      endcase
      tap_result = shifted;
      tap_completed++;
      -> tap_progress;
    end
  end

  task automatic tap_request(input tap_operation_t operation, input logic [63:0] argument, input int length,
                             input real offset, output logic [63:0] result);
    int ticket;
    tap_operations.push_back(operation);
    tap_arguments.push_back(argument);
    tap_lengths.push_back(length);
    tap_offsets.push_back(offset);
    tap_requests_made++;
    ticket = tap_requests_made;
    -> tap_progress;
    while (tap_completed < ticket)
      @(tap_progress);
    result = tap_result;
  endtask

  // trst_n low for exactly one tck period, offset from a falling edge; the first rising
  // edge after it already moves the TAP to Run-Test/Idle
  task automatic pulse_trst(real offset_ns);
    logic [63:0] unused;
    tap_request(TAP_TRST, '0, 0, offset_ns, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] result;
    tap_request(TAP_IR, 64'(code), 0, 0.0, result);
    captured = result[3:0];
  endtask

  // data registers are at most 59 bits long here
  task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    tap_request(TAP_DR, {5'd0, data_in[58:0]}, length, 0.0, data_out);
  endtask

  task automatic write_register(logic [3:0] code, logic value);
    logic [63:0] unused;
    tap_request(TAP_DR, {code, 1'b1, 59'(value)}, 1, 0.0, unused);
  endtask

  task automatic read_register(input logic [3:0] code, input int length, output logic [63:0] value);
    tap_request(TAP_DR, {code, 1'b1, 59'd0}, length, 0.0, value);
  endtask

  // Update-DR follows every read, so a one-bit control register is read by shifting in the
  // value that it should keep
  task automatic read_control(input logic [3:0] code, input logic keep, output logic value);
    logic [63:0] result;
    tap_request(TAP_DR, {code, 1'b1, 59'(keep)}, 1, 0.0, result);
    value = result[0];
  endtask

  task automatic load_ir(logic [3:0] code);
    logic [3:0] captured;
    if (tap_ir === code)
      return;
    shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic tap_idle(int count);
    logic [63:0] unused;
    tap_request(TAP_IDLE, '0, count, 0.0, unused);
  endtask

  task automatic tap_logic_reset();
    logic [63:0] unused;
    tap_request(TAP_LOGIC_RESET, '0, 0, 0.0, unused);
  endtask

  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    logic [63:0] result;
    tap_request(TAP_CLOCK, {62'd0, mode, data_in}, 0, 0.0, result);
    data_out = result[0];
  endtask

  // shifts part of a register from Shift-IR or Shift-DR, leaving for Exit1 on the last bit if asked
  task automatic tap_shift_part(input logic [63:0] data_in, input int length, input logic leave,
                                output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(leave && i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
  endtask

  // from Exit1 through Pause to Exit2
  task automatic tap_pause(int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++)
      tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
  endtask

  // MBIST

  logic [NUM_MACROS-1:0] expected_fail;
  logic [NUM_MACROS-1:0] fault_bits [string];

  function automatic string macro_path(int macro);
    case (macro)
      0: return "u_store.u_bank0";
      1: return "u_store.u_bank1";
      2: return "u_store.u_bank2";
      3: return "u_store.u_bank3";
      4: return "u_store.u_pair_lo";
      5: return "u_store.u_pair_hi";
      default: return $sformatf("gen_lane[%0d].u_lane.u_ctx_%s", (macro - 6) / 2, macro % 2 ? "hi" : "lo");
    endcase
  endfunction

  function automatic void set_fault(int macro, int bit_index);
    macro_fault_pkg::set_fault(macro_path(macro), bit_index);
    expected_fail = '0;
    expected_fail[macro] = 1'b1;
  endfunction

  function automatic void clear_fault();
    macro_fault_pkg::clear_fault();
    expected_fail = '0;
  endfunction

  // Every status read is held to the rule that a published run shows exactly the fail bits
  // of the fault in place.
  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [63:0] value;
    read_register(IR_MBIST_STATUS, STATUS_BITS, value);
    status = value[STATUS_BITS-1:0];
    if (status[0] && status[STATUS_BITS-1:3] !== expected_fail)
      fail($sformatf("MBIST_STATUS %b published fail bits %b, expected %b", status,
                     status[STATUS_BITS-1:3], expected_fail));
    if (status[0] && status[1])
      fail($sformatf("MBIST_STATUS %b shows done and aborted", status));
  endtask

  task automatic start_mbist();
    write_register(IR_MBIST_CTRL, 1'b1);
    slots.mbist_start();
    mbist_skips_allowed++;
  endtask

  // polls until the run is published or aborted, and returns the cycle of the reading
  task automatic wait_mbist(input int timeout, output logic [STATUS_BITS-1:0] status, output longint seen);
    longint limit;
    limit = cycle + timeout;
    forever begin
      read_status(status);
      seen = cycle;
      if (status[1:0] != 2'b00)
        break;
      if (cycle > limit) begin
        fail($sformatf("MBIST still busy after %0d cycles, status %b", timeout, status));
        break;
      end
    end
  endtask

  task automatic expect_mbist_pass(int timeout, string what);
    logic [STATUS_BITS-1:0] status;
    longint                 seen;
    logic [63:0]            control;
    wait_mbist(timeout, status, seen);
    if (status !== {expected_fail, 3'b001})
      fail($sformatf("%s: MBIST_STATUS %b, expected %b", what, status, {expected_fail, 3'b001}));
    read_control(IR_MBIST_CTRL, 1'b0, control[0]);
    if (control[0] !== 1'b0)
      fail($sformatf("%s: run still set after the result was published", what));
  endtask

  // MACRO ACCESSES

  function automatic int macro_model(int macro);
    int index;
    index = macro_fault_pkg::find_macro(macro_path(macro));
    if (index < 0)
      fail($sformatf("no model counts the accesses of macro %0d (%s)", macro, macro_path(macro)));
    return index;
  endfunction

  function automatic void expect_no_access(string what);
    int index;
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      index = macro_model(macro);
      if (index >= 0 && (macro_fault_pkg::macro_reads[index] != 0 || macro_fault_pkg::macro_writes[index] != 0))
        fail($sformatf("%s: macro %0d read %0d and written %0d times while the block was idle", what, macro,
                       macro_fault_pkg::macro_reads[index], macro_fault_pkg::macro_writes[index]));
    end
  endfunction

  // March C- reads and writes each word five times in each of the two backgrounds, and a run
  // must enable the macros for those operations alone.
  function automatic void expect_march_accesses(string what);
    int index;
    int operations;
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      index = macro_model(macro);
      operations = macro < 6 ? 2 * 5 * 256 : 2 * 5 * 128;  // context stores have 128 words
      if (index >= 0 && (macro_fault_pkg::macro_reads[index] != operations
                         || macro_fault_pkg::macro_writes[index] != operations))
        fail($sformatf("%s: macro %0d read %0d and written %0d times, expected %0d of each", what, macro,
                       macro_fault_pkg::macro_reads[index], macro_fault_pkg::macro_writes[index], operations));
    end
  endfunction

  // SEQUENCE TASKS

  task automatic wait_cycles(longint count);
    if (count <= 0)
      return;
    if (count > 2) begin
      #(count * period_ns - period_ns / 2.0);
      @(posedge clk);
    end else begin
      repeat (count) @(posedge clk);
    end
  endtask

  task automatic wait_until_cycle(longint target);
    if (target > cycle)
      wait_cycles(target - cycle);
  endtask

  function automatic logic quiet();
    return packet_queue.size() == 0 && !ray_in_valid && !auto_rays && expected_records.num() == 0
           && fe_events.size() == 0 && !swap_waiting;
  endfunction

  task automatic wait_quiet(longint timeout, string what);
    longint limit;
    limit = cycle + timeout;
    while (!quiet()) begin
      if (cycle > limit) begin
        fail($sformatf("%s: not done after %0d cycles (%0d rays, %0d events, swap %b)", what, timeout,
                       expected_records.num(), fe_events.size(), swap_waiting));
        foreach (fe_events[i])
          note($sformatf("waiting for event %h", fe_events[i].data));
        return;
      end
      wait_cycles(8);
    end
  endtask

  task automatic wait_builder(longint timeout, string what);
    longint limit;
    limit = cycle + timeout;
    while (slots.events.size() != 0) begin
      if (cycle > limit) begin
        fail($sformatf("%s: builder record %h not seen", what, slots.events[0]));
        return;
      end
      wait_cycles(8);
    end
  endtask

  function automatic void send(logic [127:0] packet);
    packet_queue.push_back(packet);
  endfunction

  function automatic void send_rays(int count);
    for (int i = 0; i < count; i++)
      send(random_ray(random, take_tag()));
  endfunction

  function automatic int new_volume(int unsigned volume_seed);
    volume_model volume;
    volume = new(volume_seed);
    volumes.push_back(volume);
    return volumes.size() - 1;
  endfunction

  // queues a volume (or its first beats) behind whatever the stream is sending
  function automatic void stream_volume(int volume, int beats, int gap, longint start_cycle);
    plan_volume.push_back(volume);
    plan_end.push_back(beats);
    plan_gap.push_back(gap);
    plan_start.push_back(start_cycle);
  endfunction

  // waits until the stream has sent the given beat of a volume, or has left that volume
  task automatic wait_beat(int volume, int beat);
    forever begin
      if (stream_index == volume) begin
        if (stream_beat >= beat)
          return;
        wait_cycles(beat - stream_beat > 64 ? beat - stream_beat - 32 : 1);
      end else if (volume_started.exists(volume)) begin
        return;
      end else if (stream_index >= 0) begin
        wait_cycles(stream_end - stream_beat > 64 ? stream_end - stream_beat - 32 : 1);
      end else begin
        wait_cycles(1);
      end
    end
  endtask

  task automatic wait_stream_done();
    while (plan_volume.size() != 0 || stream_index >= 0) begin
      if (plan_volume.size() == 0 && stream_end - stream_beat > 64)
        wait_cycles(stream_end - stream_beat - 32);
      else
        wait_cycles(1);
    end
  endtask

  function automatic void set_interval(int index, logic enable, logic [7:0] low, logic [7:0] high);
    send(interval_packet(index, enable, high, low));
  endfunction

  task automatic swap_and_wait(longint timeout, string what);
    send(swap_packet());
    wait_quiet(timeout, what);
  endtask

  // rst_n low for the given number of cycles, from just after a rising edge. It moves a
  // little after the edge so that the block and the checks see it in the same cycle.
  task automatic pulse_reset(int length);
    pulse_reset_async(length, 0.02);
  endtask

  // the same, asserted at an arbitrary point of a cycle and released just after an edge
  task automatic pulse_reset_async(int length, real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.02;
    rst_n = 1'b1;
  endtask

  function automatic void measure_start();
    measure_on      = 1'b1;
    measure_steps   = 0;
    measure_records = 0;
    measure_first   = -1;
    measure_last    = -1;
  endfunction

  function automatic longint per_kcycle(longint count);
    if (measure_last <= measure_first)
      return 0;
    return (count * 1000) / (measure_last - measure_first + 1);
  endfunction

  task automatic start_run(int unsigned run_seed);
    random  = new(64'(run_seed));
    noise   = new(64'(run_seed) ^ 64'hC0FF_EE00_1234_5678);
    rst_n   = 1'b0;
    trst_n  = 1'b0;
    tms     = 1'b1;
    tdi     = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tap_known = 1'b1;
    tap_state = TEST_LOGIC_RESET;
    tap_ir    = IR_IDCODE;
    #(2 * TCK_PERIOD + 3.0);
    trst_n = 1'b1;
    wait_cycles(4);
    checks_on = 1'b1;
    wait_cycles(4);
    rst_n <= 1'b1;
    wait_cycles(4);
    tap_idle(1);
  endtask

  task automatic finish_run();
    wait_quiet(400000, "end of run");
    wait_builder(20000, "end of run");
    wait_cycles(64);
    if (plan_volume.size() != 0 || stream_index >= 0)
      fail("stream still running at the end");

    // every macro idle once the work is done
    macro_fault_pkg::clear_accesses();
    wait_cycles(32);
    expect_no_access("end of run");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // WORKLOAD

  task automatic run_workload();
    int     volume_one;
    int     volume_two;
    int     volume_three;
    longint build_cycles;

    watchdog_cycles = 4700000;
    start_run(32'(seed) + 100);
    set_interval(0, 1'b1, 8'd24, 8'd255);
    volume_one = new_volume(31);
    volume_two = new_volume(32);
    stream_volume(volume_one, VOLUME_BEATS, 0, cycle + 2);
    stream_volume(volume_two, VOLUME_BEATS, 0, 0);

    // the swap for the first volume is sent before it claims a slot
    wait_beat(volume_one, 1000);
    send(swap_packet());
    wait_beat(volume_one, VOLUME_BEATS);
    wait_quiet(5000, "swap to the first volume");
    if (complete_cycles.size() == 0) begin
      fail("no volume-complete record for the first volume");
    end else begin
      build_cycles = complete_cycles[0] - first_beat_cycle;
      figure("build_cycles", build_cycles);
      if (build_cycles > 2100000)
        fail($sformatf("build_cycles %0d over 2,100,000", build_cycles));
    end

    // second phase: both lanes on the first volume under the stream of the second
    measure_start();
    auto_rays = 1'b1;
    wait_beat(volume_two, VOLUME_BEATS - 12000);
    auto_rays = 1'b0;
    while (packet_queue.size() != 0 || ray_in_valid || first_unfinished < ray_sequence)
      wait_cycles(4);
    measure_on = 1'b0;
    $display("FIGURE phase2_start_ns %0.3f", measure_first_ns);
    $display("FIGURE phase2_end_ns %0.3f", measure_last_ns);
    figure("visits_per_kcycle", per_kcycle(measure_steps));
    figure("records_per_kcycle", per_kcycle(measure_records));
    note($sformatf("second phase: %0d cycles, %0d rays, %0d visits, %0d records",
                   measure_last - measure_first + 1, ray_sequence, measure_steps, measure_records));
    if (stream_index != volume_two)
      fail("the second phase ended after the stream of the second volume");

    // The swap for the second volume is sent early, but a ray ahead of it keeps its records
    // back past the first claim of the third volume. No slot is free then, so the third
    // volume is skipped.
    volume_three = new_volume(33);
    stream_volume(volume_three, BEATS_PER_GROUP + BEATS_PER_BRICK, 0, 0);
    ready_percent = 0;
    send_rays(1);
    send(swap_packet());
    wait_beat(volume_three, BEATS_PER_GROUP + BEATS_PER_BRICK);
    wait_cycles(64);
    if (!swap_waiting)
      fail("the swap landed while an earlier ray was held");
    ready_percent = 100;
    wait_quiet(5000, "swap to the second volume");
    wait_builder(1000, "skip of the third volume");

    // the second volume renders too
    send_rays(300);
    wait_quiet(100000, "rays on the second volume");

    figure("passthrough_cycles", passthrough_seen);
    if (passthrough_seen != 4)
      fail($sformatf("pass-through took %0d cycles", passthrough_seen));
    finish_run();
  endtask

  // THROUGHPUT AND TRAVERSAL CASES

  task automatic run_throughput();
    int     volume;
    longint rate;

    watchdog_cycles = 2700000;
    start_run(32'(seed) + 200);

    // nothing complete or rendered yet
    send(swap_packet());
    send_rays(5);
    send({3'd5, 125'd0});
    send({3'd6, 125'h1_2345});
    send({3'd7, {125{1'b1}}});
    send(fence_packet(16'h1111));
    wait_quiet(10000, "before the volume");

    // a volume with gaps in its stream, swapped in while it builds
    set_interval(0, 1'b1, 8'd24, 8'd255);
    volume = new_volume(41);
    stream_volume(volume, VOLUME_BEATS, 2, cycle + 2);
    wait_beat(volume, 200000);
    send_rays(3);
    send(swap_packet());
    wait_beat(volume, VOLUME_BEATS);
    wait_quiet(5000, "swap");

    // lane 0 alone with the builder idle
    send(lane_packet(3'b001));
    wait_quiet(1000, "lane mask");
    measure_start();
    send_rays(1000);
    wait_quiet(200000, "one-lane rays");
    measure_on = 1'b0;
    rate = per_kcycle(measure_steps);
    figure("lane_visits_per_kcycle", rate);
    note($sformatf("one lane: %0d visits in %0d cycles", measure_steps, measure_last - measure_first + 1));
    if (rate < 950)
      fail($sformatf("lane_visits_per_kcycle %0d under 950", rate));
    if (rate > 1000)
      fail("more than one lane ran with lane mask 1");

    // lane 1 alone
    send(lane_packet(3'b010));
    send_rays(300);
    wait_quiet(100000, "lane 1 rays");

    // a mask that enables no lane is ignored, and the next one applies
    send(lane_packet(3'b000));
    send_rays(1);
    send(lane_packet(3'b011));
    wait_quiet(10000, "lane masks");
    measure_start();
    send_rays(300);
    wait_quiet(100000, "two-lane rays");
    measure_on = 1'b0;
    note($sformatf("both lanes: %0d visits per 1000 cycles", per_kcycle(measure_steps)));

    // single rays, axis rays, then configuration between rays
    set_interval(0, 1'b1, 8'd128, 8'd255);
    lone_ray();
    axis_rays();
    traversal_cases();
    finish_run();
  endtask

  // TRAVERSAL CASES

  // A ray through the solid slab with two segments from consecutive steps of one L1 node.
  task automatic lone_ray();
    logic [127:0] packet;
    ray_record_t  records [$];
    int           pair;
    longint       step_cycles;

    pair = -1;
    for (int attempt = 0; attempt < 500 && pair < 0; attempt++) begin
      packet = ray_through(random, take_tag(), random.range(40, 100), random.range(60, 190),
                           random.range(100, 150), 1500, 3'(random.range(0, 7)), 2000, 5000);
      records.delete();
      void'(trace_ray(packet, slots.rendered(), intervals, records));
      for (int i = 0; i + 1 < records.size() && pair < 0; i++)
        if (records[i].data[62:60] == REC_SEGMENT && records[i + 1].data[62:60] == REC_SEGMENT
            && records[i + 1].step == records[i].step + 1)
          pair = i;
    end
    if (pair < 0) begin
      fail("no candidate for the lone ray");
      return;
    end
    wait_quiet(100000, "before the lone ray");
    watch_tag = packet[124:109];
    watch_cycles.delete();
    send(packet);
    wait_quiet(10000, "lone ray");
    step_cycles = watch_cycles[pair + 1] - watch_cycles[pair];
    figure("step_cycles", step_cycles);
    if (step_cycles > 6)
      fail($sformatf("step_cycles %0d over 6", step_cycles));
    watch_tag = 16'hFFFF;
  endtask

  // Rays along an axis, parallel to the other two.
  task automatic axis_rays();
    logic [127:0] near_ray;
    logic [127:0] far_ray;
    ray_record_t  near_records [$];
    ray_record_t  far_records [$];
    int           found;

    // two rays along +z at x = 8 and x = 200, same y, must meet different bricks
    found = 0;
    for (int y = 8; y < 256 && found == 0; y += 8) begin
      near_ray = axis_ray(random, take_tag(), 3'b000, 3'b011, 8, y, 0, 1'b0);
      far_ray  = axis_ray(random, take_tag(), 3'b000, 3'b011, 200, y, 0, 1'b0);
      far_ray[95:64] = near_ray[95:64];
      near_records.delete();
      far_records.delete();
      void'(trace_ray(near_ray, slots.rendered(), intervals, near_records));
      void'(trace_ray(far_ray, slots.rendered(), intervals, far_records));
      if (near_records.size() > 1 && far_records.size() > 1)
        found = 1;
    end
    if (found == 0)
      fail("no y gives segments on both axis rays");
    send(near_ray);
    send(far_ray);

    // the same pair along -z, then every mix of parallel axes and signs
    near_ray[108:106] = 3'b100;
    far_ray[108:106]  = 3'b100;
    near_ray[124:109] = take_tag();
    far_ray[124:109]  = take_tag();
    send(near_ray);
    send(far_ray);
    for (int i = 0; i < 60; i++)
      send(axis_ray(random, take_tag(), 3'(random.range(0, 7)), 3'(random.range(1, 6)),
                    random.range(0, 255), random.range(0, 255), random.range(0, 255), random.chance(10)));

    // all three axes parallel: a point, inside and outside
    send(axis_ray(random, take_tag(), 3'b000, 3'b111, 60, 100, 120, 1'b0));
    send(axis_ray(random, take_tag(), 3'b101, 3'b111, 200, 30, 10, 1'b0));
    send(axis_ray(random, take_tag(), 3'b000, 3'b111, 60, 100, 120, 1'b1));
    wait_quiet(100000, "axis rays");
  endtask

  task automatic traversal_cases();
    // several intervals, an empty one, none, then one again
    set_interval(0, 1'b0, 8'd128, 8'd255);
    set_interval(2, 1'b1, 8'd40, 8'd60);
    set_interval(5, 1'b1, 8'd225, 8'd235);
    set_interval(7, 1'b1, 8'd0, 8'd3);
    send_rays(80);
    set_interval(1, 1'b1, 8'd160, 8'd150);
    send_rays(20);
    for (int k = 0; k < 8; k++)
      set_interval(k, 1'b0, 8'd0, 8'd255);
    send_rays(20);
    set_interval(3, 1'b1, 8'd128, 8'd255);
    send_rays(60);
    wait_quiet(100000, "intervals");

    // a fence behind records held back by seg_out_ready
    ready_percent = 0;
    send_rays(70);
    wait_cycles(6000);
    send(fence_packet(16'hBEEF));
    wait_cycles(2000);
    ready_percent = 100;
    wait_quiet(100000, "fence behind held records");

    // random backpressure with configuration between the rays
    ready_percent = 40;
    ray_gap = 20;
    send_rays(150);
    set_interval(4, 1'b1, 8'd20, 8'd30);
    send({3'd6, 125'd0});
    send_rays(150);
    send(fence_packet(16'h2222));
    send(lane_packet(3'b100));
    send(lane_packet(3'b010));
    send_rays(100);
    send(lane_packet(3'b011));
    ready_percent = 85;
    ray_gap = 0;
    send_rays(200);
    wait_quiet(300000, "backpressure");
    ready_percent = 100;
  endtask

  // MBIST

  task automatic run_mbist();
    int                     volume_zero;
    int                     volume_a;
    int                     volume_b;
    int                     volume_c;
    int                     volume_d;
    int                     volume_e;
    logic [STATUS_BITS-1:0] status;
    logic [63:0]            value;
    longint                 started;
    longint                 seen;

    watchdog_cycles = 2800000;
    start_run(32'(seed) + 400);
    set_interval(0, 1'b1, 8'd128, 8'd255);
    volume_zero = new_volume(61);
    volume_a = new_volume(62);
    volume_b = new_volume(63);
    stream_volume(volume_zero, 45000, 0, cycle + 2);
    stream_volume(volume_a, 10000, 0, 0);
    stream_volume(volume_b, VOLUME_BEATS, 0, 0);
    auto_rays = 1'b1;
    ready_percent = 70;

    // a whole run while the volume is pending; the volume must then never claim a slot
    wait_beat(volume_zero, 500);
    start_mbist();
    expect_mbist_pass(40000, "run before the first claim");

    // a run stopped by trst_n
    wait_beat(volume_zero, 8000);
    start_mbist();
    wait_cycles(1500);
    pulse_trst(3.0);
    read_register(IR_IDCODE, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after trst_n", value[31:0]));
    read_status(status);
    if (status !== '0)
      fail($sformatf("MBIST_STATUS %b after trst_n", status));
    read_control(IR_MBIST_CTRL, 1'b0, value[0]);
    if (value[0] !== 1'b0)
      fail("run still set after trst_n");

    // a whole run in the middle of the volume
    wait_beat(volume_zero, 20000);
    start_mbist();
    started = tap_exit1_cycle;
    wait_mbist(40000, status, seen);
    if (status !== {expected_fail, 3'b001})
      fail($sformatf("MBIST_STATUS %b after a run mid-volume", status));
    note($sformatf("MBIST published within %0d cycles of the run write", seen - started));
    if (seen - started > 40000)
      fail("MBIST took over 40,000 cycles");
    read_control(IR_MBIST_CTRL, 1'b0, value[0]);
    if (value[0] !== 1'b0)
      fail("run still set after the result");
    wait_beat(volume_zero, 40000);
    auto_rays = 1'b0;
    wait_quiet(20000, "rays before the next volume");

    // a swap sent before the volume claims a slot; the volume is then cut short, so the
    // swap waits for the next one
    wait_beat(volume_a, 100);
    send(swap_packet());
    send_rays(1);
    wait_beat(volume_b, VOLUME_BEATS);
    wait_quiet(5000, "swap behind a cut volume");
    ready_percent = 60;
    send_rays(400);
    wait_quiet(200000, "rays after MBIST");

    // a swap waiting on a stream that stops
    volume_c = new_volume(64);
    stream_volume(volume_c, 8000, 0, cycle + 2);
    wait_beat(volume_c, 6000);
    send(swap_packet());
    send_rays(2);
    wait_beat(volume_c, 8000);

    // A run asked for behind that swap waits, and writing run = 0 withdraws it. The swap
    // holds it off for far longer than this, so the model keeps its slots.
    write_register(IR_MBIST_CTRL, 1'b1);
    wait_cycles(2000);
    read_status(status);
    if (status !== {{NUM_MACROS{1'b0}}, 3'b100})
      fail($sformatf("MBIST_STATUS %b while the run waits behind a swap", status));
    write_register(IR_MBIST_CTRL, 1'b0);
    read_status(status);
    if (status !== '0)
      fail($sformatf("MBIST_STATUS %b after run = 0 was written", status));
    wait_quiet(IDLE_LIMIT + 5000, "swap on a stopped stream");
    if (idle_abandon_cycle < 0)
      fail("the model never reached the idle limit");
    send_rays(100);
    wait_quiet(100000, "rays after the idle limit");

    // rst_n in the middle of traversal and of a brick
    volume_d = new_volume(65);
    volume_e = new_volume(66);
    stream_volume(volume_d, 12000, 5, cycle + 2);
    stream_volume(volume_e, 20 * BEATS_PER_BRICK, 0, 0);
    auto_rays = 1'b1;
    wait_beat(volume_d, 5123);
    pulse_reset_async(RESET_CYCLES, 0.4 * period_ns);
    wait_beat(volume_e, 20 * BEATS_PER_BRICK);
    auto_rays = 1'b0;
    ready_percent = 100;
    finish_run();
  endtask

  // polls the done bit alone, a short scan, and returns the cycle it was seen
  task automatic wait_done_bit(input int timeout, output longint seen);
    logic [63:0] value;
    longint      limit;
    limit = cycle + timeout;
    seen = -1;
    while (cycle < limit) begin
      read_register(IR_MBIST_STATUS, 1, value);
      if (value[0]) begin
        seen = cycle;
        return;
      end
    end
    fail("done bit not seen");
  endtask

  task automatic run_mbist_fault();
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] published;
    logic [63:0]            value;
    longint                 started;
    longint                 seen;
    longint                 released;
    longint                 full_run;
    longint                 publish_at;
    int                     aborted;
    int                     completed;
    string                  outcomes;
    realtime                drain_at;

    watchdog_cycles = 1500000;
    start_run(32'(seed) + 500);

    // one bank made to fail
    set_fault(2, 5);
    start_mbist();
    started = tap_exit1_cycle;
    wait_mbist(40000, status, seen);
    full_run = seen - started;
    if (status !== {expected_fail, 3'b001})
      fail($sformatf("MBIST_STATUS %b with bank 2 failing, expected %b", status, {expected_fail, 3'b001}));
    published = status;

    // rst_n after the end changes nothing
    pulse_reset(RESET_CYCLES);
    wait_cycles(20);
    read_status(status);
    if (status !== published)
      fail($sformatf("MBIST_STATUS %b after rst_n, was %b", status, published));

    // rst_n before done crosses restarts the run, here with a fault in the L1/L2 pair
    set_fault(5, 40);
    start_mbist();
    started = tap_exit1_cycle;
    wait_until_cycle(started + 1500);
    pulse_reset(RESET_CYCLES);
    released = cycle;
    read_status(status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("MBIST_STATUS %b right after rst_n in a run", status));
    wait_mbist(40000, status, seen);
    if (status !== {expected_fail, 3'b001})
      fail($sformatf("MBIST_STATUS %b after a restarted run", status));
    if (seen - released < full_run - 700)
      fail($sformatf("run published %0d cycles after rst_n, so it did not restart", seen - released));

    // rst_n swept over the three-tck confirm window
    set_fault(7, 3);
    start_mbist();
    started = tap_exit1_cycle;
    wait_done_bit(40000, seen);
    publish_at = seen - started;
    wait_cycles(2000);
    aborted = 0;
    completed = 0;
    outcomes = "";
    for (longint offset = publish_at - 280; offset <= publish_at - 150; offset += 8) begin
      fork
        start_mbist();
        begin
          wait_exit1_dr();
          wait_cycles(offset);
          pulse_reset(RESET_CYCLES);
        end
      join
      wait_cycles(7000);
      wait_mbist(20000, status, seen);
      outcomes = {outcomes, status[1] ? "a" : (status[0] ? "p" : "-")};
      if (status[1]) begin
        aborted++;
        if (status[0])
          fail($sformatf("MBIST_STATUS %b aborted and done", status));
        read_control(IR_MBIST_CTRL, 1'b0, value[0]);
        if (value[0] !== 1'b0)
          fail("run still set after an aborted transfer");
      end else if (status[0]) begin
        completed++;
      end
    end
    note($sformatf("confirm window sweep from %0d cycles: %s", publish_at - 280, outcomes));
    if (aborted == 0)
      fail("the rst_n sweep never hit the confirm window");
    if (completed == 0)
      fail("the rst_n sweep never published");

    // no copy while test_mode is high
    wait_cycles(7000);
    start_mbist();
    test_mode_maybe = 1'b1;
    write_register(IR_SCAN_MODE, 1'b1);
    wait_cycles(9000);
    read_status(status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("MBIST_STATUS %b while test_mode is high", status));
    read_control(IR_MBIST_CTRL, 1'b1, value[0]);
    if (value[0] !== 1'b1)
      fail("run cleared while test_mode is high");
    pulse_trst(11.0);
    wait_cycles(10);
    test_mode_maybe = 1'b0;
    read_status(status);
    if (status !== '0)
      fail($sformatf("MBIST_STATUS %b after trst_n", status));
    read_control(IR_SCAN_MODE, 1'b0, value[0]);
    if (value[0] !== 1'b0)
      fail("test_mode still set after trst_n");

    // trst_n in the last cycles of the run, after the 5,120 march operations. The run starts
    // about four clk cycles after the run bit rises in the TAP, and trst_n falls half a cycle
    // before the drain that follows the march.
    fork
      start_mbist();
      begin
        wait_exit1_dr();
        wait_tck(1'b1);
        wait_tck(1'b1);
        @(posedge clk);
        drain_at = $realtime + 5123.5 * period_ns;
      end
    join
    while ($realtime + 2.0 * TCK_PERIOD <= drain_at)
      wait_tck(1'b0);
    pulse_trst(drain_at - $realtime - TCK_PERIOD);
    read_status(status);
    if (status !== '0)
      fail($sformatf("MBIST_STATUS %b after trst_n at the end of a run", status));
    read_control(IR_MBIST_CTRL, 1'b0, value[0]);
    if (value[0] !== 1'b0)
      fail("run still set after trst_n at the end of a run");

    // every macro passes again without the fault
    clear_fault();
    pulse_reset(RESET_CYCLES);
    start_mbist();
    expect_mbist_pass(40000, "run without fault");
    finish_run();
  endtask

  // MBIST AT THE LAST GROUP CLOSE
  // A run that starts and is withdrawn while the builder writes the last groups of a full volume.
  // A fence behind a ray-end record, which seg_out_ready holds back, keeps the front end busy, so
  // the run waits. The volume's last beat and the release of seg_out_ready are then placed from the
  // Update-DR edge that withdraws the run, so that the run starts four cycles after the last beat
  // and holds the macros for two cycles. These offsets come from the block's pipelines.
  task automatic run_mbist_close();
    int                     volume;
    int                     context_writes;
    int                     found;
    logic [STATUS_BITS-1:0] status;
    logic                   unused;
    realtime                run_fall_ns;
    real                    phase;
    longint                 sync_edge;
    longint                 last_beat;

    watchdog_cycles = 2300000;
    start_run(32'(seed) + 600);
    volume = new_volume(68);
    stream_hold_beat  = VOLUME_BEATS - 1;
    stream_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    stream_volume(volume, VOLUME_BEATS, 0, cycle + 2);

    // ray-end record held at seg_out, fence waiting behind it
    ready_percent = 0;
    send_rays(1);
    send(fence_packet(16'hC105));
    wait_cycles(200);
    if (!seg_out_valid || packet_queue.size() != 0 || ray_in_valid)
      fail("the ray-end record is not held at seg_out with the fence taken");

    // run = 1, then run = 0 shifted and parked in Pause-DR
    write_register(IR_MBIST_CTRL, 1'b1);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    wait_beat(volume, VOLUME_BEATS - 1);
    macro_fault_pkg::clear_accesses();

    // The run bit falls on the tck edge that leaves Update-DR, three tck periods after a rising
    // edge in Pause-DR. An edge that puts it clear of every clk edge is taken, so that it falls at
    // a known clk edge, and the beat and the ready are placed once Exit2-DR is reached.
    do begin
      wait_tck(1'b1);
      phase = ($realtime + 3.0 * TCK_PERIOD - period_ns / 2.0) / period_ns;
      phase = phase - $floor(phase);
    end while (phase < 0.1 || phase > 0.9);
    fork
      begin
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
      begin
        while (tap_state != EXIT2_DR)
          @(tap_progress);
        run_fall_ns = $realtime + 2.0 * TCK_PERIOD;
        sync_edge = longint'($floor((run_fall_ns - period_ns / 2.0) / period_ns)) + 1;
        last_beat = sync_edge - 4;
        stream_hold_until = last_beat;
        @(posedge clk);
        while (cycle < last_beat - 1)
          @(posedge clk);
        #(period_ns / 4.0);
        ready_percent = 100;
      end
    join
    wait_cycles(200);

    // The context stores see no other writes here. A run of two cycles makes exactly its first
    // march write, so any other count means that the run missed its window.
    context_writes = 0;
    for (int macro = 6; macro < NUM_MACROS; macro++)
      context_writes += int'(macro_fault_pkg::macro_writes[macro_model(macro)]);
    if (context_writes != NUM_MACROS - 6)
      fail($sformatf("the run made %0d writes to the context stores instead of one each", context_writes));

    // The run abandons the build and frees both slots. A volume-complete record may still have
    // come if the volume completed before the run started, and the swap below holds either case
    // to the freed slots.
    found = -1;
    foreach (slots.events[i])
      if (found < 0 && slots.events[i][62:60] == REC_COMPLETE)
        found = i;
    if (found >= 0) begin
      slots.events.delete(found);
      note($sformatf("run of two cycles from cycle %0d, no volume-complete record", sync_edge));
    end else begin
      note($sformatf("run of two cycles from cycle %0d, volume-complete record sent", sync_edge));
    end
    slots.mbist_start();
    read_status(status);
    if (status !== '0)
      fail($sformatf("MBIST_STATUS %b after run = 0 was written", status));

    // a swap then finds no complete volume
    send(swap_packet());
    wait_quiet(2000, "swap after the run");
    finish_run();
  endtask

  // RESETS

  // rst_n low for four cycles, released on a rising edge; returns the ready latency
  task automatic probe_reset(output longint latency);
    pulse_reset(RESET_CYCLES);
    wait_cycles(8);
    latency = ready_rise_cycle < 0 ? 99 : ready_rise_cycle - last_reset_cycle - 1;
  endtask

  task automatic random_start();
    random_inputs = 1'b1;
    rst_n  = 1'b1;
    trst_n = 1'b1;
    tap_known = 1'b0;
    for (int i = 0; i < 30; i++) begin
      wait_tck(1'b0);
      tms = noise.chance(50);
      tdi = noise.chance(50);
      scan_en = noise.chance(20);
    end
    scan_en = 1'b0;
  endtask

  // order 0: together, 1: trst_n first, 2: trst_n alone, 3: rst_n alone, 4: rst_n first
  task automatic reset_pair(int rst_cycles, real rst_offset, real trst_offset, int order);
    fork
      if (order != 2) begin
        if (order == 1)
          #(TCK_PERIOD * 0.6);
        pulse_reset_async(rst_cycles, rst_offset);
      end
      if (order != 3) begin
        if (order == 4)
          #(rst_cycles * period_ns / 2.0);
        pulse_trst(trst_offset);
      end
    join
  endtask

  task automatic run_resets();
    int           volume;
    logic [63:0]  value;
    longint       released;
    longint       func_latency;
    longint       test_latency;

    watchdog_cycles = 1500000;
    random  = new(64'(seed) + 600);
    noise   = new(64'(seed) + 601);

    // random start, then both resets at their minimum length
    random_start();
    fork
      begin
        // rst_n falls only after trst_n has cleared test_mode and two clk edges have flushed
        // its synchronizer. That synchronizer has no reset, and a random start can leave
        // test_mode set, where rst_n would bypass its own synchronizer.
        while (trst_n !== 1'b0)
          @(tap_progress);
        repeat (2) @(posedge clk);
        #(0.3 * period_ns);
        rst_n = 1'b0;
        random_inputs = 1'b0;
        checks_on = 1'b1;
        ray_in_valid = 1'b1;
        ray_in_data = random_ray(random, take_tag());
        repeat (RESET_CYCLES) @(posedge clk);
        #0.02;
        rst_n = 1'b1;
        released = cycle;
      end
      pulse_trst(2.0);
    join
    tap_known = 1'b1;
    read_register(IR_IDCODE, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after the first resets", value[31:0]));
    if (first_accept_after_reset != ready_rise_cycle)
      fail($sformatf("ray held over reset accepted in cycle %0d, ray_in_ready rose in %0d",
                     first_accept_after_reset, ready_rise_cycle));
    note($sformatf("ray_in_ready rose in cycle %0d, rst_n released in %0d", ready_rise_cycle, released));

    // traffic: a partial volume with gaps, rays and backpressure
    volume = new_volume(71);
    stream_volume(volume, 30000, 10, cycle + 2);
    auto_rays = 1'b1;
    ready_percent = 60;
    wait_beat(volume, 3000);

    // rst_n alone in mid-traffic, then a volume starting in the first cycle after it
    pulse_reset_async(RESET_CYCLES, 0.7 * period_ns);
    released = cycle;
    stream_index = -1;
    plan_volume.delete();
    plan_end.delete();
    plan_gap.delete();
    plan_start.delete();
    volume = new_volume(72);
    stream_volume(volume, 24 * BEATS_PER_BRICK, 0, released + 2);
    wait_cycles(16);
    if (first_accept_after_reset != ready_rise_cycle)
      fail($sformatf("ray accepted in cycle %0d, ray_in_ready rose in %0d after rst_n released in %0d",
                     first_accept_after_reset, ready_rise_cycle, released));
    wait_beat(volume, 6000);

    // trst_n alone in mid-traffic leaves the clk domain alone
    pulse_trst(14.0);
    read_register(IR_IDCODE, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after trst_n alone", value[31:0]));

    // the two together, in either order and overlapping, then at random
    reset_pair(RESET_CYCLES, 0.2 * period_ns, 5.0, 0);
    wait_cycles(500);
    reset_pair(RESET_CYCLES, 0.9 * period_ns, 15.0, 1);
    wait_cycles(500);
    reset_pair(12, 0.5 * period_ns, 1.0, 4);
    for (int i = 0; i < 10; i++) begin
      wait_cycles(random.range(50, 900));
      reset_pair(random.range(RESET_CYCLES, 12), random.range(0, 99) * period_ns / 100.0,
                 random.chance(50) ? random.range(0, 8) : random.range(11, 18), random.range(0, 4));
    end
    wait_beat(volume, 24 * BEATS_PER_BRICK);
    auto_rays = 1'b0;
    ready_percent = 100;
    wait_quiet(50000, "rays after resets");

    // rst_n in each clk cycle while the MBIST run bit crosses
    volume = new_volume(73);
    stream_volume(volume, VOLUME_BEATS, 0, cycle + 2);
    for (int offset = 14; offset <= 32; offset++) begin
      fork
        start_mbist();
        begin
          wait_exit1_dr();
          wait_cycles(offset);
          pulse_reset(RESET_CYCLES);
        end
      join
      expect_mbist_pass(40000, $sformatf("rst_n %0d cycles after the run write", offset));
    end
    stream_index = -1;

    // rst_n in each clk cycle while test_mode crosses; in test_mode rst_n skips the synchronizer
    probe_reset(func_latency);
    note($sformatf("ray_in_ready rises %0d cycles after rst_n is released", func_latency));
    for (int offset = 14; offset <= 32; offset++) begin
      test_mode_maybe = 1'b1;
      fork
        write_register(IR_SCAN_MODE, 1'b1);
        begin
          wait_exit1_dr();
          wait_cycles(offset);
          pulse_reset(RESET_CYCLES);
        end
      join
      wait_cycles(10);
      probe_reset(test_latency);
      if (test_latency >= func_latency)
        fail($sformatf("test_mode not in effect after rst_n %0d cycles into its transfer", offset));
      write_register(IR_SCAN_MODE, 1'b0);
      wait_cycles(10);
      probe_reset(test_latency);
      if (test_latency != func_latency)
        fail($sformatf("ray_in_ready rose %0d cycles after rst_n once test_mode fell", test_latency));
      test_mode_maybe = 1'b0;
    end
    send_rays(20);
    finish_run();
  endtask

  // TAP

  task automatic run_tap();
    logic [63:0]            value;
    logic [3:0]             captured;
    logic [STATUS_BITS-1:0] status;
    logic                   unused;
    logic [63:0]            first_part;
    logic [63:0]            second_part;

    watchdog_cycles = 200000;
    start_run(32'(seed) + 800);
    macro_fault_pkg::clear_accesses();

    // IDCODE is selected after reset; the register is 32 bits long
    shift_dr(64'hC35A, 48, value);
    if (value[31:0] !== IDCODE_VALUE || value[47:32] !== 16'hC35A)
      fail($sformatf("IDCODE scan gave %h", value[47:0]));

    // every code: Capture-IR gives 0001, unused codes act as BYPASS
    for (int code = 0; code < 16; code++) begin
      shift_ir(4'(code), captured);
      if (captured !== 4'b0001)
        fail($sformatf("Capture-IR gave %b", captured));
      case (4'(code))
        IR_IDCODE: begin
          shift_dr(64'h5A, 40, value);
          if (value[31:0] !== IDCODE_VALUE || value[39:32] !== 8'h5A)
            fail($sformatf("IDCODE gave %h", value[39:0]));
        end
        IR_SCAN_MODE, IR_MBIST_CTRL: begin
          shift_dr(64'h0B6, 9, value);
          if (value[8:0] !== {8'hB6, 1'b0})
            fail($sformatf("one-bit register %b gave %b", code, value[8:0]));
        end
        IR_MBIST_STATUS: begin
          shift_dr(64'hA5, STATUS_BITS + 8, value);
          if (value[STATUS_BITS-1:0] !== '0 || value[STATUS_BITS +: 8] !== 8'hA5)
            fail($sformatf("MBIST_STATUS scan gave %h", value));
        end
        default: begin
          shift_dr(64'h0D3, 9, value);
          if (value[8:0] !== {8'hD3, 1'b0})
            fail($sformatf("code %b does not act as BYPASS: %b", code, value[8:0]));
        end
      endcase
    end

    // an instruction shifted in two parts with pauses between them
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift_part(64'(IR_MBIST_STATUS[1:0]), 2, 1'b1, first_part);
    tap_pause(3);
    tap_step(1'b0, 1'b0, unused);
    tap_shift_part(64'(IR_MBIST_STATUS[3:2]), 2, 1'b1, second_part);
    tap_pause(1);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_ir = IR_MBIST_STATUS;
    if ({second_part[1:0], first_part[1:0]} !== 4'b0001)
      fail($sformatf("Capture-IR gave %b across Pause-IR", {second_part[1:0], first_part[1:0]}));
    shift_dr(64'h3C, STATUS_BITS + 8, value);
    if (value[STATUS_BITS-1:0] !== '0 || value[STATUS_BITS +: 8] !== 8'h3C)
      fail($sformatf("MBIST_STATUS loaded across Pause-IR, scan gave %h", value));

    // Capture-IR straight to Update-IR loads the captured 0001
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_ir = IR_IDCODE;

    // IDCODE shifted in two parts with pauses, then left through Exit2-DR
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift_part(64'h96, 12, 1'b1, first_part);
    tap_pause(4);
    tap_step(1'b0, 1'b0, unused);
    tap_shift_part(64'h0, 28, 1'b1, second_part);
    tap_pause(1);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    value = {second_part[27:0], first_part[11:0]};
    if (value[31:0] !== IDCODE_VALUE || value[39:32] !== 8'h96)
      fail($sformatf("IDCODE across Pause-DR gave %h", value[39:0]));

    // SCAN_MODE written through Pause-DR keeps the shifted bit
    load_ir(IR_SCAN_MODE);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift_part(64'd1, 1, 1'b1, first_part);
    tap_pause(2);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    read_control(IR_SCAN_MODE, 1'b0, value[0]);
    if (value[0] !== 1'b1)
      fail("SCAN_MODE written through Pause-DR does not read back 1");

    // SCAN_MODE and MBIST_CTRL read back what was written
    write_register(IR_SCAN_MODE, 1'b1);
    read_control(IR_SCAN_MODE, 1'b1, value[0]);
    if (value[0] !== 1'b1)
      fail("SCAN_MODE does not read back 1");
    write_register(IR_SCAN_MODE, 1'b0);
    read_control(IR_SCAN_MODE, 1'b0, value[0]);
    if (value[0] !== 1'b0)
      fail("SCAN_MODE does not read back 0");

    // no traffic has reached the block yet, so only the run below may enable a macro
    expect_no_access("TAP instructions");
    macro_fault_pkg::clear_accesses();
    start_mbist();
    read_control(IR_MBIST_CTRL, 1'b1, value[0]);
    if (value[0] !== 1'b1)
      fail("MBIST_CTRL does not read back 1 during a run");
    read_status(status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("MBIST_STATUS %b during a run", status));
    expect_mbist_pass(40000, "TAP run");
    expect_march_accesses("TAP run");

    // Test-Logic-Reset through tms selects IDCODE again
    load_ir(IR_BYPASS);
    tap_logic_reset();
    shift_dr('0, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after Test-Logic-Reset by tms", value[31:0]));

    // trst_n in the middle of Shift-DR
    load_ir(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 5; i++)
      tap_step(1'b0, 1'b1, unused);
    pulse_trst(4.0);
    shift_dr('0, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after trst_n in Shift-DR", value[31:0]));
    finish_run();
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    checks_on = 1'b0;
    checks_since = 0;
    random_inputs = 1'b0;
    slots = new();
    intervals = '0;
    ray_sequence = 0;
    first_unfinished = 0;
    next_tag = 16'h0100;
    mbist_skips_allowed = 0;
    swap_waiting = 1'b0;
    swap_rays_before = 0;
    last_beat_cycle = 0;
    idle_abandon_cycle = -1;
    measure_on = 1'b0;
    measure_steps = 0;
    measure_records = 0;
    measure_first = -1;
    measure_last = -1;
    measure_first_ns = 0.0;
    measure_last_ns = 0.0;
    watch_tag = 16'hFFFF;
    first_accept_after_reset = -1;
    first_beat_cycle = -1;
    passthrough_seen = -1;
    stream_index = -1;
    stream_beat = 0;
    stream_end = 0;
    stream_gap = 0;
    stream_look = '0;
    stream_hold_beat = -1;
    stream_hold_until = 0;
    aligned = 1'b0;
    align_count = 0;
    align_volume = null;
    auto_rays = 1'b0;
    ray_gap = 0;
    ready_percent = 100;
    reset_history = 8'hFF;
    test_mode_maybe = 1'b0;
    last_reset_cycle = 0;
    ready_rise_cycle = -1;
    tap_known = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    tap_ir = IR_IDCODE;
    tap_exit1_cycle = 0;
    expected_fail = '0;
    for (int i = 0; i < 8; i++) begin
      drive_valid[i] = 1'b0;
      drive_first[i] = 1'b0;
      drive_data[i] = '0;
      drive_volume[i] = -1;
      expect_dropped[i] = 1'b1;
      expect_valid[i] = 1'b0;
      expect_first[i] = 1'b0;
      expect_data[i] = '0;
      expect_last[i] = 1'b0;
      expect_min[i] = '0;
      expect_max[i] = '0;
    end
    rst_n = 1'b0;
    trst_n = 1'b0;
    vox_in_valid = 1'b0;
    vox_in_first = 1'b0;
    vox_in_data = '0;
    ray_in_valid = 1'b0;
    ray_in_data = '0;
    seg_out_ready = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    random = new(64'd1);
    noise = new(64'd2);
    idle_data = 64'h0123_4567_89AB_CDEF;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    watchdog_cycles = 3000000;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -2;

    case (test_name)
      "workload":    run_workload();
      "throughput":  run_throughput();
      "mbist":       run_mbist();
      "mbist_fault": run_mbist_fault();
      "mbist_close": run_mbist_close();
      "resets":      run_resets();
      "tap":         run_tap();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

  // WATCHDOG

  initial begin
    #1;
    forever begin
      wait_cycles(100000);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
