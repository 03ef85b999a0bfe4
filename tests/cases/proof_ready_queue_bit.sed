2s/^module trav_lane$/module trav_lane_mutant/
653s/ready_queue\[i\] <= first_slot;/ready_queue[i] <= first_slot ^ 5'd2;/
