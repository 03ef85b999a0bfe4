set odb $::env(CHECK_ODB)
set limit 25.0

read_db $odb
set block [ord::get_db_block]

# STANDARD CELLS BY THRESHOLD
# Macros, taps, fillers and decaps are left out, since they carry no logic. Tie cells count.
set cells 0
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    puts "slvt_share: FAIL, [$inst getName] is a [$master getName], which has no known threshold"
    exit 1
  }
  dict incr counts $vt
  incr cells
}
if {!$cells} {
  puts "slvt_share: FAIL, no standard cells in $odb"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "slvt_share: %d standard cells in %s (LVT %d, RVT %d, SLVT %d)" \
  $cells $odb [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$share > $limit} {
  puts [format "slvt_share: FAIL, SLVT is %.2f%% of the cells, over %.0f%%" $share $limit]
  exit 1
}
puts [format "slvt_share: PASS, SLVT is %.2f%% of the cells (at most %.0f%%)" $share $limit]
