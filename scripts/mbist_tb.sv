// MBIST protocol played through the TAP on a netlist, one tck cycle per line of scripts/svf_vectors.py.
`timescale 1ns/1ps

module mbist_tb #(
  parameter int MACROS = 10
);

  import macro_fault_pkg::set_fault;

  localparam real CLK_PERIOD = 1.176;
  localparam int  CYCLE_LIMIT = 40000;
  localparam int  FLAGS = 3;  // done, aborted and busy ahead of the fail bits
  localparam int  STATUS_W = FLAGS + MACROS;
  localparam int  REPORTED = 5;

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

  always #(CLK_PERIOD / 2) clk = ~clk;

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DONE
  // mbist_done is the top-level net that the TAP synchronizes, so the run is timed where it ends, not where it is read.
  longint done_cycle = -1;

  always @(posedge dut.mbist_done)
    if (done_cycle < 0 && rst_n === 1'b1 && dut.mbist_done === 1'b1)
      done_cycle = cycle;

  // ACTIVITY DUMP
  // +vcd=FILE dumps the design and its cells' ports over +vcd_cycles= clk cycles (3000 by default), from +vcd_skip=
  // cycles (1000 by default) after mbist_req rises, which keeps the window inside the march. The cells' ports are
  // dumped because STA annotates activity on pins, and the only pins of a flat netlist's top are its ports.
  initial begin
    string vcd_file;
    int    vcd_skip;
    int    vcd_cycles;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("vcd_skip=%d", vcd_skip))
        vcd_skip = 1000;
      if (!$value$plusargs("vcd_cycles=%d", vcd_cycles))
        vcd_cycles = 3000;
      wait (rst_n === 1'b1 && dut.mbist_req === 1'b1);
      repeat (vcd_skip) @(posedge clk);
      $dumpfile(vcd_file);
      $dumpvars(2, dut);
      repeat (vcd_cycles) @(posedge clk);
      $dumpoff;
      $display("mbist_netlist: activity dumped to %s over clk cycles %0d to %0d after mbist_req rose, done %s",
               vcd_file, vcd_skip, vcd_skip + vcd_cycles, done_cycle < 0 ? "not yet risen" : "already risen");
    end
  end

  // PLANTED FAULTS
  // One path may match several macros, and each one that it matches gets the fault.
  string                 fault_path;
  int                    fault_bit;
  string                 fault_list;
  logic [MACROS-1:0]     faulty;

  initial begin
    faulty = '0;
    if ($value$plusargs("fault_path=%s", fault_path)) begin
      if (!$value$plusargs("fault_bit=%d", fault_bit))
        fault_bit = 0;
      set_fault(fault_path, fault_bit);
      $display("mbist_netlist: read bit %0d of every macro matching %s stuck at 1", fault_bit, fault_path);
    end
    if ($value$plusargs("expect_fail=%s", fault_list)) begin
      int number;
      number = 0;
      for (int i = 0; i <= fault_list.len(); i++) begin
        if (i == fault_list.len() || fault_list[i] == ",") begin
          if (number >= MACROS) begin
            $display("mbist_netlist: FAIL, +expect_fail names macro %0d of %0d", number, MACROS);
            $fatal(1);
          end
          faulty[number] = 1'b1;
          number = 0;
        end else begin
          number = number * 10 + (fault_list[i] - "0");
        end
      end
    end
  end

  // PLAYBACK
  // Each line is one tck cycle: trst_n, tms and tdi are driven with tck low, tdo is strobed just before tck rises,
  // and tck falls at the end of the period.
  int          file;
  int          period_ps;
  string       label;
  int          line_trst;
  int          line_tms;
  int          line_tdi;
  string       line_expected;
  int          line_update;
  int          line_scan;
  int          line_bit;
  int          line_source;
  longint      updates [$];
  int          other_errors = 0;
  int          compared = 0;
  int          status_scan = 0;
  int          status_length = 0;
  int          status_line = 0;
  logic [63:0] status_seen;
  logic [63:0] status_expected;
  logic [63:0] status_mask;

  task automatic play(output int cycles);
    real period;
    logic seen;
    period = period_ps / 1000.0;
    cycles = 0;
    while ($fscanf(file, "%d %d %d %s %d %d %d %d\n", line_trst, line_tms, line_tdi, line_expected, line_update,
                   line_scan, line_bit, line_source) == 8) begin
      trst_n = line_trst[0];
      tms = line_tms[0];
      tdi = line_tdi[0];
      #(0.4 * period);
      seen = tdo;
      #(0.1 * period);
      tck = 1'b1;
      if (line_update)
        updates.push_back(cycle);
      #(0.5 * period);
      tck = 1'b0;
      cycles++;

      if (line_scan != status_scan && line_expected != "-") begin
        // A later scan with compares takes over as the status read, and the one before is judged on its own.
        for (int bit_index = 0; bit_index < status_length; bit_index++)
          if (status_mask[bit_index] && status_seen[bit_index] !== status_expected[bit_index]) begin
            if (other_errors < REPORTED)
              $display("mbist_netlist: tdo bit %0d of the scan at line %0d is %b, the protocol expects %b", bit_index,
                       status_line, status_seen[bit_index], status_expected[bit_index]);
            other_errors++;
          end
        status_scan = line_scan;
        status_length = 0;
        status_line = line_source;
        status_seen = 'x;
        status_expected = '0;
        status_mask = '0;
      end
      if (line_bit >= 64) begin
        $display("mbist_netlist: FAIL, the scan at line %0d is longer than 64 bits", line_source);
        $fatal(1);
      end
      if (line_scan == status_scan && line_scan != 0) begin
        status_length = line_bit + 1;
        status_seen[line_bit] = seen;
        if (line_expected != "-") begin
          compared++;
          status_mask[line_bit] = 1'b1;
          status_expected[line_bit] = (line_expected == "1");
        end
      end
    end
  endtask

  // RUN
  logic [MACROS-1:0] fail_seen;
  logic [MACROS-1:0] fail_expected;
  logic [FLAGS-1:0]  flags_mask;
  longint            start;
  longint            cycles;
  int                tck_cycles;
  int                errors;

  initial begin
    string path;
    {vox_in_valid, vox_in_first, vox_in_data} = '0;
    {ray_in_valid, ray_in_data} = '0;
    seg_out_ready = 1'b1;
    {scan_en, scan_in} = '0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (8) @(posedge clk);

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("mbist_netlist: FAIL, no +vectors= file");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0 || $fscanf(file, "%s %d\n", label, period_ps) != 2 || label != "period_ps") begin
      $display("mbist_netlist: FAIL, %s does not start with the tck period", path);
      $fatal(1);
    end
    play(tck_cycles);
    if (!$feof(file)) begin
      $display("mbist_netlist: FAIL, %s has a line that cannot be read after %0d tck cycles", path, tck_cycles);
      $fatal(1);
    end

    // VERDICT
    // The last scan with compares is the read of MBIST_STATUS. A planted fault must set exactly the fail bits of the
    // macros that it matches, which the protocol expects clear.
    errors = other_errors;
    if (other_errors)
      $display("mbist_netlist: FAIL, %0d tdo bits of earlier scans differ from the protocol", other_errors);
    if (done_cycle < 0) begin
      $display("mbist_netlist: FAIL, mbist_done did not rise in %0d tck cycles", tck_cycles);
      $fatal(1);
    end
    start = -1;
    foreach (updates[i])
      if (updates[i] <= done_cycle)
        start = updates[i];
    cycles = done_cycle - start;
    $display("mbist_netlist: done rose %0d clk cycles after the Update-DR before it", cycles);
    if (start < 0 || cycles > CYCLE_LIMIT) begin
      $display("mbist_netlist: FAIL, the run is not bounded by %0d clk cycles", CYCLE_LIMIT);
      errors++;
    end

    if (status_length != STATUS_W) begin
      $display("mbist_netlist: FAIL, the protocol reads %0d bits of MBIST_STATUS at line %0d, %0d macros need %0d",
               status_length, status_line, MACROS, STATUS_W);
      $fatal(1);
    end
    $display("mbist_netlist: MBIST_STATUS %b read at line %0d, the protocol expects %b under mask %b",
             status_seen[STATUS_W-1:0], status_line, status_expected[STATUS_W-1:0], status_mask[STATUS_W-1:0]);
    flags_mask = status_mask[FLAGS-1:0];
    if ((status_seen[FLAGS-1:0] & flags_mask) !== (status_expected[FLAGS-1:0] & flags_mask)) begin
      $display("mbist_netlist: FAIL, MBIST_STATUS flags (busy, aborted, done) %b, the protocol expects %b",
               status_seen[FLAGS-1:0], status_expected[FLAGS-1:0]);
      errors++;
    end
    fail_seen = status_seen[FLAGS +: MACROS];
    fail_expected = status_expected[FLAGS +: MACROS] | faulty;
    for (int k = 0; k < MACROS; k++)
      if (faulty[k] && !status_mask[FLAGS + k]) begin
        $display("mbist_netlist: FAIL, the protocol does not compare the fail bit of macro %0d", k);
        errors++;
      end
    if ((fail_seen & status_mask[FLAGS +: MACROS]) !== (fail_expected & status_mask[FLAGS +: MACROS])) begin
      for (int k = 0; k < MACROS; k++)
        if (fail_seen[k] !== fail_expected[k])
          $display("mbist_netlist: macro %0d fail bit %b, expected %b", k, fail_seen[k], fail_expected[k]);
      $display("mbist_netlist: FAIL, fail bits %b, expected %b", fail_seen, fail_expected);
      errors++;
    end
    if (errors)
      $fatal(1);
    $display("mbist_netlist: PASS, %0d macros, fail bits %b, done %0d clk cycles after the run bit's Update-DR, %0d tdo bits in %0d tck cycles as the protocol gives",
             MACROS, fail_seen, cycles, compared, tck_cycles);
    $finish;
  end

endmodule
