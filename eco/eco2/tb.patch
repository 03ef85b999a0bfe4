--- a/tb/rhea_tb.sv
+++ b/tb/rhea_tb.sv
@@ -124,6 +124,8 @@
   event_t      fe_events [$];
   int          mbist_skips_allowed;     // a build abandoned by MBIST may report a skip, until the next volume
   logic        swap_waiting;
+  longint      swap_release;            // cycle in which the rays ahead of the waiting swap had finished
+  logic        swap_ready_seen;         // ray_in_ready was high while this swap waited
   int          swap_rays_before;
   longint      last_beat_cycle;
   longint      idle_abandon_cycle;
@@ -143,6 +145,14 @@
   longint      first_beat_cycle;
   longint      passthrough_seen;
 
+  // the last swap and volume-skipped records, and when they were accepted
+  longint      swap_accept_cycle;
+  int          swap_records;
+  logic [63:0] swap_record_data;
+  longint      swap_record_cycle;
+  logic [63:0] skip_record_data;
+  longint      skip_record_cycle;
+
   function automatic logic [15:0] take_tag();
     logic [15:0] tag;
     tag = next_tag;
@@ -160,6 +170,7 @@
     first_unfinished = ray_sequence;
     fe_events.delete();
     swap_waiting = 1'b0;
+    swap_release = -1;
   endfunction
 
   function automatic void ray_finished(logic [15:0] tag);
@@ -230,8 +241,11 @@
         end
       end
       PKT_SWAP: begin
-        swap_waiting     = 1'b1;
-        swap_rays_before = ray_sequence;
+        swap_waiting      = 1'b1;
+        swap_rays_before  = ray_sequence;
+        swap_release      = -1;
+        swap_ready_seen   = 1'b0;
+        swap_accept_cycle = cycle - 1;
       end
       PKT_FENCE:
         expect_event(fence_record(packet[15:0]), 64'd0);
@@ -240,8 +254,10 @@
     endcase
   endfunction
 
-  // A swap lands once the rays ahead of it have finished and no build holds it. The model
-  // sees builds close a few cycles before the block does, so it never lands later.
+  // A swap lands once the rays ahead of it have finished and no build holds it. It takes effect
+  // SWAP_EFFECT_CYCLES after that release, and is decided here one cycle earlier, once the first
+  // beats up to that cycle are in the slot model. The model sees builds close a few cycles
+  // before the block does, so it never lands later.
   function automatic void advance_swap();
     logic [63:0] record;
     event_t      item;
@@ -256,6 +272,10 @@
     end
     if (first_unfinished < swap_rays_before)
       return;
+    if (swap_release < 0)
+      swap_release = cycle - 1;
+    if (cycle - 1 < swap_release + SWAP_EFFECT_CYCLES - 1)
+      return;
     record = slots.swap();
     swap_waiting = 1'b0;
     item.data        = record;
@@ -298,6 +318,16 @@
       return;
     end
 
+    if (kind == REC_SWAP) begin
+      swap_records++;
+      swap_record_data  = record;
+      swap_record_cycle = cycle - 1;
+    end
+    if (kind == REC_SKIPPED) begin
+      skip_record_data  = record;
+      skip_record_cycle = cycle - 1;
+    end
+
     if (kind == REC_FENCE || kind == REC_SWAP || kind == REC_IGNORED) begin
       found = -1;
       foreach (fe_events[i])
@@ -391,6 +421,7 @@
     int          slot;
     logic        in_reset;
     logic        window;
+    logic        held_low;
     logic        beat_valid;
     logic        beat_first;
     logic [63:0] beat_data_value;
@@ -404,12 +435,18 @@
                seg_out_data, vox_in_valid, vox_in_first, vox_out_valid, vox_out_first, vox_out_brick_last);
 
     // reset of the cycle that just ended
+    // rst_n reaches the clk domain at the second edge that samples it low, or at once in test_mode. Transfers before
+    // that edge are taken, and the reset then clears them. Where test_mode is unknown, the ports are held to the
+    // cycles that both paths put in reset.
     in_reset = !rst_n;
     reset_history = {reset_history[6:0], in_reset};
-    window = test_mode_maybe ? reset_history[0] : (reset_history[2:0] != 3'd0);
-    if (in_reset) begin
+    window = test_mode_maybe ? reset_history[0] : reset_history[2];
+    held_low = reset_history[2] && (reset_history[0] || !test_mode_maybe);
+    if (window) begin
       model_reset();
       aligned = 1'b0;
+    end
+    if (in_reset) begin
       last_reset_cycle = cycle - 1;
       ready_rise_cycle = -1;
       first_accept_after_reset = -1;
@@ -420,10 +457,14 @@
     if (checks_on) begin
 
       // ports held in reset
-      if (window && ray_in_ready)
+      if (held_low && ray_in_ready)
         fail("ray_in_ready high in reset");
-      if (window && seg_out_valid)
+      if (held_low && seg_out_valid)
         fail("seg_out_valid high in reset");
+      if (!window && swap_waiting && ray_in_ready && !swap_ready_seen) begin
+        fail("ray_in_ready high while a swap waits");
+        swap_ready_seen = 1'b1;
+      end
 
       // beat of the cycle that just ended
       slot = int'((cycle - 1) % 8);
@@ -462,7 +503,7 @@
 
       // pass-through of the beat four cycles back, unless a reset caught it in flight
       slot = int'((cycle - 5) % 8);
-      if (cycle - 5 >= checks_since && reset_history[3:1] == 3'd0) begin
+      if (cycle - 5 >= checks_since && reset_history[5:1] == 5'd0) begin
         if (expect_dropped[slot]) begin
           if (vox_out_valid || vox_out_brick_last || vox_out_brick_min != 8'd0 || vox_out_brick_max != 8'd0)
             fail("beat that arrived in reset left the block");
@@ -1828,10 +1869,15 @@
         #(0.3 * period_ns);
         rst_n = 1'b0;
         random_inputs = 1'b0;
+
+        // The checks and the ray wait until the reset acts, two edges later. Before then the random state may still
+        // move records, and the block may take the ray and have it cleared.
+        repeat (2) @(posedge clk);
+        #(0.3 * period_ns);
         checks_on = 1'b1;
         ray_in_valid = 1'b1;
         ray_in_data = random_ray(random, take_tag());
-        repeat (RESET_CYCLES) @(posedge clk);
+        repeat (RESET_CYCLES - 2) @(posedge clk);
         #0.02;
         rst_n = 1'b1;
         released = cycle;
@@ -1892,6 +1938,25 @@
     ready_percent = 100;
     wait_quiet(50000, "rays after resets");
 
+    // rst_n between two edges moves neither ray_in_ready nor seg_out_valid before the next edge
+    ready_percent = 0;
+    send_rays(1);
+    wait_cycles(100);
+    if (ray_in_ready !== 1'b1 || seg_out_valid !== 1'b1)
+      fail("ray-end record not held at seg_out with ray_in_ready high");
+    @(posedge clk);
+    #(0.4 * period_ns);
+    rst_n = 1'b0;
+    #(0.5 * period_ns);
+    if (ray_in_ready !== 1'b1 || seg_out_valid !== 1'b1)
+      fail($sformatf("ray_in_ready %b and seg_out_valid %b before the first edge after rst_n", ray_in_ready,
+                     seg_out_valid));
+    repeat (RESET_CYCLES) @(posedge clk);
+    #0.02;
+    rst_n = 1'b1;
+    ready_percent = 100;
+    wait_quiet(1000, "reset between edges");
+
     // rst_n in each clk cycle while the MBIST run bit crosses
     volume = new_volume(73);
     stream_volume(volume, VOLUME_BEATS, 0, cycle + 2);
@@ -2084,6 +2149,115 @@
     finish_run();
   endtask
 
+  // SWAP BEHIND A PENDING VOLUME
+  // A volume is pending from the cycle of its first beat. The swap is released either by its own acceptance or by
+  // the acceptance of the ray-end record of a ray ahead of it, placed at an offset from the first beat. A swap that
+  // takes effect after the first beat must wait for the volume, which stops after 31 beats, so only the idle limit
+  // ends the wait.
+  localparam int PENDING_BEATS  = 31;
+  localparam int IDLE_SKIP_HELD = IDLE_LIMIT + 4;  // edge after the last beat at which the idle skip is held
+
+  task automatic swap_pending_case(int volume, logic behind_ray, int offset, logic to_idle_limit);
+    logic [127:0] ray;
+    longint       first_cycle;
+    longint       release_cycle;
+    logic         waits;
+    int           swaps_before;
+    string        what;
+
+    if (behind_ray)
+      what = $sformatf("swap behind a ray-end record accepted %0d cycles after the first beat", offset);
+    else
+      what = $sformatf("swap accepted %0d cycles after the first beat", offset);
+    pulse_reset(RESET_CYCLES);
+    wait_cycles(16);
+    first_cycle = cycle + 100;
+    release_cycle = first_cycle + offset;
+    waits = first_cycle < release_cycle + SWAP_EFFECT_CYCLES;
+    swaps_before = swap_records;
+
+    // a swap behind a ray whose ray-end record seg_out_ready holds back
+    if (behind_ray) begin
+      ready_percent = 0;
+      ray = random_ray(random, take_tag());
+      watch_tag = ray[124:109];
+      watch_cycles.delete();
+      send(ray);
+      send(swap_packet());
+    end
+    stream_volume(volume, PENDING_BEATS, 0, first_cycle);
+
+    // The swap, or the ready for the ray-end record, is put in place a quarter cycle after the edge of the cycle
+    // before the release, so that the bench drives it in the release cycle.
+    while (cycle < release_cycle - 1)
+      @(posedge clk);
+    #(period_ns / 4.0);
+    if (behind_ray)
+      ready_percent = 100;
+    else
+      send(swap_packet());
+    wait_until_cycle(release_cycle + 100);
+    if (behind_ray && (watch_cycles.size() != 1 || watch_cycles[0] != release_cycle))
+      fail($sformatf("%s: ray-end record not accepted in cycle %0d alone", what, release_cycle));
+    if (!behind_ray && swap_accept_cycle != release_cycle)
+      fail($sformatf("%s: swap accepted in cycle %0d, planned for %0d", what, swap_accept_cycle, release_cycle));
+    watch_tag = 16'hFFFF;
+
+    // wait or not
+    if (waits && !swap_waiting)
+      fail($sformatf("%s: the model's swap did not wait", what));
+    if (!waits && swap_waiting)
+      fail($sformatf("%s: the model's swap waits", what));
+    if (waits && swap_records != swaps_before)
+      fail($sformatf("%s: swap record %h in cycle %0d, so the swap did not wait for the pending volume", what,
+                     swap_record_data, swap_record_cycle));
+    if (!waits) begin
+      wait_quiet(1000, what);
+      if (swap_records != swaps_before + 1)
+        fail($sformatf("%s: no swap record", what));
+    end
+    if (swap_records == swaps_before)
+      note($sformatf("%s: the swap waits", what));
+    else
+      note($sformatf("%s: the swap went on", what));
+
+    // idle limit: volume-skipped record, then the swap with nothing made rendered
+    // With seg_out_ready high and nothing else waiting, the held record enters the port register one edge later and
+    // is accepted at the edge after that.
+    if (waits && to_idle_limit) begin
+      wait_quiet(IDLE_LIMIT + 1000, what);
+      if (skip_record_data !== skipped_record(SKIP_IDLE) || skip_record_cycle < release_cycle)
+        fail($sformatf("%s: no idle skip record", what));
+      else if (skip_record_cycle - last_beat_cycle != IDLE_SKIP_HELD + 2)
+        fail($sformatf("%s: idle skip record accepted %0d cycles after the last beat, expected %0d", what,
+                       skip_record_cycle - last_beat_cycle, IDLE_SKIP_HELD + 2));
+      if (swap_records != swaps_before + 1 || swap_record_cycle <= skip_record_cycle)
+        fail($sformatf("%s: swap record not sent once after the idle skip record", what));
+      else if (swap_record_data[0] !== 1'b0)
+        fail($sformatf("%s: swap record %h made a volume rendered", what, swap_record_data));
+    end
+  endtask
+
+  task automatic run_swap_pending();
+    int volume;
+
+    watchdog_cycles = 200000;
+    start_run(32'(seed) + 900);
+    volume = new_volume(91);
+
+    // swap accepted, or its ray ended, in the cycle after the first beat
+    swap_pending_case(volume, 1'b0, 1, 1'b1);
+    swap_pending_case(volume, 1'b1, 1, 1'b1);
+
+    // release swept around the first beat, each wait ended by rst_n
+    for (int offset = -2; offset <= 3; offset++) begin
+      swap_pending_case(volume, 1'b0, offset, 1'b0);
+      swap_pending_case(volume, 1'b1, offset, 1'b0);
+    end
+    pulse_reset(RESET_CYCLES);
+    finish_run();
+  endtask
+
   initial begin
     errors = 0;
     if (!$value$plusargs("max_errors=%d", max_errors))
@@ -2098,6 +2272,14 @@
     next_tag = 16'h0100;
     mbist_skips_allowed = 0;
     swap_waiting = 1'b0;
+    swap_release = -1;
+    swap_ready_seen = 1'b0;
+    swap_accept_cycle = -1;
+    swap_records = 0;
+    swap_record_data = '0;
+    swap_record_cycle = -1;
+    skip_record_data = '0;
+    skip_record_cycle = -1;
     swap_rays_before = 0;
     last_beat_cycle = 0;
     idle_abandon_cycle = -1;
@@ -2176,6 +2358,7 @@
     case (test_name)
       "workload":    run_workload();
       "throughput":  run_throughput();
+      "swap_pending": run_swap_pending();
       "mbist":       run_mbist();
       "mbist_fault": run_mbist_fault();
       "mbist_close": run_mbist_close();
