source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reroute.tcl]

read_db $::env(REPAIR_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $build/reports

# MARKER NETS
# Every net that the full check names is routed again, with every other wire held.
remove_fillers
set nets [marker_nets $::env(ROUTE_MARKERS)]
puts "Route repair: [marker_count $::env(ROUTE_MARKERS)] markers on [dict size $nets] nets"
set_thread_count $::env(NUM_CORES)
reroute nets $build/logs/$::env(REPAIR_STEM) $reports/$::env(REPAIR_STEM).rpt

# Rows carry the implant of their threshold, so every threshold needs its own fillers.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $::env(REPAIR_DB)
