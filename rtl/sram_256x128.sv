// Wrapper of the 256x128 single-port SRAM with its input registers and MBIST compare.
module sram_256x128 (
  input  logic         clk,
  input  logic         rst,

  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         mbist_active,
  input  logic         mb_we,
  input  logic         mb_re,
  input  logic [7:0]   mb_addr,
  input  logic         mb_checker,
  input  logic         mb_value,
  input  logic         mb_clear,
  output logic         mb_fail
);

  localparam int WIDTH = 128;

  // BACKGROUND WORD
  logic even_bit;
  logic odd_bit;

  assign even_bit = mb_value ^ (mb_checker & mb_addr[0]);
  assign odd_bit  = mb_value ^ (mb_checker & ~mb_addr[0]);

  // MBIST MUX AHEAD OF THE MACRO REGISTERS
  logic             ce_next;
  logic             we_next;
  logic [7:0]       addr_next;
  logic [WIDTH-1:0] wdata_next;

  assign ce_next    = mbist_active ? (mb_we | mb_re) : req;
  assign we_next    = mbist_active ? mb_we : we;
  assign addr_next  = mbist_active ? mb_addr : addr;
  assign wdata_next = mbist_active ? {(WIDTH / 2){odd_bit, even_bit}} : wdata;

  // MACRO REGISTERS
  logic             ce_reg;
  logic             we_reg;
  logic [7:0]       addr_reg;
  logic [WIDTH-1:0] wdata_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_reg <= 1'b0;
      we_reg <= 1'b0;
    end else begin
      ce_reg <= ce_next;
      we_reg <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    addr_reg  <= addr_next;
    wdata_reg <= wdata_next;
  end

  // MACRO
  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr_reg),
    .we_in   (we_reg),
    .wd_in   (wdata_reg),
    .clk     (clk),
    .ce_in   (ce_reg)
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
      check_reg  <= mbist_active & mb_re;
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
