# One line a spare cell, with its group's place (the mean of its cells' centres) and its own centre in um.
proc write_spare_map {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_\w+$} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }

  set out [open $path w]
  puts $out [join {group group_x group_y instance cell x y dont_touch} "\t"]
  set cells 0
  foreach group [lsort -integer [dict keys $groups]] {
    set centres {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]] {
      set box [$inst getBBox]
      lappend centres [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set group_x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
    set group_y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 2}]] / [llength $centres]}]
    foreach centre $centres {
      lassign $centre inst x y
      puts $out [join [list $group [format %.2f $group_x] [format %.2f $group_y] [$inst getName] \
        [[$inst getMaster] getName] [format %.3f $x] [format %.3f $y] [expr {[$inst isDoNotTouch] ? "yes" : "no"}]] "\t"]
      incr cells
    }
  }
  close $out
  puts "Spare map: [dict size $groups] groups, $cells cells in $path"
}
