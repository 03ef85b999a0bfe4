2s/^module trav_lane$/module trav_lane_mutant/
628s/queue_shifted\[i\] = issue_valid ? ready_queue\[i+1\] : ready_queue\[i\];/queue_shifted[i] = (issue_valid ? ready_queue[i+1] : ready_queue[i]) ^ ((i == 20) ? 5'd2 : 5'd0);/
