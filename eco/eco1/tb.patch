diff --git a/tb/rhea_tb.sv b/tb/rhea_tb.sv
index 4c0cc99..ed5aa24 100644
--- a/tb/rhea_tb.sv
+++ b/tb/rhea_tb.sv
@@ -13,7 +13,7 @@ module rhea_tb;
   localparam logic [3:0] IR_MBIST_CTRL   = 4'b0011;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
   localparam logic [3:0] IR_BYPASS       = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h1E55_0C3B;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h2E55_0C3B;
   localparam int STATUS_BITS  = NUM_MACROS + 3;
   localparam int RESET_CYCLES = 4;               // minimum rst_n length
   localparam real TCK_PERIOD  = 20.0;
@@ -127,6 +127,10 @@ module rhea_tb;
   int          swap_rays_before;
   longint      last_beat_cycle;
   longint      idle_abandon_cycle;
+  logic        seg_showing;             // a record has been on seg_out since seg_shown, not yet accepted
+  longint      seg_shown;
+  logic [63:0] builder_log [$];         // builder records accepted, with the cycle each was first shown
+  longint      builder_shown [$];
 
   // measurements
   logic        measure_on;
@@ -266,6 +270,13 @@ module rhea_tb;
 
   // RECORDS OUT OF THE BLOCK
 
+  function automatic string next_builder(logic [2:0] kind);
+    foreach (slots.events[i])
+      if (slots.events[i].data[62:60] == kind)
+        return $sformatf("%h next", slots.events[i].data);
+    return "none of its kind";
+  endfunction
+
   function automatic void accept_record(logic [63:0] record);
     logic [2:0]  kind;
     logic [15:0] tag;
@@ -314,12 +325,12 @@ module rhea_tb;
     end
 
     if (kind == REC_COMPLETE || kind == REC_SKIPPED) begin
-      found = -1;
-      foreach (slots.events[i])
-        if (found < 0 && record == slots.events[i])
-          found = i;
+      builder_log.push_back(record);
+      builder_shown.push_back(seg_shown);
+      found = slots.record_sent(record, seg_shown);
+      if (found > 0)
+        note($sformatf("builder record %h sent after %0d lost", record, found));
       if (found >= 0) begin
-        slots.events.delete(found);
         if (kind == REC_COMPLETE)
           complete_cycles.push_back(cycle - 1);
         if (kind == REC_SKIPPED && record[1:0] == SKIP_IDLE
@@ -329,7 +340,7 @@ module rhea_tb;
         mbist_skips_allowed--;
         note($sformatf("skip record %h after MBIST start", record));
       end else begin
-        fail($sformatf("unexpected builder record %h", record));
+        fail($sformatf("unexpected builder record %h, the model expects %s", record, next_builder(kind)));
       end
       return;
     end
@@ -351,6 +362,7 @@ module rhea_tb;
   brick_look_t stream_look;
   int          stream_hold_beat;  // beat of the volume held back until stream_hold_until, -1 for none
   longint      stream_hold_until;
+  longint      first_beats [$];   // cycles of the beats sent with vox_in_first
 
   logic        drive_valid [8];
   logic        drive_first [8];
@@ -374,6 +386,7 @@ module rhea_tb;
   logic         auto_rays;        // keep the ray input busy with random rays
   int           ray_gap;          // percent of cycles without a new packet
   int           ready_percent;    // seg_out_ready high in this share of cycles
+  longint       ready_pulse;      // seg_out_ready also high in this cycle
 
   // RESET TRACKING
 
@@ -417,6 +430,7 @@ module rhea_tb;
     if (ready_rise_cycle < 0 && !in_reset && ray_in_ready)
       ready_rise_cycle = cycle - 1;
 
+    slots.now = cycle - 1;
     if (checks_on) begin
 
       // ports held in reset
@@ -481,10 +495,18 @@ module rhea_tb;
         passthrough_seen = cycle - 1 - first_beat_cycle;
 
       // transfers of the cycle that just ended
+      if (window || !seg_out_valid) begin
+        seg_showing = 1'b0;
+      end else if (!seg_showing) begin
+        seg_showing = 1'b1;
+        seg_shown   = cycle - 1;
+      end
       if (!window && ray_in_valid && ray_in_ready)
         accept_packet(ray_in_data);
-      if (!window && seg_out_valid && seg_out_ready)
+      if (!window && seg_out_valid && seg_out_ready) begin
         accept_record(seg_out_data);
+        seg_showing = 1'b0;
+      end
       advance_swap();
     end else begin
       checks_since = cycle + 1;
@@ -514,6 +536,8 @@ module rhea_tb;
       beat_first      = stream_beat == 0;
       if (beat_first && first_beat_cycle < 0)
         first_beat_cycle = cycle;
+      if (beat_first)
+        first_beats.push_back(cycle);
       beat_data_value = beat_data(stream_look, stream_beat % BEATS_PER_BRICK);
       beat_volume     = stream_index;
       stream_beat++;
@@ -554,6 +578,8 @@ module rhea_tb;
     // output ready
     if (random_inputs)
       seg_out_ready <= noise.chance(50);
+    else if (cycle == ready_pulse)
+      seg_out_ready <= 1'b1;
     else
       seg_out_ready <= ready_percent >= 100 ? 1'b1 : noise.chance(ready_percent);
   end
@@ -989,7 +1015,7 @@ module rhea_tb;
     limit = cycle + timeout;
     while (slots.events.size() != 0) begin
       if (cycle > limit) begin
-        fail($sformatf("%s: builder record %h not seen", what, slots.events[0]));
+        fail($sformatf("%s: builder record %h not seen", what, slots.events[0].data));
         return;
       end
       wait_cycles(8);
@@ -1203,9 +1229,10 @@ module rhea_tb;
 
   task automatic run_throughput();
     int     volume;
+    int     first_build;
     longint rate;
 
-    watchdog_cycles = 2700000;
+    watchdog_cycles = 4900000;
     start_run(32'(seed) + 200);
 
     // nothing complete or rendered yet
@@ -1217,15 +1244,33 @@ module rhea_tb;
     send(fence_packet(16'h1111));
     wait_quiet(10000, "before the volume");
 
-    // a volume with gaps in its stream, swapped in while it builds
+    // Two builds behind a parked record. A cut volume's skipped record waits at the port with
+    // seg_out_ready low, the first build's volume-complete event is held behind it, and the
+    // second build's replaces it.
+    ready_percent = 0;
+    skip_events(1);
+    check_port("skipped record parked", skipped_record(SKIP_CUT_SHORT));
+    first_build = new_volume(40);
+    stream_volume(first_build, VOLUME_BEATS, 0, cycle + 2);
+
+    // the second volume has gaps in its stream and is swapped in while it builds
     set_interval(0, 1'b1, 8'd24, 8'd255);
     volume = new_volume(41);
-    stream_volume(volume, VOLUME_BEATS, 2, cycle + 2);
+    stream_volume(volume, VOLUME_BEATS, 2, 0);
     wait_beat(volume, 200000);
     send_rays(3);
     send(swap_packet());
     wait_beat(volume, VOLUME_BEATS);
+    wait_cycles(64);
+    check_port("skipped record parked over two builds", skipped_record(SKIP_CUT_SHORT));
+    builder_log.delete();
+    builder_shown.delete();
+    ready_percent = 100;
     wait_quiet(5000, "swap");
+    wait_builder(1000, "second build");
+    expected_builder.push_back(skipped_record(SKIP_CUT_SHORT));
+    expected_builder.push_back(complete_record(1'b1, volumes[volume].root_max, volumes[volume].root_min, 1'b1));
+    check_builder_log("two builds behind a parked record");
 
     // lane 0 alone with the builder idle
     send(lane_packet(3'b001));
@@ -1746,7 +1791,7 @@ module rhea_tb;
     // to the freed slots.
     found = -1;
     foreach (slots.events[i])
-      if (found < 0 && slots.events[i][62:60] == REC_COMPLETE)
+      if (found < 0 && slots.events[i].data[62:60] == REC_COMPLETE)
         found = i;
     if (found >= 0) begin
       slots.events.delete(found);
@@ -1936,6 +1981,191 @@ module rhea_tb;
     finish_run();
   endtask
 
+  // BUILDER RECORDS AND THE LOST FLAG
+  // These runs send no rays, so the holding registers and the port register see no other record.
+
+  logic [63:0] expected_builder [$];
+
+  // Each event is a volume that claims a slot and is cut short by the next first beat. The last
+  // cut comes from a few beats that never claim a slot, so no build is left open.
+  task automatic skip_events(int count);
+    for (int i = 0; i < count; i++)
+      stream_volume(new_volume(32'(900 + volumes.size())), BEATS_PER_GROUP + BEATS_PER_BRICK, 0, cycle + 2);
+    stream_volume(new_volume(32'(900 + volumes.size())), 64, 0, cycle + 2);
+    wait_stream_done();
+    wait_cycles(16);
+  endtask
+
+  // seg_out must show this record in the present cycle
+  task automatic check_port(string what, logic [63:0] record);
+    #(period_ns / 4.0);
+    if (seg_out_valid !== 1'b1 || seg_out_data !== record)
+      fail($sformatf("%s: seg_out valid %b data %h, expected %h", what, seg_out_valid, seg_out_data, record));
+  endtask
+
+  function automatic void expect_skips(string flags);
+    for (int i = 0; i < flags.len(); i++)
+      expected_builder.push_back(skipped_record(SKIP_CUT_SHORT, flags[i] == "1"));
+  endfunction
+
+  // The builder records accepted since the last check must be exactly those expected, in order.
+  function automatic void check_builder_log(string what);
+    string seen;
+    string expected;
+    logic  same;
+    seen = "";
+    expected = "";
+    same = builder_log.size() == expected_builder.size();
+    foreach (builder_log[i]) begin
+      seen = {seen, $sformatf(" %h", builder_log[i])};
+      if (same && builder_log[i] !== expected_builder[i])
+        same = 1'b0;
+    end
+    foreach (expected_builder[i])
+      expected = {expected, $sformatf(" %h", expected_builder[i])};
+    if (!same)
+      fail($sformatf("%s: builder records%s, expected%s", what, seen, expected));
+    builder_log.delete();
+    builder_shown.delete();
+    expected_builder.delete();
+  endfunction
+
+  task automatic release_records(string what);
+    ready_percent = 100;
+    wait_builder(2000, what);
+    wait_cycles(8);
+  endtask
+
+  // The record of an event that finds the port register empty is shown one edge after it is held.
+  function automatic void check_shown(string what, int index, longint first_beat);
+    if (index >= builder_shown.size())
+      fail($sformatf("%s: record %0d not seen", what, index));
+    else if (builder_shown[index] != first_beat + 1 + HOLD_SKIPPED + 1)
+      fail($sformatf("%s: record shown %0d cycles after its first beat, expected %0d", what,
+                     builder_shown[index] - first_beat, 1 + HOLD_SKIPPED + 1));
+  endfunction
+
+  task automatic run_lost_skip();
+    longint beat;
+
+    watchdog_cycles = 200000;
+    start_run(32'(seed) + 900);
+    ready_percent = 0;
+
+    // two events with seg_out_ready low: the second finds the holding register empty
+    skip_events(2);
+    beat = first_beats[first_beats.size() - 2];
+    check_port("first of two", skipped_record(SKIP_CUT_SHORT));
+    release_records("two events");
+    check_shown("first of two", 0, beat);
+    expect_skips("00");
+    check_builder_log("two events");
+
+    // three: the third replaces the second
+    ready_percent = 0;
+    skip_events(3);
+    check_port("first of three", skipped_record(SKIP_CUT_SHORT));
+    release_records("three events");
+    expect_skips("01");
+    check_builder_log("three events");
+
+    // four: two are replaced, and the first record after a flagged one has the flag clear
+    ready_percent = 0;
+    skip_events(4);
+    check_port("first of four", skipped_record(SKIP_CUT_SHORT));
+    release_records("four events");
+    expect_skips("01");
+    check_builder_log("four events");
+
+    // with seg_out_ready high every record leaves one edge after it is held
+    skip_events(3);
+    release_records("three events, ready high");
+    for (int i = 0; i < 3; i++)
+      check_shown("ready high", i, first_beats[first_beats.size() - 3 + i]);
+    expect_skips("000");
+    check_builder_log("three events, ready high");
+    finish_run();
+  endtask
+
+  // The third event is held at a set edge, and one seg_out_ready pulse accepts the first record
+  // from two edges before that edge to two edges after it.
+  task automatic run_lost_accept();
+    longint cut;
+    longint accept;
+
+    watchdog_cycles = 200000;
+    start_run(32'(seed) + 1000);
+    ready_percent = 0;
+    for (int late = -2; late <= 2; late++) begin
+      skip_events(2);
+      stream_volume(new_volume(32'(950 + late)), BEATS_PER_GROUP + BEATS_PER_BRICK, 0, cycle + 2);
+      cut = cycle + 2 + BEATS_PER_GROUP + BEATS_PER_BRICK + 100;
+      stream_volume(new_volume(32'(960 + late)), 64, 0, cut);
+
+      // ready high in cycle accept, so the record is accepted at edge accept + 1
+      accept = cut + 1 + HOLD_SKIPPED + late - 1;
+      ready_pulse = accept;
+      wait_until_cycle(accept);
+      check_port($sformatf("edge %0d: first record", late), skipped_record(SKIP_CUT_SHORT));
+      wait_until_cycle(accept + 1);
+      check_port($sformatf("edge %0d: next record", late), skipped_record(SKIP_CUT_SHORT, late > 0));
+      wait_stream_done();
+      release_records($sformatf("accept at edge %0d", late));
+      expect_skips(late > 0 ? "01" : "000");
+      check_builder_log($sformatf("accept at edge %0d of the third event", late));
+      ready_percent = 0;
+    end
+    finish_run();
+  endtask
+
+  task automatic run_lost_reset();
+    longint cut;
+
+    watchdog_cycles = 200000;
+    start_run(32'(seed) + 1100);
+
+    // rst_n after a replacement: the loss is not reported
+    ready_percent = 0;
+    skip_events(3);
+    pulse_reset(RESET_CYCLES);
+    wait_cycles(16);
+    if (seg_out_valid !== 1'b0)
+      fail("a record at seg_out after rst_n");
+    skip_events(2);
+    release_records("two events after rst_n");
+    expect_skips("00");
+    check_builder_log("two events after a replacement and rst_n");
+
+    // rst_n with the first record in the port register and the second held drops both, and the
+    // count starts again
+    ready_percent = 0;
+    skip_events(2);
+    pulse_reset(RESET_CYCLES);
+    wait_cycles(16);
+    if (seg_out_valid !== 1'b0)
+      fail("a record at seg_out after rst_n with two records waiting");
+    skip_events(3);
+    release_records("three events after rst_n");
+    check_shown("first event after rst_n", 0, first_beats[first_beats.size() - 3]);
+    expect_skips("01");
+    check_builder_log("three events after rst_n with two waiting");
+
+    // rst_n between the beat of an event and the edge at which it would be held
+    stream_volume(new_volume(970), BEATS_PER_GROUP + BEATS_PER_BRICK, 0, cycle + 2);
+    cut = cycle + 2 + BEATS_PER_GROUP + BEATS_PER_BRICK + 100;
+    stream_volume(new_volume(971), 64, 0, cut);
+    wait_until_cycle(cut + 2);
+    pulse_reset(RESET_CYCLES);
+    wait_cycles(40);
+    if (builder_log.size() != 0 || seg_out_valid !== 1'b0)
+      fail("an event cut by rst_n in the builder was sent");
+    skip_events(1);
+    release_records("one event after rst_n in the builder");
+    expect_skips("0");
+    check_builder_log("one event after rst_n in the builder");
+    finish_run();
+  endtask
+
   // TAP
 
   task automatic run_tap();
@@ -2101,6 +2331,8 @@ module rhea_tb;
     swap_rays_before = 0;
     last_beat_cycle = 0;
     idle_abandon_cycle = -1;
+    seg_showing = 1'b0;
+    seg_shown = -1;
     measure_on = 1'b0;
     measure_steps = 0;
     measure_records = 0;
@@ -2125,6 +2357,7 @@ module rhea_tb;
     auto_rays = 1'b0;
     ray_gap = 0;
     ready_percent = 100;
+    ready_pulse = -1;
     reset_history = 8'hFF;
     test_mode_maybe = 1'b0;
     last_reset_cycle = 0;
@@ -2181,6 +2414,9 @@ module rhea_tb;
       "mbist_close": run_mbist_close();
       "resets":      run_resets();
       "tap":         run_tap();
+      "lost_skip":   run_lost_skip();
+      "lost_accept": run_lost_accept();
+      "lost_reset":  run_lost_reset();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $finish;
