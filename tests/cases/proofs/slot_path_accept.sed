2s/^module trav_lane$/module trav_lane_mutant/
679s/slot_path\[i\]     <= 9'd0;/slot_path[i]     <= (commit \&\& s6_slot == 5'(i)) ? s6_path : slot_path[i];/
