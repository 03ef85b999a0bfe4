diff --git a/model/rhea_model_pkg.sv b/model/rhea_model_pkg.sv
index d9ebb71..aae02c0 100644
--- a/model/rhea_model_pkg.sv
+++ b/model/rhea_model_pkg.sv
@@ -7,6 +7,9 @@ package rhea_model_pkg;
   localparam int BEATS_PER_BRICK = 512;
   localparam int BEATS_PER_GROUP = 8 * BEATS_PER_BRICK;
   localparam int VOLUME_BEATS    = BRICKS * BEATS_PER_BRICK;
+  localparam int LOST_BIT        = 31;   // lost flag of volume-complete and volume-skipped records
+  localparam int HOLD_COMPLETE   = 8;    // edges from the sampled beat to the holding register
+  localparam int HOLD_SKIPPED    = 4;
 
   // RECORDS
 
@@ -27,12 +30,13 @@ package rhea_model_pkg;
     return {1'b0, REC_SWAP, 16'd0, 12'd0, 30'd0, slot, made};
   endfunction
 
-  function automatic logic [63:0] complete_record(logic slot, logic [7:0] maximum, logic [7:0] minimum);
-    return {1'b0, REC_COMPLETE, 16'd0, 12'd0, 15'd0, slot, maximum, minimum};
+  function automatic logic [63:0] complete_record(logic slot, logic [7:0] maximum, logic [7:0] minimum,
+                                                  logic lost = 1'b0);
+    return {1'b0, REC_COMPLETE, 16'd0, 12'd0, lost, 14'd0, slot, maximum, minimum};
   endfunction
 
-  function automatic logic [63:0] skipped_record(logic [1:0] reason);
-    return {1'b0, REC_SKIPPED, 16'd0, 12'd0, 30'd0, reason};
+  function automatic logic [63:0] skipped_record(logic [1:0] reason, logic lost = 1'b0);
+    return {1'b0, REC_SKIPPED, 16'd0, 12'd0, lost, 29'd0, reason};
   endfunction
 
   function automatic logic [63:0] ignored_record(logic [2:0] kind, logic [2:0] mask);
@@ -356,6 +360,11 @@ package rhea_model_pkg;
     STREAM_SKIPPED    // no slot was free, the rest of the volume is ignored
   } stream_state_t;
 
+  typedef struct {
+    logic [63:0] data;    // record as the event arose, lost flag clear
+    longint      held;    // edge at which it reaches its holding register
+  } builder_event_t;
+
   // Slot states follow the beats that the bench sends. The bench calls first_beat, claim and
   // last_beat at the beats where they happen and keeps swaps away from those moments, so the
   // few cycles that the builder takes do not change any outcome.
@@ -369,9 +378,11 @@ package rhea_model_pkg;
     stream_state_t stream;
     volume_model   stream_volume;
     logic          stream_slot;
-    logic [63:0]   events [$];   // builder records, in the order they arise
+    builder_event_t events [$];  // builder records, in the order they arise
+    longint        now;          // cycle of the beat behind the calls, set by the bench
 
     function new();
+      now = 0;
       clear();
     endfunction
 
@@ -390,6 +401,60 @@ package rhea_model_pkg;
       stream_slot    = 1'b0;
     endfunction
 
+    // The beat of cycle now is sampled at edge now + 1.
+    function void add_event(logic [63:0] record);
+      builder_event_t item;
+      item.data = record;
+      item.held = now + 1 + (record[62:60] == REC_COMPLETE ? HOLD_COMPLETE : HOLD_SKIPPED);
+      events.push_back(item);
+    endfunction
+
+    // A builder record has left on seg_out. Records of one kind leave in the order in which their
+    // events arose, so the events of that kind queued ahead of the one that left were replaced in
+    // the holder and never sent, and the record carries the lost flag exactly when there are any.
+    // Among equal records a flagged one is the newest event held before the edge at which the
+    // record entered the port register (shown), since the holder keeps the last event that reached
+    // it. Returns the number of replaced events, or -1 when no event explains the record.
+    function int record_sent(logic [63:0] record, longint shown);
+      logic [2:0] kind;
+      int         position;
+      int         match;
+      int         ahead;
+      int         index;
+      int         removed;
+
+      kind     = record[62:60];
+      position = 0;
+      match    = -1;
+      ahead    = 0;
+      foreach (events[i])
+        if (events[i].data[62:60] == kind) begin
+          if (events[i].data == (record & ~(64'd1 << LOST_BIT)) && (position > 0) == record[LOST_BIT]
+              && (match < 0 || events[i].held < shown)) begin
+            match = i;
+            ahead = position;
+          end
+          if (!record[LOST_BIT])
+            break;
+          position++;
+        end
+      if (match < 0)
+        return -1;
+
+      // drop the replaced events and the one sent
+      index   = 0;
+      removed = 0;
+      while (removed <= ahead) begin
+        if (events[index].data[62:60] == kind) begin
+          events.delete(index);
+          removed++;
+        end else begin
+          index++;
+        end
+      end
+      return ahead;
+    endfunction
+
     function volume_model rendered();
       return rendered_valid ? volume[rendered_slot] : null;
     endfunction
@@ -398,7 +463,7 @@ package rhea_model_pkg;
       if (stream == STREAM_BUILDING) begin
         state[stream_slot]  = SLOT_FREE;
         volume[stream_slot] = null;
-        events.push_back(skipped_record(SKIP_CUT_SHORT));
+        add_event(skipped_record(SKIP_CUT_SHORT));
       end
       stream        = STREAM_PENDING;
       stream_volume = next;
@@ -415,7 +480,7 @@ package rhea_model_pkg;
         stream = STREAM_BUILDING;
       end else begin
         stream = STREAM_SKIPPED;
-        events.push_back(skipped_record(SKIP_NO_SLOT));
+        add_event(skipped_record(SKIP_NO_SLOT));
       end
     endfunction
 
@@ -425,7 +490,7 @@ package rhea_model_pkg;
         state[stream_slot] = SLOT_COMPLETE;
         completions++;
         completed_at[stream_slot] = completions;
-        events.push_back(complete_record(stream_slot, stream_volume.root_max, stream_volume.root_min));
+        add_event(complete_record(stream_slot, stream_volume.root_max, stream_volume.root_min));
       end
       stream        = STREAM_IDLE;
       stream_volume = null;
@@ -447,10 +512,11 @@ package rhea_model_pkg;
           newest = s;
       if (newest < 0)
         return swap_record(1'b0, 1'b0);
-      if (rendered_valid) begin
-        state[rendered_slot]  = SLOT_FREE;
-        volume[rendered_slot] = null;
-      end
+      for (int s = 0; s < 2; s++)
+        if (s != newest && (state[s] == SLOT_COMPLETE || state[s] == SLOT_RENDERING)) begin
+          state[s]  = SLOT_FREE;
+          volume[s] = null;
+        end
       state[newest]  = SLOT_RENDERING;
       rendered_valid = 1'b1;
       rendered_slot  = 1'(newest);
@@ -463,7 +529,7 @@ package rhea_model_pkg;
         state[stream_slot]  = SLOT_FREE;
         volume[stream_slot] = null;
       end
-      events.push_back(skipped_record(SKIP_IDLE));
+      add_event(skipped_record(SKIP_IDLE));
       stream        = STREAM_IDLE;
       stream_volume = null;
     endfunction
