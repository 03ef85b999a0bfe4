// Voxel input registers with the beat and brick counters.
module vox_ingress (
  input  logic        clk,
  input  logic        rst,

  input  logic        vox_in_valid,
  input  logic        vox_in_first,
  input  logic [63:0] vox_in_data,

  output logic        beat_valid,
  output logic        beat_first,
  output logic [63:0] beat_data,
  output logic        beat_brick_last,
  output logic [11:0] beat_brick
);

  // BEAT POSITION
  logic        aligned;   // a vox_in_first has been seen since reset
  logic [20:0] position;  // index of the next beat in the volume
  logic [20:0] position_next;
  logic        brick_closing;

  assign position_next = position + 21'd1;
  assign brick_closing = vox_in_valid & ~vox_in_first & aligned & (&position[8:0]);

  always_ff @(posedge clk) begin
    if (vox_in_valid) begin
      if (vox_in_first)
        position <= 21'd1;
      else
        position <= position_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      aligned <= 1'b0;
    else if (vox_in_valid & vox_in_first)
      aligned <= 1'b1;
  end

  // STAGE 1 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid      <= 1'b0;
      beat_brick_last <= 1'b0;
    end else begin
      beat_valid      <= vox_in_valid;
      beat_brick_last <= brick_closing;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= vox_in_first;
    beat_data  <= vox_in_data;
  end

  // The brick number is loaded on the brick's last beat and then held, so the
  // builder can address its group writes from it for the next 511 beats.
  always_ff @(posedge clk) begin
    if (brick_closing)
      beat_brick <= position[20:9];
  end

endmodule
