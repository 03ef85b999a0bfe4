// Behavioural model of the kit's integrated clock-gating cell for the RTL bench built by make eco2_bench_cases:
// the enable and the test enable are latched while the clock is low, and the latched value gates the clock.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
