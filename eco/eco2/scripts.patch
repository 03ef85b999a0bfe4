--- a/scripts/x_after_reset_tb.sv
+++ b/scripts/x_after_reset_tb.sv
@@ -105,10 +105,62 @@
     end
   end
 
+  // PORTS THAT MOVE ONLY AT CLK EDGES
+  // Flop outputs change 20 ps after the edge, so a change of ray_in_ready or seg_out_valid later than 100 ps after a
+  // rising edge of clk came from some other input.
+  localparam real EDGE_WINDOW = 0.1;
+
+  realtime last_rise = 0.0;
+  logic    edges_only = 1'b0;
+  int      off_edge = 0;
+
+  always @(posedge clk)
+    last_rise = $realtime;
+
+  always @(ray_in_ready or seg_out_valid) begin
+    if (edges_only && $realtime - last_rise > EDGE_WINDOW) begin
+      if (!off_edge)
+        $display("x_after_reset: ray_in_ready %b and seg_out_valid %b at %0.3f ns, %0.3f ns after a clk edge",
+                 ray_in_ready, seg_out_valid, $realtime, $realtime - last_rise);
+      off_edge++;
+      errors++;
+    end
+  end
+
   // STIMULUS
   logic [63:0] captured;
   logic [31:0] idcode;
   logic        ray_end_seen = 1'b0;
+  logic        beats_on = 1'b0;
+
+  always @(negedge clk) begin
+    if (beats_on) begin
+      vox_in_valid = 1'b1;
+      vox_in_first = 1'b0;
+      vox_in_data = {$urandom, $urandom};
+    end
+  end
+
+  task automatic offer_ray(input logic [15:0] tag);
+    ray_in_valid = 1'b1;
+    ray_in_data = '0;
+    ray_in_data[124:109] = tag;
+    ray_in_data[95:80] = 16'd1000;
+    ray_in_data[63:48] = 16'd1000;
+    ray_in_data[31:16] = 16'd1000;
+    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
+      @(posedge clk);
+      if (ray_in_ready === 1'b1)
+        break;
+    end
+    if (ray_in_ready !== 1'b1) begin
+      errors++;
+      $display("x_after_reset: the ray was not accepted within 100 cycles");
+    end
+    @(negedge clk);
+    ray_in_valid = 1'b0;
+    ray_in_data = 'x;
+  endtask
 
   always @(posedge clk) begin
     if (checking && seg_out_valid === 1'b1 && seg_out_ready && seg_out_data[63] === 1'b1)
@@ -177,30 +229,66 @@
 
     // ONE RAY WITH NOTHING RENDERED
     // With no rendered volume the ray ends at its first step, so its ray-end record must follow.
-    ray_in_valid = 1'b1;
-    ray_in_data = '0;
-    ray_in_data[124:109] = 16'h0A5C;
-    ray_in_data[95:80] = 16'd1000;
-    ray_in_data[63:48] = 16'd1000;
-    ray_in_data[31:16] = 16'd1000;
+    offer_ray(16'h0A5C);
+    repeat (500) @(posedge clk);
+
+    if (!ray_end_seen) begin
+      errors++;
+      $display("x_after_reset: no ray-end record within 500 cycles of the ray");
+    end
+
+    // RST_N ALONE BETWEEN CLK EDGES
+    // A ray-end record held back by seg_out_ready keeps seg_out_valid high beside ray_in_ready, while beats flow.
+    // rst_n then falls 1 ns after a rising edge of clk. Both outputs must hold until the second rising edge that
+    // samples it low, fall there, and move only at rising edges of clk throughout.
+    seg_out_ready = 1'b0;
+    beats_on = 1'b1;
+    offer_ray(16'h0A5D);
     for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
-      @(posedge clk);
-      if (ray_in_ready === 1'b1)
+      @(negedge clk);
+      if (ray_in_ready === 1'b1 && seg_out_valid === 1'b1)
         break;
     end
-    if (ray_in_ready !== 1'b1) begin
+    if (ray_in_ready !== 1'b1 || seg_out_valid !== 1'b1) begin
       errors++;
-      $display("x_after_reset: the ray was not accepted within 100 cycles");
+      $display("x_after_reset: ray_in_ready %b and seg_out_valid %b, not both high with a ray-end record held",
+               ray_in_ready, seg_out_valid);
     end
-    @(negedge clk);
-    ray_in_valid = 1'b0;
-    ray_in_data = 'x;
-    repeat (500) @(posedge clk);
 
-    if (!ray_end_seen) begin
+    edges_only = 1'b1;
+    @(posedge clk);
+    #1.0 rst_n = 1'b0;
+    #(CLK_PERIOD - 1.01);
+    if (ray_in_ready !== 1'b1 || seg_out_valid !== 1'b1) begin
       errors++;
-      $display("x_after_reset: no ray-end record within 500 cycles of the ray");
+      $display("x_after_reset: ray_in_ready %b and seg_out_valid %b at %0.3f ns, before the first clk edge after rst_n",
+               ray_in_ready, seg_out_valid, $realtime);
+    end
+    @(posedge clk);
+    #(CLK_PERIOD / 2);
+    if (ray_in_ready !== 1'b1 || seg_out_valid !== 1'b1) begin
+      errors++;
+      $display("x_after_reset: ray_in_ready %b and seg_out_valid %b after the first clk edge that samples rst_n low",
+               ray_in_ready, seg_out_valid);
     end
+    @(posedge clk);
+    #(CLK_PERIOD / 2);
+    if (ray_in_ready !== 1'b0 || seg_out_valid !== 1'b0) begin
+      errors++;
+      $display("x_after_reset: ray_in_ready %b and seg_out_valid %b after the second clk edge that samples rst_n low",
+               ray_in_ready, seg_out_valid);
+    end
+    repeat (2) @(posedge clk);
+    #0.1 rst_n = 1'b1;
+    @(negedge clk);
+    beats_on = 1'b0;
+    vox_in_valid = 1'b0;
+    vox_in_data = 'x;
+    seg_out_ready = 1'b1;
+    repeat (20) @(posedge clk);
+    edges_only = 1'b0;
+    if (off_edge)
+      $display("x_after_reset: ray_in_ready or seg_out_valid changed away from a clk edge %0d times", off_edge);
     for (int i = 0; i < OUTPUTS; i++)
       if (unknowns[i])
         $display("x_after_reset: %s unknown in %0d samples", names[i], unknowns[i]);
