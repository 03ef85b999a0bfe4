source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reroute.tcl]

read_db $::env(REPAIR_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $build/reports

# MARKER NETS
# Every net that a marker between nets names is routed again, with every other wire held (flow/reroute.tcl), and
# blockages over the places of this round's markers and of every earlier round's (REPAIR_EARLIER), so that a pair of
# nets that met at one place does not meet there again. A cell at a marker that an earlier round left in the same place
# is mirrored. The blockages leave markers in the router's count that no route can clear (held wires beside them, and
# access vias in them), so the route ends with pass repair_passes (passes count from 0) and the full check that follows,
# without the blockages, judges it. In trials on run 22's route the count went 1639, 104, 60, 27, 26 and 26 in the
# first six passes of a first round, two shorts between routed nets among the 26, and 141, 24, 26, 23, 23 and 22 in a
# second, where it stood at 22, all against the blockages, to pass 20; the passes after the sixth took 1.5 minutes each.
set repair_passes 10
remove_fillers
set report $::env(ROUTE_MARKERS)
set earlier $::env(REPAIR_EARLIER)
set nets [marker_nets $report between]
puts "Route repair: [marker_count $report between] markers between nets, on [dict size $nets] nets"
set mirrored [cells_at_kept_markers $report $earlier]
set blockages [hold_out_places [list {*}$earlier $report]]
set_thread_count $::env(NUM_CORES)
reroute nets $build/logs/$::env(REPAIR_STEM) $reports/$::env(REPAIR_STEM).rpt $repair_passes $mirrored
release_places $blockages

# Rows carry the implant of their threshold, so every threshold needs its own fillers.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
restore_all_guides
check_placement -verbose
global_connect
write_db $::env(REPAIR_DB)
