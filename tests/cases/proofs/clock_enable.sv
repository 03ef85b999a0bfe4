// Clock gate modelled as its enable, for proofs on one clock.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  // The cell latches ENA | SE while CLK is low, so a flop behind it takes an edge exactly in the cycles
  // where this is high. lane_copy.sed turns those flops into clk flops that this enables.
  assign gclk = enable | test_en;

endmodule
