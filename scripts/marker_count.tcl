# Prints the counts of a router marker report, as the route check does (flow/reroute.tcl), for MARKER_REPORT.
source [file join [file dirname [info script]] .. flow reroute.tcl]
set report $::env(MARKER_REPORT)
puts "Route check: [marker_count $report] markers in [file tail $report], [marker_count $report within] of them within one net"
puts "Route check between nets: [marker_count $report between]"
