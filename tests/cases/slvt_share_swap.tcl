read_db $::env(CHECK_ODB)
set db [ord::get_db]

# EVERY RVT CELL TO SLVT
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}

file mkdir $::env(CHECK_CASES)
write_db $::env(CHECK_CASES)/slvt_share_swap.odb
