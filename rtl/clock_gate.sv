// Clock gate built from the kit's integrated clock-gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (enable),
    .SE   (test_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
