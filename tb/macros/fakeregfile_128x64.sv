// Behavioural model of the 128x64 register file with one read and one write port.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] mem [0:127];
  logic [63:0] read_word;
  string       instance_path;
  int unsigned fault_serial;
  logic        stuck;
  int          macro_index;

  // BENCH HOOKS
  initial begin
    instance_path = $sformatf("%m");
    macro_index   = macro_fault_pkg::enroll(instance_path);
    fault_serial  = 32'hFFFF_FFFF;
    stuck         = 1'b0;
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      read_word = mem[raddr_in];
      if (fault_serial != macro_fault_pkg::serial) begin
        stuck        = macro_fault_pkg::path_matches(instance_path);
        fault_serial = macro_fault_pkg::serial;
      end
      if (stuck)
        read_word[macro_fault_pkg::stuck_bit] = 1'b1;
      rdata_out <= read_word;
    end
  end

  // ACCESS COUNTS
  import macro_fault_pkg::count_access;

  always @(posedge wclk)
    if (wen_in)
      count_access(macro_index, 1'b1);

  always @(posedge rclk)
    if (ren_in)
      count_access(macro_index, 1'b0);

endmodule
