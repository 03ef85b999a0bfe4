read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# RST_N CUT FROM EVERY CELL
# The reset synchronizer and the test-mode bypass then see a floating input, so no clk flop is ever reset.
set net [[$block findBTerm rst_n] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}

file mkdir $::env(CHECK_CASES)
write_verilog $::env(CHECK_CASES)/x_after_reset_cut_reset.v
