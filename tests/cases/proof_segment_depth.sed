2s/^module trav_lane$/module trav_lane_mutant/
483s/assign act_segment = found \& (s5_depth == 2'd3);/assign act_segment = found \& (s5_depth == 2'd2);/
