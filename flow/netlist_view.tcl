read_db $::env(FLOW_BUILD)/final/6_final.odb

# Cells without signal pins (fillers, taps and decaps) are left out, since no timing or simulation tool reads them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_BUILD)/final/rhea_ess.v
puts "netlist_view: left out the masters without signal pins, [join [lsort $physical] {, }]"
