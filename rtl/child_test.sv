// Interval and occupancy test of one child of the current node.
module child_test (
  input  logic [15:0] low_x,
  input  logic [15:0] low_y,
  input  logic [15:0] low_z,
  input  logic [15:0] high_x,
  input  logic [15:0] high_y,
  input  logic [15:0] high_z,
  input  logic [15:0] progress,
  input  logic [15:0] node,          // {max, min}
  input  logic [63:0] cfg_low,
  input  logic [63:0] cfg_high,
  input  logic [7:0]  cfg_enable,
  input  logic        render_valid,
  output logic [15:0] t_entry,
  output logic [15:0] t_exit,
  output logic        hit_ahead,
  output logic        occupied
);

  // ENTRY AND EXIT
  logic low_x_ge_y;
  logic low_x_ge_z;
  logic low_y_ge_z;
  logic high_x_le_y;
  logic high_x_le_z;
  logic high_y_le_z;

  assign low_x_ge_y  = $signed(low_x) >= $signed(low_y);
  assign low_x_ge_z  = $signed(low_x) >= $signed(low_z);
  assign low_y_ge_z  = $signed(low_y) >= $signed(low_z);
  assign high_x_le_y = $signed(high_x) <= $signed(high_y);
  assign high_x_le_z = $signed(high_x) <= $signed(high_z);
  assign high_y_le_z = $signed(high_y) <= $signed(high_z);

  assign t_entry = (low_x_ge_y & low_x_ge_z) ? low_x : (low_y_ge_z ? low_y : low_z);
  assign t_exit  = (high_x_le_y & high_x_le_z) ? high_x : (high_y_le_z ? high_y : high_z);

  // Hit and ahead compare every low end with every high end, and every high end with the
  // progress, so neither waits for the entry and exit selection.
  logic [8:0] low_below_high;
  logic [2:0] high_ahead;

  assign low_below_high[0] = $signed(low_x) < $signed(high_x);
  assign low_below_high[1] = $signed(low_x) < $signed(high_y);
  assign low_below_high[2] = $signed(low_x) < $signed(high_z);
  assign low_below_high[3] = $signed(low_y) < $signed(high_x);
  assign low_below_high[4] = $signed(low_y) < $signed(high_y);
  assign low_below_high[5] = $signed(low_y) < $signed(high_z);
  assign low_below_high[6] = $signed(low_z) < $signed(high_x);
  assign low_below_high[7] = $signed(low_z) < $signed(high_y);
  assign low_below_high[8] = $signed(low_z) < $signed(high_z);

  assign high_ahead[0] = $signed(high_x) > $signed(progress);
  assign high_ahead[1] = $signed(high_y) > $signed(progress);
  assign high_ahead[2] = $signed(high_z) > $signed(progress);

  assign hit_ahead = (&low_below_high) & (&high_ahead);

  // OCCUPANCY
  logic [7:0] interval_hit;

  for (genvar k = 0; k < 8; k++) begin : gen_interval
    assign interval_hit[k] = cfg_enable[k] & (node[7:0] <= cfg_high[8*k +: 8]) & (node[15:8] >= cfg_low[8*k +: 8]);
  end

  assign occupied = render_valid & (|interval_hit);

endmodule
