s/always_ff @(posedge counter_clk) begin/always_ff @(posedge clk) if (counter_clk) begin/
