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

# MARKER PLACES
# The markers that stay between nets after a route of their nets are of two kinds, seen on run 22's route. Most are
# two vias of two nets whose enclosures meet at a corner or an end of line (corner spacing, end-of-line keep-out),
# which the router's passes do not see, and which a new route of the same nets puts back in the same places: 9 of 11
# did after a second round. A blockage on the marker's layer over its place, for the route alone, makes the router
# draw those nets elsewhere: it took those 9 to 2. The others lie between the access vias of two pins of one cell
# (AO33x2 `_53136_`, pins A1 and B1), which the router keeps through any blockage. Such a cell is mirrored in its row,
# which gives its pins new access, and every net on it is routed again.

# The box of a marker, in database units, grown by GROW um on each side.
proc marker_box {marker grow} {
  if {![regexp {^([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)$} [lindex $marker 3] all x1 y1 x2 y2]} {
    error "marker box [lindex $marker 3] could not be read"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {round(($x1 - $grow) * $dbu)}] [expr {round(($y1 - $grow) * $dbu)}] \
    [expr {round(($x2 + $grow) * $dbu)}] [expr {round(($y2 + $grow) * $dbu)}]]
}

# Blockages over the places of the markers between nets in REPORTS, each the marker's box grown by 5 nm, so that it
# covers the two shapes that the marker lies between. A pair of nets that met in more than one report walks along its
# parallel run when held out so: on run 22's route `_17106_` and `_17109_` met at x = 48.119, 48.047 and 47.975 um in
# three rounds, each time where the upper net's via to M3 stands one M3 track left of the lower net's. Each place of
# such a pair is held out 0.1 um around.
proc hold_out_places {reports} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set pairs {}
  foreach report $reports {
    foreach marker [read_markers $report] {
      if {[lindex $marker 0] ne "between"} continue
      dict set pairs [lindex $marker 2] $report 1
    }
  }
  set boxes {}
  foreach report $reports {
    foreach marker [read_markers $report] {
      if {[lindex $marker 0] ne "between"} continue
      set grow [expr {[dict size [dict get $pairs [lindex $marker 2]]] > 1 ? 0.1 : 0.005}]
      dict set boxes [list [lindex $marker 4] {*}[marker_box $marker $grow]] 1
    }
  }
  set blockages {}
  foreach place [dict keys $boxes] {
    set layer [$tech findLayer [lindex $place 0]]
    if {$layer eq "NULL"} {
      error "a marker names layer [lindex $place 0], which the technology does not have"
    }
    lappend blockages [odb::dbObstruction_create $block $layer {*}[lrange $place 1 end]]
  }
  puts "Reroute: [llength $blockages] marker places held out for the route"
  return $blockages
}

proc release_places {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# The cells to mirror: those with a pin on a net of a marker between nets in REPORT within 0.1 um of it, where an
# earlier report in EARLIER holds a marker between the same objects at the same place (within 10 nm).
proc cells_at_kept_markers {report earlier} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set seen {}
  foreach older $earlier {
    foreach marker [read_markers $older] {
      if {[lindex $marker 0] ne "between"} continue
      lappend seen [list [lindex $marker 2] [marker_box $marker 0.01]]
    }
  }
  set cells {}
  foreach marker [read_markers $report] {
    if {[lindex $marker 0] ne "between"} continue
    lassign [marker_box $marker 0] x1 y1 x2 y2
    set kept 0
    foreach old $seen {
      lassign [lindex $old 1] ox1 oy1 ox2 oy2
      if {[lindex $old 0] eq [lindex $marker 2] && $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2} {
        set kept 1
      }
    }
    if {!$kept} continue
    set near [expr {round(0.1 * $dbu)}]
    foreach {all name} [regexp -all -inline {net:(\S+)} [lindex $marker 2]] {
      if {$name in {VDD VSS}} continue
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$iterm getBBox]
        if {[$box xMax] < $x1 - $near || [$box xMin] > $x2 + $near || [$box yMax] < $y1 - $near ||
            [$box yMin] > $y2 + $near} continue
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

# Mirrors each of CELLS about its vertical axis, in place, and adds every net on it to the dict NETS_NAME.
proc mirror_cells {cells nets_name} {
  upvar 1 $nets_name nets
  set flipped {R0 MY MY R0 MX R180 R180 MX}
  foreach inst $cells {
    set orient [$inst getOrient]
    if {![dict exists $flipped $orient]} {
      error "[$inst getName] stands in orientation $orient, which has no mirror in its row"
    }
    lassign [$inst getLocation] x y
    $inst setOrient [dict get $flipped $orient]
    $inst setLocation $x $y
    puts "Reroute: [$inst getName] ([[$inst getMaster] getName]) mirrored from $orient to [$inst getOrient]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}

# ROUTE OF SOME NETS
# The router routes every net that has a guide, and a routed database keeps the guides of all nets, so a route on it
# would take the whole block again over its own wires. Every net but those given hands its guides to held_guides, so
# that the router keeps its wires and routes only the given nets.
# A held net also hands over its non-default rule (the tree's double spacing) for the route. Held with it, the tree's
# nets drew markers in the router's count that its checker does not find on the same wires: on run 22's route, 502
# (416 of them against a rail 27 nm away, where the rule asks 36) that stood through every pass, so that each pass
# took the whole block again (8 to 10 minutes at 12 threads) and the count never ended. Without the rule on held nets
# the count went 1639, 104, 60, 27 and 26 in the passes of a round of 166 nets, which took 8 minutes in all, 3 s a
# pass at the end. The rules come back before the database is written, and the full check after the route reads
# them (flow/route_check.tcl).
set held_guides {}
set held_rules {}

proc keep_guides {nets} {
  global held_guides held_rules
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
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set held_rules $name $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "Reroute: [dict size $nets] nets to route, $kept of them with guides;\
    [dict size $held_rules] held nets without their non-default rule for the route"
  if {$kept != [dict size $nets]} {
    set bare {}
    dict for {name net} $nets {
      if {[llength [$net getGuides]] == 0} {
        lappend bare "$name ([llength [$net getITerms]] cell pins, [llength [$net getBTerms]] ports)"
      }
    }
    error "[llength $bare] of the nets to route have no guides: [join $bare {, }]"
  }
}

proc restore_guides {net} {
  global held_guides held_rules
  if {[dict exists $held_rules [$net getName]]} {
    $net setNonDefaultRule [dict get $held_rules [$net getName]]
    dict unset held_rules [$net getName]
  }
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
  global held_guides held_rules
  set block [ord::get_db_block]
  foreach name [dict keys $held_guides] {
    restore_guides [$block findNet $name]
  }
  dict for {name rule} $held_rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  set held_rules {}
}

# The router can stop with DRT-1231 on a pin without an access point, on a net that was not given but whose
# neighbours moved (run 12: the scan enable pin of gen_lane[0].u_lane.slot_progress[170]). Each net that it names
# gets its guides back and loses its wires, and the route runs again with it, up to three times. The router's
# messages go to a file of their own, from which the pins are read, and any other error stops the stage. NETS_NAME
# names a dict variable of the caller, which gains those nets. PASSES, where given, ends the route after that many
# passes. MIRRORED cells are mirrored first (mirror_cells).
proc reroute {nets_name log_stem report {passes 0} {mirrored {}}} {
  upvar 1 $nets_name nets
  set block [ord::get_db_block]
  global_route -start_incremental
  mirror_cells $mirrored nets
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # A net left with one pin has nothing to route, and its old wire would float: in a trial of the ECO on run 22's
    # route, clknet_leaf_55_clk_regs had driven only a lockup latch that moved to its launching flop's clock.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      puts "Reroute: $name has one pin left, so it loses its wires and is not routed"
      dict unset nets $name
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
