Run 4: first full-size placement
================================

Run 4 took the complete RTL with ``NUM_LANES`` = 2 through synthesis, floorplan, power grid and placement, with scan flops swapped in (not yet stitched) and the clock ideal. It decided the lane count (lane_count.rst) and showed that the step loop needs no RTL change at placement.

Timing at SS in func, with scan flops, clock gates, 5% OCV, 35 ps uncertainty and the 1.5 late macro derate:

====================================================================================== =========
Path                                                                                   Slack
====================================================================================== =========
worst overall: ``u_frontend.pkt_data[1]`` to ``u_frontend.pkt_data[48]``               +152 ps
worst S4: B3 ``rd_out[73]`` through the crossbar to ``gen_lane[1]`` ``s5_occupied[4]`` +165 ps
worst port path: ``rst_n`` to ``seg_out_valid`` (one-period bound)                     +306 ps
====================================================================================== =========

The S4 path from the report::

    0.00 ^ u_store.u_bank3.u_macro/clk (fakeram_256x128)
  327.00 v u_store.u_bank3.u_macro/rd_out[73] (fakeram_256x128)
  587.81 v _73444_/Y (OAI21x1_ASAP7_75t_SL)
  952.74 v gen_lane[1].u_lane.s5_occupied[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1117.24 data required time
  164.50 slack (MET)

The macro's 218 ps typical clock-to-output is derated to 327 ps. About 260 ps go to the crossbar and the wire from B3 to lane 1, and the rest to the interval test. This rests on the macro's typical-only view and is an estimate.

South band (review row R10): 196.1 x 43.6 um, 3,496 um2 of cells in 6,791 um2 of free rows, a density of 51.5%. Global routing with the platform's layer derating converged to zero overflow, with M2 at 34%, M3 29%, M4 21%, M6 22% and M7 2% used. No per-region congestion map was exported. Lane cells also spread into the west and east columns, which the picture of run 5 shows.

An earlier placement of the same netlist (run 2) had -1,077 ps: repair strung the ``scan_en`` net to all 6,900 SE pins into one chain of buffers. Removing the synthesis buffers and a fanout limit of 24 gave +44 ps, and the present flow keeps both. Buffering before placement was tried and gave -10.5 ps with 8,962 buffers, so it was dropped. Those runs were not kept as records beyond these figures.
