2s/^module trav_lane$/module trav_lane_mutant/
89s/assign lane_enable = rst | ~lane_idle | disp_valid;/assign lane_enable = rst | ~lane_idle;/
