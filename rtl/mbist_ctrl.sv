// March C- engine that tests every macro in parallel and collects the fail bits.
module mbist_ctrl
  import rhea_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  cg_test_en,

  input  logic                  mbist_run_tck,
  input  logic                  fe_quiet,
  input  logic [NUM_LANES-1:0]  lane_idle,
  output logic                  mbist_req,
  output logic                  mbist_active,

  output logic                  mb_we,
  output logic                  mb_re,
  output logic [7:0]            mb_addr,
  output logic                  mb_checker,
  output logic                  mb_value,
  output logic                  mb_clear,
  input  logic [NUM_MACROS-1:0] mb_fail,

  output logic                  mbist_done,
  output logic [NUM_MACROS-1:0] mbist_fail
);

  // RUN REQUEST FROM THE TAP
  logic run_sync;

  sync_2ff #(
    .RESET (1'b1)
  ) u_run_sync (
    .data (mbist_run_tck),
    .clk  (clk),
    .rst  (rst),
    .q    (run_sync)
  );

  // CONTROL STATES
  typedef enum logic [2:0] {
    IDLE,
    WAIT_QUIET,
    MARCH,
    DRAIN,
    DONE
  } mbist_state_t;

  mbist_state_t state;

  // MARCH COUNTERS
  // Clocked only while mbist_req is high. They are loaded while waiting for the datapath to go quiet, so they need no reset.
  logic       counter_clk;
  logic [2:0] element;     // 0 {w0}, 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 {r0}
  logic       second;      // write half of a read-write element
  logic [7:0] count;
  logic       background;  // 0 solid, 1 checkerboard
  logic [1:0] drain_count;

  clock_gate u_counter_gate (
    .clk     (clk),
    .enable  (mbist_req),
    .test_en (cg_test_en),
    .gclk    (counter_clk)
  );

  logic single_op;
  logic element_end;
  logic march_end;

  assign single_op   = (element == 3'd0) || (element == 3'd5);
  assign element_end = (count == 8'hFF) && (single_op || second);
  assign march_end   = element_end && (element == 3'd5) && background;

  always_ff @(posedge counter_clk) begin
    if (state == WAIT_QUIET) begin
      element     <= 3'd0;
      second      <= 1'b0;
      count       <= 8'd0;
      background  <= 1'b0;
      drain_count <= 2'd0;
    end else if (state == MARCH) begin
      if (!single_op && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count  <= count + 8'd1;
        if (count == 8'hFF) begin
          if (element == 3'd5) begin
            element    <= 3'd0;
            background <= 1'b1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end else if (state == DRAIN) begin
      drain_count <= drain_count + 2'd1;
    end
  end

  // OPERATION OF THIS CYCLE
  logic       op_write;
  logic       op_value;
  logic       op_down;
  logic [7:0] op_addr;

  assign op_write = (element == 3'd0) || second;
  assign op_value = op_write ? ((element == 3'd1) || (element == 3'd3))
                             : ((element == 3'd2) || (element == 3'd4));
  assign op_down  = (element == 3'd3) || (element == 3'd4);
  assign op_addr  = count ^ {8{op_down}};

  // CONTROL
  // The last read reaches the wrappers one cycle after it leaves here and its fail bit settles three cycles later, hence four drain cycles.
  logic quiet;

  assign quiet = fe_quiet && (&lane_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      mbist_req    <= 1'b0;
      mbist_active <= 1'b0;
      mbist_done   <= 1'b0;
      mbist_fail   <= '0;
      mb_we        <= 1'b0;
      mb_re        <= 1'b0;
      mb_clear     <= 1'b0;
    end else begin
      mb_we    <= 1'b0;
      mb_re    <= 1'b0;
      mb_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (run_sync) begin
            state     <= WAIT_QUIET;
            mbist_req <= 1'b1;
          end
        end

        WAIT_QUIET: begin
          if (!run_sync) begin
            state     <= IDLE;
            mbist_req <= 1'b0;
          end else if (quiet) begin
            state        <= MARCH;
            mbist_active <= 1'b1;
            mb_clear     <= 1'b1;
          end
        end

        MARCH: begin
          if (!run_sync) begin
            state        <= IDLE;
            mbist_req    <= 1'b0;
            mbist_active <= 1'b0;
          end else begin
            mb_we <= op_write;
            mb_re <= ~op_write;
            if (march_end)
              state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!run_sync) begin
            state        <= IDLE;
            mbist_req    <= 1'b0;
            mbist_active <= 1'b0;
          end else if (drain_count == 2'd3) begin
            state        <= DONE;
            mbist_req    <= 1'b0;
            mbist_active <= 1'b0;
            mbist_done   <= 1'b1;
            mbist_fail   <= mb_fail;
          end
        end

        DONE: begin
          if (!run_sync) begin
            state      <= IDLE;
            mbist_done <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BUS DATA REGISTERS
  always_ff @(posedge clk) begin
    mb_addr    <= op_addr;
    mb_checker <= background;
    mb_value   <= op_value;
  end

endmodule
