// Four-state check that every control output is known after both resets, from an all-X start.
`timescale 1ns/1ps

module x_after_reset_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real TCK_PERIOD = 20.0;

  // DESIGN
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

  `include "tap_access.svh"

  // CLOCKS
  logic clocks_on = 1'b0;

  initial begin
    clk = 1'bx;
    tck = 1'bx;
    wait (clocks_on);
    clk = 1'b0;
    tck = 1'b0;
    fork
      forever #(CLK_PERIOD / 2) clk = ~clk;
      forever #(TCK_PERIOD / 2) tck = ~tck;
    join
  end

  // CHECKS
  // clk outputs are sampled half a period after the edge that moves them, tdo_en and tdo on the rising edge of tck.
  localparam int OUTPUTS = 7;
  localparam int TDO_EN = 5;
  localparam int TDO = 6;

  string names [OUTPUTS];
  int    unknowns [OUTPUTS];
  logic  checking = 1'b0;
  int    samples = 0;
  int    errors = 0;

  initial begin
    names[0] = "ray_in_ready";
    names[1] = "seg_out_valid";
    names[2] = "vox_out_valid";
    names[3] = "vox_out_first";
    names[4] = "vox_out_brick_last";
    names[TDO_EN] = "tdo_en";
    names[TDO] = "tdo while enabled";
    for (int i = 0; i < OUTPUTS; i++)
      unknowns[i] = 0;
  end

  task automatic unknown(int index, logic value);
    if ($isunknown(value)) begin
      if (!unknowns[index])
        $display("x_after_reset: %s is %b at %0.3f ns", names[index], value, $realtime);
      unknowns[index]++;
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      unknown(0, ray_in_ready);
      unknown(1, seg_out_valid);
      unknown(2, vox_out_valid);
      unknown(3, vox_out_first);
      unknown(4, vox_out_brick_last);
    end
  end

  always @(posedge tck) begin
    if (checking) begin
      unknown(TDO_EN, tdo_en);
      if (tdo_en !== 1'b0)
        unknown(TDO, tdo);
    end
  end

  // STIMULUS
  logic [63:0] captured;
  logic [31:0] idcode;
  logic        ray_end_seen = 1'b0;

  always @(posedge clk) begin
    if (checking && seg_out_valid === 1'b1 && seg_out_ready && seg_out_data[63] === 1'b1)
      ray_end_seen <= 1'b1;
  end

  initial begin
    if (!$value$plusargs("idcode=%h", idcode)) begin
      $display("x_after_reset: FAIL, no +idcode=HEX from the TAP's RTL");
      $fatal(1);
    end
    {rst_n, trst_n, tms, tdi, scan_en, scan_in} = 'x;
    {vox_in_valid, vox_in_first, vox_in_data} = 'x;
    {ray_in_valid, ray_in_data, seg_out_ready} = 'x;
    #5;

    // BOTH RESETS AT THEIR MINIMUM LENGTH
    // rst_n is held for four clk cycles and trst_n for one tck period, from the same instant.
    // Data buses stay unknown while their valid is low.
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    vox_in_valid = 1'b0;
    vox_in_first = 1'b0;
    ray_in_valid = 1'b0;
    seg_out_ready = 1'b1;
    clocks_on = 1'b1;
    fork
      begin
        repeat (4) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        #(TCK_PERIOD) trst_n = 1'b1;
      end
    join
    @(posedge clk);
    checking = 1'b1;

    // IDLE
    repeat (100) @(posedge clk);

    // TAP READS
    tap_reset();
    shift_dr('0, 32, captured);
    if (captured[31:0] !== idcode) begin
      errors++;
      $display("x_after_reset: IDCODE read %h, the RTL declares %h", captured[31:0], idcode);
    end
    shift_ir(IR_BYPASS);
    shift_dr(64'h1, 2, captured);

    // VOXEL BEATS
    @(negedge clk);
    for (int beat = 0; beat < 16; beat++) begin
      vox_in_valid = 1'b1;
      vox_in_first = (beat == 0);
      vox_in_data = {$urandom, $urandom};
      @(negedge clk);
    end
    vox_in_valid = 1'b0;
    vox_in_first = 1'b0;
    vox_in_data = 'x;

    // ONE RAY WITH NOTHING RENDERED
    // With no rendered volume the ray ends at its first step, so its ray-end record must follow.
    ray_in_valid = 1'b1;
    ray_in_data = '0;
    ray_in_data[124:109] = 16'h0A5C;
    ray_in_data[95:80] = 16'd1000;
    ray_in_data[63:48] = 16'd1000;
    ray_in_data[31:16] = 16'd1000;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge clk);
      if (ray_in_ready === 1'b1)
        break;
    end
    if (ray_in_ready !== 1'b1) begin
      errors++;
      $display("x_after_reset: the ray was not accepted within 100 cycles");
    end
    @(negedge clk);
    ray_in_valid = 1'b0;
    ray_in_data = 'x;
    repeat (500) @(posedge clk);

    if (!ray_end_seen) begin
      errors++;
      $display("x_after_reset: no ray-end record within 500 cycles of the ray");
    end
    for (int i = 0; i < OUTPUTS; i++)
      if (unknowns[i])
        $display("x_after_reset: %s unknown in %0d samples", names[i], unknowns[i]);
    if (errors) begin
      $display("x_after_reset: FAIL, %0d unknown or wrong values in %0d clk samples", errors, samples);
      $fatal(1);
    end
    $display("x_after_reset: PASS, control outputs known in all %0d clk samples after both resets", samples);
    $finish;
  end

  initial begin
    #20000;
    $display("x_after_reset: FAIL, time-out");
    $fatal(1);
  end

endmodule
