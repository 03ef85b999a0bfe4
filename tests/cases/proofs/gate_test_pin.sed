2s/^module trav_lane$/module trav_lane_mutant/
94s/\.test_en (cg_test_en),/.test_en (~cg_test_en),/
