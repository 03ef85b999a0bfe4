// Eight-voxel min-max tree and brick accumulator.
module minmax_reducer (
  input  logic        clk,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [63:0] beat_data,
  input  logic        beat_brick_last,
  input  logic [11:0] beat_brick,

  output logic        fold_valid,
  output logic        fold_first,
  output logic        brick_done,
  output logic [11:0] brick_num,
  output logic [7:0]  brick_min,
  output logic [7:0]  brick_max
);

  // PAIRWISE COMPARE
  function automatic logic [7:0] smaller(input logic [7:0] a, input logic [7:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  // STAGE 2: EIGHT VOXELS TO TWO
  logic [7:0] quad_min [2];
  logic [7:0] quad_max [2];

  for (genvar half = 0; half < 2; half++) begin : gen_quad
    logic [7:0] pair_min [2];
    logic [7:0] pair_max [2];

    for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
      localparam int LOW = 32 * half + 16 * pair;
      assign pair_min[pair] = smaller(beat_data[LOW +: 8], beat_data[LOW + 8 +: 8]);
      assign pair_max[pair] = larger(beat_data[LOW +: 8], beat_data[LOW + 8 +: 8]);
    end

    assign quad_min[half] = smaller(pair_min[0], pair_min[1]);
    assign quad_max[half] = larger(pair_max[0], pair_max[1]);
  end

  logic       valid2;
  logic       first2;
  logic       last2;
  logic [7:0] min2 [2];
  logic [7:0] max2 [2];

  always_ff @(posedge clk) begin
    valid2 <= beat_valid;
    first2 <= beat_valid & beat_first;
    last2  <= beat_valid & beat_brick_last;
    min2   <= quad_min;
    max2   <= quad_max;
  end

  // STAGE 3: FOLD INTO THE BRICK
  logic       sealed;  // the accumulator holds a finished brick
  logic       restart;
  logic [7:0] held_min;
  logic [7:0] held_max;
  logic [7:0] fold_min;
  logic [7:0] fold_max;

  // A restart swaps the held values for the neutral ones, so the three-way
  // compare stays one level deep behind the flops.
  assign restart  = first2 | sealed;
  assign held_min = restart ? 8'hFF : brick_min;
  assign held_max = restart ? 8'h00 : brick_max;

  always_comb begin
    if (min2[0] <= min2[1] && min2[0] <= held_min)
      fold_min = min2[0];
    else if (min2[1] <= held_min)
      fold_min = min2[1];
    else
      fold_min = held_min;

    if (max2[0] >= max2[1] && max2[0] >= held_max)
      fold_max = max2[0];
    else if (max2[1] >= held_max)
      fold_max = max2[1];
    else
      fold_max = held_max;
  end

  always_ff @(posedge clk) begin
    fold_valid <= valid2;
    fold_first <= first2;
    brick_done <= last2;
    if (valid2) begin
      sealed    <= last2;
      brick_min <= fold_min;
      brick_max <= fold_max;
    end
  end

  // The ingress holds the brick number until the next brick closes.
  assign brick_num = beat_brick;

endmodule
