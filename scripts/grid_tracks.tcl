# Share of the signal tracks on M5 to M7 that the supply grid takes, on a database with the grid built.
read_db $::env(TRACKS_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

foreach layer_name {M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  # The kit's tracks are one uniform pattern on each layer.
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
    set low [$core yMin]
    set high [$core yMax]
    set span [expr {[$core xMax] - [$core xMin]}]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set low [$core xMin]
    set high [$core xMax]
    set span [expr {[$core yMax] - [$core yMin]}]
  }
  set first [expr {max(0, int(ceil(($low - $origin) / double($step))))}]
  set last [expr {min($count - 1, int(floor(($high - $origin) / double($step))))}]
  set tracks [expr {$last - $first + 1}]

  # A track is blocked where a wire on it would come closer to a supply shape than the layer's spacing.
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set blocked [dict create]
  foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        set shapes {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $layer} {
              lappend shapes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] \
                [expr {$y + [$shape yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape $shapes {
          lassign $shape x0 y0 x1 y1
          if {$horizontal} {
            set across [list [expr {$y0 - $keep}] [expr {$y1 + $keep}]]
            set along [list [expr {$x0 - $keep}] [expr {$x1 + $keep}]]
          } else {
            set across [list [expr {$x0 - $keep}] [expr {$x1 + $keep}]]
            set along [list [expr {$y0 - $keep}] [expr {$y1 + $keep}]]
          }
          set from [expr {max($first, int(floor(([lindex $across 0] - $origin) / double($step))) + 1)}]
          set to [expr {min($last, int(ceil(([lindex $across 1] - $origin) / double($step))) - 1)}]
          for {set track $from} {$track <= $to} {incr track} {
            dict lappend blocked $track $along
          }
        }
      }
    }
  }

  set total 0
  dict for {track intervals} $blocked {
    set end -1e18
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval from to
      if {$from > $end} {
        set total [expr {$total + $to - $from}]
        set end $to
      } elseif {$to > $end} {
        set total [expr {$total + $to - $end}]
        set end $to
      }
    }
  }
  puts [format "grid_tracks: %s %d tracks, %.1f%% of their length taken by the supply grid" $layer_name \
    $tracks [expr {100.0 * $total / ($tracks * double($span))}]]
}
