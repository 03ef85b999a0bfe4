// Reset synchronization, test mode and clock-gate test enable of the clk domain.
module test_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode_tck,
  output logic rst,
  output logic cg_test_en
);

  logic test_mode;

  // RESET SYNCHRONIZER
  logic rst_sync;

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_sync)
  );

  // TEST MODE SYNCHRONIZER
  // No reset here, because in test_mode the reset net follows the rst_n pin and would clear test_mode itself.
  sync_2ff #(
    .RESET (1'b0)
  ) u_test_mode_sync (
    .data  (test_mode_tck),
    .clk   (clk),
    .rst   (1'b0),
    .q     (test_mode)
  );

  // RESET BYPASS IN TEST MODE
  assign rst = test_mode ? ~rst_n : rst_sync;

  // CLOCK-GATE TEST ENABLE
  assign cg_test_en = scan_en;

endmodule
