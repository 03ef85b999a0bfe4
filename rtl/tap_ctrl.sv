// IEEE 1149.1 test access port with the scan-mode and MBIST registers.
module tap_ctrl
  import rhea_pkg::*;
(
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  tdo_en,

  input  logic                  mbist_done,
  input  logic [NUM_MACROS-1:0] mbist_fail,
  output logic                  test_mode_tck,
  output logic                  mbist_run_tck
);

  // INSTRUCTIONS AND REGISTER SIZES
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_SCAN_MODE    = 4'b0010;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0011;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1E55_0C3B;
  localparam int          STATUS_W        = NUM_MACROS + 3;
  localparam int          DR_W            = (STATUS_W > 32) ? STATUS_W : 32;

  // STATE MACHINE
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // Update-IR and Update-DR take effect on the rising edge that leaves the state, half a period after the
  // falling edge of the standard. No port can see the difference, and only tdo is left on the falling edge.
  logic tap_reset;
  logic update_dr;

  assign tap_reset = (state == TEST_LOGIC_RESET);
  assign update_dr = (state == UPDATE_DR);

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (tap_reset)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // MBIST DONE FROM THE CLK DOMAIN
  logic done_sync;
  logic done_prev;
  logic done_rise;

  sync_2ff #(
    .RESET (1'b0)
  ) u_done_sync (
    .data (mbist_done),
    .clk  (tck),
    .rst  (1'b0),
    .q    (done_sync)
  );

  always_ff @(posedge tck) begin
    done_prev <= done_sync;
  end

  assign done_rise = done_sync & ~done_prev;

  // MBIST CONTROL AND STATUS
  logic                  status_done;
  logic                  status_aborted;
  logic                  status_busy;
  logic [NUM_MACROS-1:0] status_fail;
  logic                  armed;       // started and not yet copied
  logic                  confirming;  // waiting to sample done again
  logic [1:0]            confirm_count;
  logic [DR_W-1:0]       dr_shift;
  logic                  ctrl_write;
  logic                  run_start;
  logic                  run_stop;

  assign ctrl_write = update_dr && (instruction == IR_MBIST_CTRL);
  assign run_start  = ctrl_write && dr_shift[0] && !mbist_run_tck;
  assign run_stop   = ctrl_write && !dr_shift[0];

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode_tck  <= 1'b0;
      mbist_run_tck  <= 1'b0;
      status_done    <= 1'b0;
      status_aborted <= 1'b0;
      status_busy    <= 1'b0;
      status_fail    <= '0;
      armed          <= 1'b0;
      confirming     <= 1'b0;
      confirm_count  <= 2'd0;
    end else if (tap_reset) begin
      // A reset through TMS clears the test registers as trst_n does, so the block returns to function.
      test_mode_tck  <= 1'b0;
      mbist_run_tck  <= 1'b0;
      status_done    <= 1'b0;
      status_aborted <= 1'b0;
      status_busy    <= 1'b0;
      status_fail    <= '0;
      armed          <= 1'b0;
      confirming     <= 1'b0;
      confirm_count  <= 2'd0;
    end else begin
      if (update_dr && instruction == IR_SCAN_MODE)
        test_mode_tck <= dr_shift[0];

      if (run_start) begin
        mbist_run_tck  <= 1'b1;
        status_done    <= 1'b0;
        status_aborted <= 1'b0;
        status_busy    <= 1'b1;
        status_fail    <= '0;
        armed          <= 1'b1;
        confirming     <= 1'b0;
      end else if (run_stop) begin
        mbist_run_tck <= 1'b0;
        status_busy   <= 1'b0;
        armed         <= 1'b0;
        confirming    <= 1'b0;
      end else if (confirming) begin
        if (confirm_count == 2'd0) begin
          confirming     <= 1'b0;
          mbist_run_tck  <= 1'b0;
          status_busy    <= 1'b0;
          status_done    <= done_sync;
          status_aborted <= ~done_sync;
        end else begin
          confirm_count <= confirm_count - 2'd1;
        end
      end else if (armed && !test_mode_tck && done_rise) begin
        // The fail bits are stable while mbist_done is high, so they are taken without a synchronizer.
        status_fail   <= mbist_fail;
        armed         <= 1'b0;
        confirming    <= 1'b1;
        confirm_count <= 2'd2;
      end
    end
  end

  // DATA REGISTER CAPTURE AND SHIFT
  logic [DR_W-1:0] dr_capture;
  logic [DR_W-1:0] dr_shifted;

  always_comb begin
    dr_capture = '0;
    case (instruction)
      IR_IDCODE:       dr_capture[31:0]         = IDCODE_VALUE;
      IR_SCAN_MODE:    dr_capture[0]            = test_mode_tck;
      IR_MBIST_CTRL:   dr_capture[0]            = mbist_run_tck;
      IR_MBIST_STATUS: dr_capture[STATUS_W-1:0] = {status_fail, status_busy, status_aborted, status_done};
      default:         dr_capture[0]            = 1'b0;
    endcase
  end

  // tdi enters at the top bit of the selected register's length.
  always_comb begin
    dr_shifted = dr_shift >> 1;
    case (instruction)
      IR_IDCODE:       dr_shifted[31]         = tdi;
      IR_MBIST_STATUS: dr_shifted[STATUS_W-1] = tdi;
      default:         dr_shifted[0]          = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR)
      dr_shift <= dr_capture;
    else if (state == SHIFT_DR)
      dr_shift <= dr_shifted;
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
      if (state == SHIFT_IR)
        tdo <= ir_shift[0];
      else if (state == SHIFT_DR)
        tdo <= dr_shift[0];
      else
        tdo <= 1'b0;
    end
  end

endmodule
