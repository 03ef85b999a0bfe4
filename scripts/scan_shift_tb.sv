// Scan protocol played on a netlist from the timed events that scripts/stil_vectors.py reads out of the STIL file.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int REPORTED = 5;  // mismatches printed in full

  // DESIGN
  wire         clk;
  wire         rst_n;
  wire         vox_in_valid;
  wire         vox_in_first;
  wire [63:0]  vox_in_data;
  wire         ray_in_valid;
  wire         ray_in_ready;
  wire [127:0] ray_in_data;
  wire         vox_out_valid;
  wire         vox_out_first;
  wire [63:0]  vox_out_data;
  wire         vox_out_brick_last;
  wire [7:0]   vox_out_brick_min;
  wire [7:0]   vox_out_brick_max;
  wire         seg_out_valid;
  wire         seg_out_ready;
  wire [63:0]  seg_out_data;
  wire         tck;
  wire         trst_n;
  wire         tms;
  wire         tdi;
  wire         tdo;
  wire         tdo_en;
  wire         scan_en;
  wire [15:0]  scan_in;
  wire [15:0]  scan_out;

  rhea_ess dut (.*);

  `include "protocol.svh"

  // EVENT FILE
  // D drives every input, S strobes the outputs, C compares every scan cell and E ends. Each line waits its delay in
  // ps after the line before.
  string kind;
  string values;
  int    delay;
  int    file;

  function automatic logic level(byte character);
    case (character)
      "0":     return 1'b0;
      "1":     return 1'b1;
      default: return 1'bx;
    endcase
  endfunction

  // CHECKS
  int strobes = 0;
  int compared = 0;
  int strobe_errors = 0;
  int output_errors [OUTPUTS];
  int cells_compared = 0;
  int cell_errors = 0;
  int loads = 0;

  // ACTIVITY DUMP
  // +vcd=FILE dumps the design and its cells' ports from the end of load +vcd_after_load= (1 by default) to the end of
  // the run. The first load is left out because it shifts out flops that no load has set yet. The cells' ports are
  // dumped because STA annotates activity on pins, and the only pins of a flat netlist's top are its ports.
  initial begin
    string vcd_file;
    int    vcd_after_load;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("vcd_after_load=%d", vcd_after_load))
        vcd_after_load = 1;
      wait (loads == vcd_after_load);
      $dumpfile(vcd_file);
      $dumpvars(2, dut);
      $display("scan_shift: activity dumped to %s from %0.3f ns", vcd_file, $realtime);
    end
  end

  task automatic strobe();
    strobes++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (values[index] == "-")
        continue;
      compared++;
      if (observed[index] !== level(values[index])) begin
        if (strobe_errors < REPORTED)
          $display("scan_shift: %s is %b at %0.3f ns, the protocol expects %s", output_name[index], observed[index],
                   $realtime, values.substr(index, index));
        strobe_errors++;
        output_errors[index]++;
      end
    end
  endtask

  task automatic compare_cells();
    loads++;
    for (int index = 0; index < SCAN_CELLS; index++) begin
      if (values[index] == "-")
        continue;
      cells_compared++;
      if (cell_state[index] !== level(values[index])) begin
        if (cell_errors < REPORTED)
          $display("scan_shift: after load %0d, cell %s holds %b, the protocol loads %s", loads, cell_name[index],
                   cell_state[index], values.substr(index, index));
        cell_errors++;
      end
    end
  endtask

  // PLAYBACK
  initial begin
    string path;
    int    fields;
    logic  ended;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("scan_shift: FAIL, no +vectors= file");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot open %s", path);
      $fatal(1);
    end
    for (int index = 0; index < OUTPUTS; index++)
      output_errors[index] = 0;
    ended = 1'b0;

    while (!ended) begin
      fields = $fscanf(file, "%s %d %s\n", kind, delay, values);
      if (fields != 3) begin
        $display("scan_shift: FAIL, %s ends without an E line", path);
        $fatal(1);
      end
      #(delay / 1000.0);
      if (kind == "D") begin
        if (values.len() != INPUTS) begin
          $display("scan_shift: FAIL, a D line of %s has %0d values for %0d inputs", path, values.len(), INPUTS);
          $fatal(1);
        end
        for (int index = 0; index < INPUTS; index++)
          drive[index] = level(values[index]);
      end else if (kind == "S") begin
        strobe();
      end else if (kind == "C") begin
        compare_cells();
      end else if (kind == "E") begin
        ended = 1'b1;
      end else begin
        $display("scan_shift: FAIL, %s has a line of kind %s", path, kind);
        $fatal(1);
      end
    end

    // VERDICT
    for (int index = 0; index < OUTPUTS; index++)
      if (output_errors[index])
        $display("scan_shift: %s differs from the protocol in %0d strobes", output_name[index], output_errors[index]);
    if (strobe_errors)
      $display("scan_shift: FAIL, %0d of %0d output strobes differ from the protocol", strobe_errors, compared);
    if (cell_errors)
      $display("scan_shift: FAIL, %0d of %0d scan cell states differ from what the protocol loads", cell_errors,
               cells_compared);
    if (compared == 0 || cells_compared == 0)
      $display("scan_shift: FAIL, the protocol compares %0d outputs and %0d cell states", compared, cells_compared);
    if (strobe_errors || cell_errors || compared == 0 || cells_compared == 0)
      $fatal(1);
    $display("scan_shift: PASS, %0d output compares in %0d strobes and %0d cell states in %0d loads as the protocol gives",
             compared, strobes, cells_compared, loads);
    $finish;
  end

endmodule
