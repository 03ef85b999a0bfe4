source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reroute.tcl]

# FULL MARKER CHECK
# The router counts markers only in the windows that its last passes routed again. On flow run 20's route, which it
# ended at none as in run 19, its own checker on the whole block found 696, 602 of them on the lines between its windows.
# The stage is judged by the markers between nets (flow/reroute.tcl), and those within one net are counted.
read_db $::env(CHECK_ROUTE_DB)
read_constraints
remove_fillers
set_thread_count $::env(NUM_CORES)
drt::check_drc -output_file $::env(CHECK_ROUTE_REPORT)
set report $::env(CHECK_ROUTE_REPORT)
puts [format "Route check: %d markers on %s, %d of them within one net" [marker_count $report] \
  [file tail $::env(CHECK_ROUTE_DB)] [marker_count $report within]]
puts "Route check between nets: [marker_count $report between]"
