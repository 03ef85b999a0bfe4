read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ONE SCAN INPUT LEFT OPEN
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm SI] disconnect
  puts "Scan input of [$inst getName] left open"
  break
}

file mkdir $::env(CHECK_CASES)
write_db $::env(CHECK_CASES)/lockup_causes_open_chain.odb
