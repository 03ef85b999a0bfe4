s/always_ff @(posedge gclk) begin/always_ff @(posedge clk) if (gclk) begin/
/^endmodule$/d
