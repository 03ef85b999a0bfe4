read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# EVERY LOCKUP LATCH BYPASSED
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
}

file mkdir $::env(CHECK_CASES)
write_db $::env(CHECK_CASES)/scan_chains_no_lockup.odb
