// Behavioural model of the 256x64 single-port SRAM macro.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [0:255];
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

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      read_word = mem[addr_in];
      if (fault_serial != macro_fault_pkg::serial) begin
        stuck        = macro_fault_pkg::path_matches(instance_path);
        fault_serial = macro_fault_pkg::serial;
      end
      if (stuck)
        read_word[macro_fault_pkg::stuck_bit] = 1'b1;
      rd_out <= read_word;
    end
  end

  // ACCESS COUNT
  import macro_fault_pkg::count_access;

  always @(posedge clk)
    if (ce_in)
      count_access(macro_index, we_in);

endmodule
