// Two-flop synchronizer for a level from another clock domain.
module sync_2ff #(
  parameter bit RESET = 1'b1   // 0 leaves rst unused
) (
  input  logic data,
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic q
);

  logic meta;

  if (RESET) begin : gen_reset
    always_ff @(posedge clk) begin
      if (rst) begin
        meta <= 1'b0;
        q    <= 1'b0;
      end else begin
        meta <= data;
        q    <= meta;
      end
    end
  end else begin : gen_plain
    always_ff @(posedge clk) begin
      meta <= data;
      q    <= meta;
    end
  end

endmodule
