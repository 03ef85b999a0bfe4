set odb $::env(CHECK_ODB)
set limit 8.0

read_db $odb
set block [ord::get_db_block]

proc microns2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CELL AREA AND HOLD BUFFERS
# repair_timing -hold names every buffer that it inserts hold<N>, so the name identifies them.
# Cell area is that of the standard cells without taps, fillers and decaps, as in sign-off's cell_area_um2.
set area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [microns2 $master]
  set area [expr {$area + $cell_area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    if {![regexp {^(HB|BUF)} [$master getName]]} {
      puts "hold_buffers: FAIL, [$inst getName] is named as a hold buffer but is a [$master getName]"
      exit 1
    }
    set hold_area [expr {$hold_area + $cell_area}]
    incr hold_count
  }
}
if {$area <= 0.0} {
  puts "hold_buffers: FAIL, no standard cells in $odb"
  exit 1
}

# HOLD REPAIR LOGS
# The logs of the stages that repaired hold say whether buffers were inserted. Their RSZ-0032 figure counts repairs
# and not cells: flow run 11's route stage logged 217 where 860 cells named hold<N> appeared and cell area grew by
# 0.4%, and its tree stage logged 4,190 for 4,190. So the logs are only held against the names: a database with no
# cell named hold<N> after a logged insertion, or with such cells and no logged insertion, means that the naming has
# changed and the share below would not be theirs.
if {[info exists ::env(CHECK_HOLD_LOGS)] && $::env(CHECK_HOLD_LOGS) ne ""} {
  set inserted 0
  foreach log $::env(CHECK_HOLD_LOGS) {
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} {
        incr inserted $count
      }
    }
    close $file
  }
  puts "hold_buffers: $inserted hold repairs logged by $::env(CHECK_HOLD_LOGS); $hold_count cells named hold<N>"
  if {($inserted > 0) != ($hold_count > 0)} {
    puts "hold_buffers: FAIL, the logs and the names disagree on whether hold buffers were inserted"
    exit 1
  }
} else {
  puts "hold_buffers: no hold repair log given, so the count rests on the names alone"
}

set share [expr {100.0 * $hold_area / $area}]
puts [format "hold_buffers: %d hold buffers, %.1f of %.1f um2 of cell area in %s" $hold_count $hold_area $area $odb]
if {$share >= $limit} {
  puts [format "hold_buffers: FAIL, hold buffers are %.2f%% of the cell area, not under %.0f%%" $share $limit]
  exit 1
}
puts [format "hold_buffers: PASS, hold buffers are %.2f%% of the cell area (under %.0f%%)" $share $limit]
