// Node store: pyramid banks, L3 groups, bank arbitration and the return crossbar.
module node_store
  import rhea_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       render_slot,

  input  logic [NUM_LANES-1:0]       nreq_valid,
  input  logic [2*NUM_LANES-1:0]     nreq_kind,
  input  logic [9*NUM_LANES-1:0]     nreq_group,
  output logic [NUM_LANES-1:0]       nreq_grant,
  output logic [128*NUM_LANES-1:0]   nrsp_data,

  input  logic                       bw_valid,
  input  logic                       bw_pair,
  input  logic [1:0]                 bw_bank,
  input  logic [7:0]                 bw_addr,
  input  logic [127:0]               bw_data,
  input  logic                       bw_l3_we,
  input  logic                       bw_l3_slot,
  input  logic [127:0]               bw_l3_data,

  input  logic                       mbist_active,
  input  logic                       mb_we,
  input  logic                       mb_re,
  input  logic [7:0]                 mb_addr,
  input  logic                       mb_checker,
  input  logic                       mb_value,
  input  logic                       mb_clear,
  output logic [5:0]                 mb_fail
);

  localparam int BANKS = 5;       // L0 banks B0 to B3, then the L1/L2 pair
  localparam int PAIR  = 4;
  localparam int FROM_L3 = 5;     // crossbar source of an L3 read

  // LANE REQUESTS
  logic [NUM_LANES-1:0][BANKS-1:0] lane_bank;
  logic [NUM_LANES-1:0][7:0]       lane_word;
  logic [NUM_LANES-1:0][2:0]       lane_source;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_request
    logic       valid;
    logic [1:0] kind;
    logic [8:0] group;

    assign valid = nreq_valid[lane];
    assign kind  = nreq_kind[2*lane +: 2];
    assign group = nreq_group[9*lane +: 9];

    always_comb begin
      case (kind)
        NREQ_L0: begin
          lane_bank[lane]   = {1'b0, valid & (group[1:0] == 2'd3), valid & (group[1:0] == 2'd2),
                               valid & (group[1:0] == 2'd1), valid & (group[1:0] == 2'd0)};
          lane_word[lane]   = {render_slot, group[8:2]};
          lane_source[lane] = {1'b0, group[1:0]};
        end
        NREQ_L1: begin
          lane_bank[lane]   = {valid, 4'd0};
          lane_word[lane]   = {render_slot, 1'b0, group[5:0]};
          lane_source[lane] = 3'(PAIR);
        end
        NREQ_L2: begin
          lane_bank[lane]   = {valid, 4'd0};
          lane_word[lane]   = {render_slot, 1'b1, 3'd0, group[2:0]};
          lane_source[lane] = 3'(PAIR);
        end
        default: begin
          lane_bank[lane]   = '0;
          lane_word[lane]   = '0;
          lane_source[lane] = 3'(FROM_L3);
        end
      endcase
    end
  end

  // BANK ARBITRATION
  // The builder write wins its bank. Lanes then take turns from the lane after the last winner.
  logic [BANKS-1:0]                builder_hit;
  logic [BANKS-1:0][NUM_LANES-1:0] bank_winner;
  logic [BANKS-1:0]                bank_req;
  logic [BANKS-1:0][7:0]           bank_addr;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic [NUM_LANES-1:0] request;
    logic [NUM_LANES-1:0] winner;
    logic [1:0]           winner_index;
    logic [1:0]           first;          // lane with priority on the next collision
    logic [7:0]           lane_addr;

    if (bank == PAIR) begin : gen_pair_hit
      assign builder_hit[bank] = bw_valid & bw_pair;
    end else begin : gen_bank_hit
      assign builder_hit[bank] = bw_valid & ~bw_pair & (bw_bank == 2'(bank));
    end

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane_request
      assign request[lane] = lane_bank[lane][bank];
    end

    always_comb begin
      logic taken;
      taken        = builder_hit[bank];
      winner       = '0;
      winner_index = '0;
      for (int offset = 0; offset < NUM_LANES; offset++) begin
        int lane;
        lane = int'(first) + offset;
        if (lane >= NUM_LANES)
          lane = lane - NUM_LANES;
        if (!taken && request[lane]) begin
          winner[lane] = 1'b1;
          winner_index = 2'(lane);
          taken        = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        first <= '0;
      else if (|winner)
        first <= (winner_index == 2'(NUM_LANES - 1)) ? 2'd0 : winner_index + 2'd1;
    end

    always_comb begin
      lane_addr = '0;
      for (int lane = 0; lane < NUM_LANES; lane++)
        lane_addr = lane_addr | (lane_word[lane] & {8{winner[lane]}});
    end

    assign bank_winner[bank] = winner;
    assign bank_req[bank]    = builder_hit[bank] | (|winner);
    assign bank_addr[bank]   = builder_hit[bank] ? bw_addr : lane_addr;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_grant
    logic [BANKS-1:0] won;

    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_won
      assign won[bank] = bank_winner[bank][lane];
    end

    assign nreq_grant[lane] = (nreq_valid[lane] & (nreq_kind[2*lane +: 2] == NREQ_L3)) | (|won);
  end

  // MACROS
  logic [3:0][127:0] bank_rdata;
  logic [127:0]      pair_rdata;

  sram_256x128 u_bank0 (
    .clk          (clk),
    .rst          (rst),
    .req          (bank_req[0]),
    .we           (builder_hit[0]),
    .addr         (bank_addr[0]),
    .wdata        (bw_data),
    .rdata        (bank_rdata[0]),
    .mbist_active (mbist_active),
    .mb_we        (mb_we),
    .mb_re        (mb_re),
    .mb_addr      (mb_addr),
    .mb_checker   (mb_checker),
    .mb_value     (mb_value),
    .mb_clear     (mb_clear),
    .mb_fail      (mb_fail[0])
  );

  sram_256x128 u_bank1 (
    .clk          (clk),
    .rst          (rst),
    .req          (bank_req[1]),
    .we           (builder_hit[1]),
    .addr         (bank_addr[1]),
    .wdata        (bw_data),
    .rdata        (bank_rdata[1]),
    .mbist_active (mbist_active),
    .mb_we        (mb_we),
    .mb_re        (mb_re),
    .mb_addr      (mb_addr),
    .mb_checker   (mb_checker),
    .mb_value     (mb_value),
    .mb_clear     (mb_clear),
    .mb_fail      (mb_fail[1])
  );

  sram_256x128 u_bank2 (
    .clk          (clk),
    .rst          (rst),
    .req          (bank_req[2]),
    .we           (builder_hit[2]),
    .addr         (bank_addr[2]),
    .wdata        (bw_data),
    .rdata        (bank_rdata[2]),
    .mbist_active (mbist_active),
    .mb_we        (mb_we),
    .mb_re        (mb_re),
    .mb_addr      (mb_addr),
    .mb_checker   (mb_checker),
    .mb_value     (mb_value),
    .mb_clear     (mb_clear),
    .mb_fail      (mb_fail[2])
  );

  sram_256x128 u_bank3 (
    .clk          (clk),
    .rst          (rst),
    .req          (bank_req[3]),
    .we           (builder_hit[3]),
    .addr         (bank_addr[3]),
    .wdata        (bw_data),
    .rdata        (bank_rdata[3]),
    .mbist_active (mbist_active),
    .mb_we        (mb_we),
    .mb_re        (mb_re),
    .mb_addr      (mb_addr),
    .mb_checker   (mb_checker),
    .mb_value     (mb_value),
    .mb_clear     (mb_clear),
    .mb_fail      (mb_fail[3])
  );

  sram_256x64 u_pair_lo (
    .clk          (clk),
    .rst          (rst),
    .req          (bank_req[PAIR]),
    .we           (builder_hit[PAIR]),
    .addr         (bank_addr[PAIR]),
    .wdata        (bw_data[63:0]),
    .rdata        (pair_rdata[63:0]),
    .mbist_active (mbist_active),
    .mb_we        (mb_we),
    .mb_re        (mb_re),
    .mb_addr      (mb_addr),
    .mb_checker   (mb_checker),
    .mb_value     (mb_value),
    .mb_clear     (mb_clear),
    .mb_fail      (mb_fail[4])
  );

  sram_256x64 u_pair_hi (
    .clk          (clk),
    .rst          (rst),
    .req          (bank_req[PAIR]),
    .we           (builder_hit[PAIR]),
    .addr         (bank_addr[PAIR]),
    .wdata        (bw_data[127:64]),
    .rdata        (pair_rdata[127:64]),
    .mbist_active (mbist_active),
    .mb_we        (mb_we),
    .mb_re        (mb_re),
    .mb_addr      (mb_addr),
    .mb_checker   (mb_checker),
    .mb_value     (mb_value),
    .mb_clear     (mb_clear),
    .mb_fail      (mb_fail[5])
  );

  // L3 GROUPS
  logic [1:0][127:0] l3_group;

  always_ff @(posedge clk) begin
    if (bw_l3_we)
      l3_group[bw_l3_slot] <= bw_l3_data;
  end

  // RETURN CROSSBAR
  // The source of each lane's read follows it to S4, when the macro outputs are valid.
  logic [NUM_LANES-1:0][2:0] source_s3;
  logic [NUM_LANES-1:0][2:0] source_s4;

  always_ff @(posedge clk) begin
    source_s3 <= lane_source;
    source_s4 <= source_s3;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_return
    always_comb begin
      case (source_s4[lane])
        3'd0:    nrsp_data[128*lane +: 128] = bank_rdata[0];
        3'd1:    nrsp_data[128*lane +: 128] = bank_rdata[1];
        3'd2:    nrsp_data[128*lane +: 128] = bank_rdata[2];
        3'd3:    nrsp_data[128*lane +: 128] = bank_rdata[3];
        3'd4:    nrsp_data[128*lane +: 128] = pair_rdata;
        default: nrsp_data[128*lane +: 128] = l3_group[render_slot];
      endcase
    end
  end

endmodule
