// Wrapper of the 128x64 register file with its input registers and MBIST compare.
module rf_128x64 (
  input  logic        clk,
  input  logic        rst,

  input  logic        re,
  input  logic [6:0]  raddr,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        mbist_active,
  input  logic        mb_we,
  input  logic        mb_re,
  input  logic [7:0]  mb_addr,
  input  logic        mb_checker,
  input  logic        mb_value,
  input  logic        mb_clear,
  output logic        mb_fail
);

  localparam int WIDTH = 64;

  // BACKGROUND WORD
  logic even_bit;
  logic odd_bit;

  assign even_bit = mb_value ^ (mb_checker & mb_addr[0]);
  assign odd_bit  = mb_value ^ (mb_checker & ~mb_addr[0]);

  // MBIST MUX AHEAD OF THE MACRO REGISTERS
  // The upper half of the 256-word march falls outside this macro and is dropped.
  logic             in_range;
  logic             re_next;
  logic             we_next;
  logic [6:0]       raddr_next;
  logic [6:0]       waddr_next;
  logic [WIDTH-1:0] wdata_next;

  assign in_range   = ~mb_addr[7];
  assign re_next    = mbist_active ? (mb_re & in_range) : re;
  assign we_next    = mbist_active ? (mb_we & in_range) : we;
  assign raddr_next = mbist_active ? mb_addr[6:0] : raddr;
  assign waddr_next = mbist_active ? mb_addr[6:0] : waddr;
  assign wdata_next = mbist_active ? {(WIDTH / 2){odd_bit, even_bit}} : wdata;

  // MACRO REGISTERS
  logic             re_reg;
  logic             we_reg;
  logic [6:0]       raddr_reg;
  logic [6:0]       waddr_reg;
  logic [WIDTH-1:0] wdata_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      re_reg <= 1'b0;
      we_reg <= 1'b0;
    end else begin
      re_reg <= re_next;
      we_reg <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    raddr_reg <= raddr_next;
    waddr_reg <= waddr_next;
    wdata_reg <= wdata_next;
  end

  // MACRO
  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr_reg),
    .ren_in    (re_reg),
    .rclk      (clk),
    .waddr_in  (waddr_reg),
    .wen_in    (we_reg),
    .wdata_in  (wdata_reg),
    .wmask_in  ({WIDTH{1'b1}}),
    .wclk      (clk)
  );

  // COMPARE PIPELINE
  logic       check_reg;
  logic       check_late;
  logic [1:0] expect_reg;   // {odd, even} background bits
  logic [1:0] expect_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_reg  <= 1'b0;
      check_late <= 1'b0;
    end else begin
      check_reg  <= mbist_active & mb_re & in_range;
      check_late <= check_reg;
    end
  end

  always_ff @(posedge clk) begin
    expect_reg  <= {odd_bit, even_bit};
    expect_late <= expect_reg;
  end

  // STICKY FAIL
  logic mismatch;

  assign mismatch = |(rdata ^ {(WIDTH / 2){expect_late}});

  always_ff @(posedge clk) begin
    if (rst || mb_clear)
      mb_fail <= 1'b0;
    else if (check_late && mismatch)
      mb_fail <= 1'b1;
  end

endmodule
