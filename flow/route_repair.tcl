source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reroute.tcl]

read_db $::env(REPAIR_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $build/reports

# MARKER NETS
# Every net that a marker between nets names is routed again, with every other wire held. The router's count in this
# route also holds markers on held nets that its checker does not find on the same wires: in a trial on run 22's
# route, 502 of them (416 against a rail) stood unchanged from the second pass on, while those on the routed nets went
# 107, 62, 1 and 0 in passes one to four. It would therefore never end by its count, so the route ends with pass
# repair_passes (passes count from 0) and the full check that follows judges it.
set repair_passes 5
remove_fillers
set nets [marker_nets $::env(ROUTE_MARKERS) between]
puts "Route repair: [marker_count $::env(ROUTE_MARKERS) between] markers between nets, on [dict size $nets] nets"
set_thread_count $::env(NUM_CORES)
reroute nets $build/logs/$::env(REPAIR_STEM) $reports/$::env(REPAIR_STEM).rpt $repair_passes

# Rows carry the implant of their threshold, so every threshold needs its own fillers.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
restore_all_guides
check_placement -verbose
global_connect
write_db $::env(REPAIR_DB)
