// MBIST run through the TAP on a netlist, timed in clk cycles and judged on the published fail bits.
`timescale 1ns/1ps

module mbist_tb #(
  parameter int MACROS = 10
);

  import macro_fault_pkg::set_fault;

  localparam real CLK_PERIOD = 1.176;
  localparam real TCK_PERIOD = 20.0;
  localparam int  CYCLE_LIMIT = 40000;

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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // MACRO FAULT AND EXPECTED RESULT
  string       fault_path;
  int          fault_bit;
  int          expect_fail;
  logic [63:0] expected;

  initial begin
    if ($value$plusargs("fault_path=%s", fault_path)) begin
      if (!$value$plusargs("fault_bit=%d", fault_bit))
        fault_bit = 0;
      set_fault(fault_path, fault_bit);
      $display("mbist_netlist: read bit %0d of %s stuck at 1", fault_bit, fault_path);
    end
    expected = '0;
    if ($value$plusargs("expect_fail=%d", expect_fail))
      expected[expect_fail] = 1'b1;
  end

  // RUN
  logic [63:0] status;
  logic [63:0] fail_bits;
  longint      start;
  longint      cycles;

  initial begin
    {vox_in_valid, vox_in_first, vox_in_data} = '0;
    {ray_in_valid, ray_in_data} = '0;
    seg_out_ready = 1'b1;
    {scan_en, scan_in} = '0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(2 * TCK_PERIOD);
    trst_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;
    tap_reset();

    // Cycles count from the tck edge that leaves Update-DR with run = 1.
    shift_ir(IR_MBIST_CTRL);
    shift_dr(64'h1, 1, status);
    start = cycle;

    shift_ir(IR_MBIST_STATUS);
    do begin
      shift_dr('0, MACROS + 3, status);
      cycles = cycle - start;
      if (cycles > CYCLE_LIMIT) begin
        $display("mbist_netlist: FAIL, no result after %0d clk cycles, status %b", cycles, status[MACROS+2:0]);
        $fatal(1);
      end
    end while (status[1:0] === 2'b00);

    fail_bits = status >> 3;
    $display("mbist_netlist: MBIST_STATUS %b read back %0d clk cycles after the run bit's Update-DR",
             status[MACROS+2:0], cycles);
    if (status[2:0] !== 3'b001) begin
      $display("mbist_netlist: FAIL, done/aborted/busy %b, expected done only", status[2:0]);
      $fatal(1);
    end
    for (int k = 0; k < MACROS; k++)
      if (fail_bits[k] !== expected[k])
        $display("mbist_netlist: macro %0d fail bit %b, expected %b", k, fail_bits[k], expected[k]);
    if (fail_bits[MACROS-1:0] !== expected[MACROS-1:0]) begin
      $display("mbist_netlist: FAIL, fail bits %b, expected %b", fail_bits[MACROS-1:0], expected[MACROS-1:0]);
      $fatal(1);
    end
    $display("mbist_netlist: PASS, %0d macros, fail bits %b, %0d clk cycles", MACROS, fail_bits[MACROS-1:0], cycles);
    $finish;
  end

endmodule
