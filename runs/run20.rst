Runs 20 and 21: router markers, spare cells and the macro reach
================================================================

Run 20 built release 1.1 (c1ce8c4) again with ``make eco NUM_CORES=12``, to read the ECO's router markers at their
cause. Run 21 built the same RTL with the spare groups and the 110 um macro reach (62a989a, with the route check of
f9385b8 run by hand), through placement, the tree and routing at 10 and 12 threads, to judge them before a release
run. Both ran on 2026-12-27 on a machine that other runs shared, and neither reached the final stage.

Router markers (R21)
--------------------

The ECO's detailed route was not an incremental route. The routed database keeps the global route's guides of every
net, and the router takes every net with a guide as a net to route, so the ECO's route took the whole block again over
its own wires. Run 20's ECO log shows the full count where run 19's ECO had rerouted 161 nets::

    Nets to reroute: 161
    [INFO DRT-0157] Number of guides:     510717
    [INFO DRT-0184] Done with 228407 vertical wires in 7 frboxes and 168716 horizontal wires in 5 frboxes.

against 510,956 guides and 228,369 vertical wires in the route stage itself. Its first pass needed 13.1 GB and 79 s for
its first tenth, against 9.3 GB and 36 s in the route stage's first pass, and it ended at 1,313 markers as in runs 13
to 19. The stage was then ended by the machine's memory limit, while other runs shared it, so run 20 has no ECO
database and its markers were not read marker by marker.

The route itself was not clean either. The router ended run 20's route at no marker in its fifth pass, but it counts
markers only in the windows that its last passes routed again. Its own checker (``drt::check_drc``) on the same
database, before fill, found 696:

===================== ===== ===== ===== ===== ===== ======
Rule                  M1    M2    M3    M4    M5    M6
===================== ===== ===== ===== ===== ===== ======
end-of-line keep-out        229   161   32    21    1
metal spacing         14    52    36    2     5
corner spacing              25    35    8     1     1
end of line                 24    21    8     7
minimum width               3     8     2
===================== ===== ===== ===== ===== ===== ======

602 of the 696 lie on the lines between the router's windows of seven global-route cells (3.99 um), and they stand in
columns at x of about 52, 76 to 84, 100 to 104, 124 to 128 and 176 um, the columns in which run 19's 482 ECO markers
stood. No marker of the route lies at ``leaf_split_buffer_89``, where run 19's ECO left one, so that marker came from
the ECO's own route. Sign-off's routing check and DRC deck passed this route in runs 18 and 19, and the deck draws 59 of
294 windows a run.

Changes (f9385b8):

- A route is judged by the router's checker on the whole block (flow/route_check.tcl), after the route stage and
  after the ECO. Where it finds markers, every net that they name is routed again, with every other net's guides
  taken off so that the router keeps their wires, in up to two rounds. A database with a marker left stops the flow.
- The ECO routes only its changed nets in the same way, and fails on a marker left in the router's own count.

With guides on the changed nets alone, the ECO's route on run 20's routed database (a test at 3 threads, stopped in its
second pass for time) read 2,428 guides and assigned 1,020 vertical wires. Its first pass still visits every window
and ended at 1,442 markers, and its second was at 730 at 80% of the block when it was stopped.

Spare cells and the macro reach (run 21)
----------------------------------------

Placement put 29 spare groups (377 cells, 0.91% of cells and 0.81% of cell area) 18.8 to 24.9 um apart, and the
chains came out at 434 to 435 flops with 568 lockup latches and no link over 38.0 um. Setup at placement was +99.4 ps
and hold +12.6 ps, as without spares.

The tree stage took every macro tap within 110 um. Lane 1's upper context macro now hangs from ``leaf_split_106``,
44 um away, in place of run 19's 141 um tap, and every macro stands 51.7 to 66.7 ps ahead of the registers' mean at SS
on the tree's estimate. The tree ended at 84.3 ps of skew on its estimate, +20.95 ps setup and +7.56 ps hold, with
hold buffers at 2.74% of cell area.

At global route the skew read 117.0 ps, against 77.2 ps in run 20. The latest sinks, ``u_pipe.data2`` at 468 ps,
hang from two leaf split buffers at (120, 94) um whose input net, ``clknet_2_1__leaf_clk_regs``, is driven 68 um away
and carries 33 pins; the global route reads 92 ps from its driver to those buffers. The tree's estimate does not see
this, and the final stage's threshold trim took no more than 15 ps off in runs 18 and 19, so the tree must change
before a release run. After the repair at global route setup read +23.9 ps and hold -6.9 ps (run 20: +26.2 and
+4.6 ps); the ECO repairs hold on the extraction.

The detailed route was ended by the machine's memory limit in its second pass and was run again from the global
route's database at 12 threads; it ended at no marker in its fifth pass. The route check then found 724 markers on
303 nets. The first repair round routed those nets alone (303 of 47,000 with guides); its passes read 3,512 markers,
then 648, and in its third pass the router stopped with DRT-1231::

    [ERROR DRT-1231] Pin u_frontend.skid_data\[38\]$_DFFE_PP_/SI does not have access point

The retry gave that pin's net no guides, since the incremental global route routes only nets whose connections
changed, and the round stopped. A net that DRT-1231 names now gets back the guides that it held (7123349). The round
was started again with that change. It repeated the passes and the stop, gave ``_05436_`` its held guides back and
started the route again, which had not ended when this record was written, so no route check after a repair has been
read yet.

What was not run
----------------

- Neither run reached the ECO's reroute, the final stage, the views, sign-off or the own checks, so the route
  repair, the ECO's time and markers, the macro clock offsets on an extraction, the spare cells after routing and
  the hand-off views of shift and MBIST on a final netlist are all still to be seen.
- The ten ECO markers that the release review asked for were not read one by one, since run 20's ECO database was
  lost with the stage. The figures above come from the ECO's log and the route check.
- Both runs shared the machine with other runs; memory ran out twice and ended a stage each time.
