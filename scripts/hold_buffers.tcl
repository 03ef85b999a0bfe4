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
# The logs of the stages that repaired hold say how many buffers were inserted. Later setup repair may take some
# out again, but a database with none named hold<N> after an insertion means that the naming has changed.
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
  puts "hold_buffers: $inserted hold buffers inserted by the stages that logged $::env(CHECK_HOLD_LOGS)"
  if {$hold_count > $inserted || ($inserted && !$hold_count)} {
    puts "hold_buffers: FAIL, the database holds $hold_count cells named hold<N>, which does not match"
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
