// Fixed-latency voxel pass-through with the brick sideband.
module vox_pipe (
  input  logic        clk,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [63:0] beat_data,
  input  logic        brick_done,
  input  logic [7:0]  brick_min,
  input  logic [7:0]  brick_max,

  output logic        vox_out_valid,
  output logic        vox_out_first,
  output logic [63:0] vox_out_data,
  output logic        vox_out_brick_last,
  output logic [7:0]  vox_out_brick_min,
  output logic [7:0]  vox_out_brick_max
);

  // STAGES 2 AND 3
  // These stages have no reset. The stage-1 valid is reset, so beats that
  // arrive in reset are dropped and beats already in flight still leave.
  logic        valid2;
  logic        first2;
  logic [63:0] data2;
  logic        valid3;  // placed mid-die
  logic        first3;
  logic [63:0] data3;

  always_ff @(posedge clk) begin
    valid2 <= beat_valid;
    first2 <= beat_first;
    data2  <= beat_data;
    valid3 <= valid2;
    first3 <= first2;
    data3  <= data2;
  end

  // STAGE 4: OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    vox_out_valid      <= valid3;
    vox_out_first      <= first3;
    vox_out_data       <= data3;
    vox_out_brick_last <= brick_done;
    vox_out_brick_min  <= brick_done ? brick_min : 8'd0;
    vox_out_brick_max  <= brick_done ? brick_max : 8'd0;
  end

endmodule
