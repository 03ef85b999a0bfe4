# ROUTER MARKERS
# A marker of the router's checker names the objects that it lies between. One that names a single net lies within
# that net: on run 22's route 626 of 714 did, most of them on the lines between the router's windows. Each of three
# that were read lies in the gap between two vias' enclosures of one net that a wire of the same net fills, and routing
# those nets again put 328 of them back in the same places. The router's own passes do not see them, and the deck
# judges the merged metal. A marker between two nets, or between a net and a supply, a cell or a blockage, is a
# conflict of the route, and the flow fails on any left.
proc read_markers {report} {
  if {![file exists $report]} {
    error "no marker report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set markers [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([^\n]*)\) on Layer (\S+)} $text]
  set entries [regexp -all {violation type:} $text]
  if {[llength $markers] != 5 * $entries} {
    error "[expr {$entries - [llength $markers] / 5}] of the $entries markers in $report could not be read"
  }
  set out {}
  foreach {all type sources box layer} $markers {
    set kind [expr {[llength $sources] == 1 && [string match net:* $sources] ? "within" : "between"}]
    lappend out [list $kind $type $sources $box $layer]
  }
  return $out
}

# KIND is all, between or within.
proc marker_count {report {kind all}} {
  set count 0
  foreach marker [read_markers $report] {
    if {$kind eq "all" || [lindex $marker 0] eq $kind} {
      incr count
    }
  }
  return $count
}

proc marker_nets {report {kind all}} {
  set block [ord::get_db_block]
  set nets {}
  foreach marker [read_markers $report] {
    if {$kind ne "all" && [lindex $marker 0] ne $kind} continue
    foreach {all name} [regexp -all -inline {net:(\S+)} [lindex $marker 2]] {
      if {$name in {VDD VSS}} continue
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "the marker report names net $name, which is not in the database"
      }
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# ROUTE OF SOME NETS
# The router routes every net that has a guide, and a routed database keeps the guides of all nets, so a route on it
# would take the whole block again over its own wires. Every net but those given hands its guides to held_guides, so
# that the router keeps its wires and routes only the given nets.
set held_guides {}

proc keep_guides {nets} {
  global held_guides
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets $name]} {
      incr kept [expr {[llength [$net getGuides]] > 0}]
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict lappend held_guides $name [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] \
        [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
    }
    $net clearGuides
  }
  puts "Reroute: [dict size $nets] nets to route, $kept of them with guides"
  if {$kept != [dict size $nets]} {
    error "[expr {[dict size $nets] - $kept}] of the nets to route have no guides"
  }
}

proc restore_guides {net} {
  global held_guides
  set tech [[ord::get_db] getTech]
  if {![dict exists $held_guides [$net getName]]} {
    error "no guides held for [$net getName]"
  }
  foreach guide [dict get $held_guides [$net getName]] {
    lassign $guide layer via_layer x_min y_min x_max y_max congested terminal
    set box [odb::new_Rect $x_min $y_min $x_max $y_max]
    set restored [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
    $restored setIsConnectedToTerm $terminal
  }
  dict unset held_guides [$net getName]
}

# Every held net gets its guides back before the database is written, so that a later route of some nets finds them.
# Written without them in run 22, the first repair round left the second without guides for a net that it had held.
proc restore_all_guides {} {
  global held_guides
  set block [ord::get_db_block]
  foreach name [dict keys $held_guides] {
    restore_guides [$block findNet $name]
  }
}

# The router can stop with DRT-1231 on a pin without an access point, on a net that was not given but whose
# neighbours moved (run 12: the scan enable pin of gen_lane[0].u_lane.slot_progress[170]). Each net that it names
# gets its guides back and loses its wires, and the route runs again with it, up to three times. The router's
# messages go to a file of their own, from which the pins are read, and any other error stops the stage. NETS_NAME
# names a dict variable of the caller, which gains those nets. PASSES, where given, ends the route after that many
# passes.
proc reroute {nets_name log_stem report {passes 0}} {
  upvar 1 $nets_name nets
  set block [ord::get_db_block]
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  keep_guides $nets
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log ${log_stem}_$attempt.log
    utl::teeFileBegin $log
    set limit {}
    if {$passes > 0} {
      set limit [list -droute_end_iter $passes]
    }
    set failed [catch {detailed_route -output_drc $report -verbose 1 {*}$limit} message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set file [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$pins eq "" || $attempt == 4} {
      error "detailed route: $message"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm $pin]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin, which has no net in the database"
      }
      set net [$iterm getNet]
      puts "Reroute: $pin has no access point, so [$net getName] is routed again"
      if {![dict exists $nets [$net getName]]} {
        restore_guides $net
        dict set nets [$net getName] $net
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
