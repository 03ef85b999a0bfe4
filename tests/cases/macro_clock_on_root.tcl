read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# FIRST MACRO BUFFER ON THE CLOCK PORT
# Its macro then sees the clock ahead of every tree buffer, far outside the window.
set buffer [$block findInst macro_clock_buffer_0]
if {$buffer eq "NULL"} {
  error "macro_clock_buffer_0 is not in the database"
}
[$buffer findITerm A] connect [[$block findBTerm clk] getNet]

file mkdir $::env(CHECK_CASES)
write_db $::env(CHECK_CASES)/macro_clock_on_root.odb
