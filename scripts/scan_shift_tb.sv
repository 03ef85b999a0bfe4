// Scan shift through every chain in test_mode, compared with the lengths and inversions of the chain report.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int  MARGIN = 64;

  `include "scan_chains.svh"

  // DESIGN
  logic         clk = 1'b0;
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
  logic         tck = 1'b0;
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

  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // PATTERN
  int longest = 0;
  int shifts;

  function automatic int chain_length(int chain);
    return LENGTHS[16*chain +: 16];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length(chain) > longest)
        longest = chain_length(chain);
    shifts = longest + MARGIN;
  end

  logic [CHAINS-1:0] pattern [0:4095];
  logic [CHAINS-1:0] seen [0:4095];

  // SHIFT
  // scan_in moves on the falling edge, and scan_out is sampled there too, after the rising edge has moved it.
  logic [63:0] captured;
  int          errors = 0;

  initial begin
    {vox_in_valid, vox_in_first, vox_in_data} = '0;
    {ray_in_valid, ray_in_data} = '0;
    seg_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    tap_reset();

    shift_ir(IR_SCAN_MODE);
    shift_dr(64'h1, 1, captured);
    repeat (4) @(posedge clk);

    @(negedge clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < shifts; cycle++) begin
      pattern[cycle] = $urandom;
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    seen[shifts] = scan_out;

    // COMPARE
    // pattern[t] and seen[t] share a falling edge, so a chain of n flops shows pattern[t] in seen[t+n].
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      length = chain_length(chain);
      wrong = 0;
      for (int cycle = length; cycle <= shifts; cycle++)
        if (seen[cycle][chain] !== (pattern[cycle-length][chain] ^ INVERTED[chain])) begin
          if (!wrong)
            $display("scan_shift: chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle,
                     seen[cycle][chain], pattern[cycle-length][chain] ^ INVERTED[chain]);
          wrong++;
        end
      if (wrong) begin
        $display("scan_shift: chain %0d of %0d flops (inversion %0d) wrong in %0d of %0d shifts", chain, length,
                 INVERTED[chain], wrong, shifts - length + 1);
        errors++;
      end
    end
    if (errors) begin
      $display("scan_shift: FAIL, %0d of %0d chains disagree with the report", errors, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS, %0d chains of up to %0d flops, %0d shifts at %0.1f ns", CHAINS, longest, shifts,
             SHIFT_PERIOD);
    $finish;
  end

endmodule
