// MBIST protocol as lane 1 sees it, checked on the engine or assumed by a lane miter.
module mbist_claims #(
  parameter bit CHECK = 1'b1
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       lane_idle,
  input  logic       disp_valid,
  input  logic       mbist_active,
  input  logic       mb_we,
  input  logic       mb_re,
  input  logic [7:0] mb_addr,
  output logic       mbist_before,
  output logic       quiet_before,
  output logic [7:0] mbist_written  // rows 0 to 7 written by the present run
);

  // GHOST REGISTERS
  always_ff @(posedge clk) begin
    mbist_before <= mbist_active;
    quiet_before <= lane_idle & ~disp_valid;
    if (rst || !mbist_active)
      mbist_written <= '0;
    else if (mb_we && mb_addr[7:3] == 5'd0)
      mbist_written[mb_addr[2:0]] <= 1'b1;
  end

  // CLAIMS
  // The engine starts only on a quiet front end and idle lanes, and holds the ray input while it
  // runs. Its first element writes every address, so a read finds the word that it wrote.
  logic starts_quiet;
  logic holds_rays;
  logic reads_written;

  assign starts_quiet  = !(mbist_active && !mbist_before) || quiet_before;
  assign holds_rays    = !mbist_active || !disp_valid;
  assign reads_written = !(mbist_active && mb_re && mb_addr[7:3] == 5'd0) || mbist_written[mb_addr[2:0]];

  always_comb begin
    if (CHECK)
      assert (starts_quiet && holds_rays && reads_written);
    else
      assume (starts_quiet && holds_rays && reads_written);
  end

endmodule
