// TAP ACCESS
// tms and tdi change on the falling edge of tck, and tdo is sampled on the rising edge.
localparam logic [3:0] IR_IDCODE       = 4'b0001;
localparam logic [3:0] IR_SCAN_MODE    = 4'b0010;
localparam logic [3:0] IR_MBIST_CTRL   = 4'b0011;
localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
localparam logic [3:0] IR_BYPASS       = 4'b1111;

task automatic tap_step(input logic mode, input logic data, output logic seen);
  @(negedge tck);
  tms = mode;
  tdi = data;
  @(posedge tck);
  seen = tdo;
endtask

task automatic tap_reset();
  logic seen;
  repeat (5) tap_step(1'b1, 1'b0, seen);
  tap_step(1'b0, 1'b0, seen);
endtask

task automatic shift_ir(input logic [3:0] code);
  logic seen;
  tap_step(1'b1, 1'b0, seen);
  tap_step(1'b1, 1'b0, seen);
  tap_step(1'b0, 1'b0, seen);
  tap_step(1'b0, 1'b0, seen);
  for (int i = 0; i < 4; i++)
    tap_step(i == 3, code[i], seen);
  tap_step(1'b1, 1'b0, seen);
  tap_step(1'b0, 1'b0, seen);
endtask

// The last step leaves Update-DR, which is the tck edge at which the TAP takes the new value.
task automatic shift_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
  logic seen;
  captured = '0;
  tap_step(1'b1, 1'b0, seen);
  tap_step(1'b0, 1'b0, seen);
  tap_step(1'b0, 1'b0, seen);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data[i], seen);
    captured[i] = seen;
  end
  tap_step(1'b1, 1'b0, seen);
  tap_step(1'b0, 1'b0, seen);
endtask
