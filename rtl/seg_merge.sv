// Lane record FIFOs and the round-robin merge onto seg_out.
module seg_merge
  import rhea_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic [NUM_LANES-1:0]    seg_push,
  input  logic [64*NUM_LANES-1:0] seg_data,
  output logic [NUM_LANES-1:0]    seg_full,

  input  logic                    fe_evt_valid,
  output logic                    fe_evt_ready,
  input  logic [63:0]             fe_evt_data,

  input  logic                    evt_complete,
  input  logic [16:0]             evt_complete_data,
  input  logic                    evt_skipped,
  input  logic [1:0]              evt_skip_reason,

  output logic                    seg_out_valid,
  input  logic                    seg_out_ready,
  output logic [63:0]             seg_out_data,
  output logic                    merge_empty
);

  localparam int DEPTH        = 8;
  localparam int PTR_W        = $clog2(DEPTH);
  localparam int SRC_EVENT    = NUM_LANES;      // front end events
  localparam int SRC_COMPLETE = NUM_LANES + 1;  // volume complete
  localparam int SRC_SKIPPED  = NUM_LANES + 2;  // volume skipped
  localparam int NUM_SOURCES  = NUM_LANES + 3;

  logic [NUM_SOURCES-1:0] request;
  logic [NUM_SOURCES-1:0] grant;
  logic [NUM_SOURCES-1:0] pop;
  logic [63:0]            lane_head [NUM_LANES];
  logic                   port_valid;
  logic                   take;

  // PORT REGISTER TAKE
  // seg_out_ready arrives late in the cycle, so it only enables flops from here on.
  assign take = ~port_valid | seg_out_ready;
  assign pop = grant & {NUM_SOURCES{take}};

  // LANE FIFOS
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_fifo
    logic [63:0]      entry [DEPTH];
    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_ptr;
    logic [PTR_W:0]   count;
    logic             push;

    assign push = seg_push[lane];

    always_ff @(posedge clk) begin
      if (push)
        entry[write_ptr] <= seg_data[64*lane +: 64];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        if (push)
          write_ptr <= write_ptr + 1'b1;
        if (pop[lane])
          read_ptr <= read_ptr + 1'b1;
        count <= count + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, pop[lane]};
      end
    end

    // A lane pushes only while seg_full is low, so full needs no margin.
    always_ff @(posedge clk) begin
      if (rst)
        seg_full[lane] <= 1'b0;
      else
        seg_full[lane] <= ~pop[lane] & (seg_full[lane] | (push & (count == (PTR_W+1)'(DEPTH - 1))));
    end

    assign request[lane] = count != '0;
    assign lane_head[lane] = entry[read_ptr];
  end

  // FRONT END EVENTS
  // The front end's event is taken only into an empty port register, so fe_evt_ready
  // never depends on seg_out_ready. Its events come only when the merge is empty.
  assign request[SRC_EVENT] = fe_evt_valid & ~port_valid;
  assign fe_evt_ready = grant[SRC_EVENT];

  // BUILDER EVENTS
  logic        complete_valid;
  logic [16:0] complete_data;
  logic        skipped_valid;
  logic [1:0]  skipped_reason;

  always_ff @(posedge clk) begin
    if (evt_complete)
      complete_data <= evt_complete_data;
    if (evt_skipped)
      skipped_reason <= evt_skip_reason;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_valid <= 1'b0;
      skipped_valid  <= 1'b0;
    end else begin
      complete_valid <= evt_complete | (complete_valid & ~pop[SRC_COMPLETE]);
      skipped_valid  <= evt_skipped | (skipped_valid & ~pop[SRC_SKIPPED]);
    end
  end

  assign request[SRC_COMPLETE] = complete_valid;
  assign request[SRC_SKIPPED] = skipped_valid;

  // ROUND ROBIN
  logic [2:0] first;  // source with priority on the next record
  logic [2:0] grant_index;

  always_comb begin
    grant = '0;
    grant_index = first;
    for (int offset = NUM_SOURCES - 1; offset >= 0; offset--) begin
      int source;
      source = int'(first) + offset;
      if (source >= NUM_SOURCES)
        source = source - NUM_SOURCES;
      if (request[source]) begin
        grant = '0;
        grant[source] = 1'b1;
        grant_index = 3'(source);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      first <= 3'd0;
    else if (take && request != '0)
      first <= (grant_index == 3'(NUM_SOURCES - 1)) ? 3'd0 : grant_index + 3'd1;
  end

  // RECORD SELECT
  logic [63:0] pick_data;

  always_comb begin
    pick_data = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (grant[lane])
        pick_data = pick_data | lane_head[lane];
    end
    if (grant[SRC_EVENT])
      pick_data = pick_data | fe_evt_data;
    if (grant[SRC_COMPLETE])
      pick_data = pick_data | {1'b0, REC_COMPLETE, 43'd0, complete_data};
    if (grant[SRC_SKIPPED])
      pick_data = pick_data | {1'b0, REC_SKIPPED, 58'd0, skipped_reason};
  end

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else if (take)
      port_valid <= request != '0;
  end

  always_ff @(posedge clk) begin
    if (take && request != '0)
      seg_out_data <= pick_data;
  end

  assign seg_out_valid = port_valid & ~rst;

  assign merge_empty = ~port_valid & ~complete_valid & ~skipped_valid & ~|request[NUM_LANES-1:0];

endmodule
