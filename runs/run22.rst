Run 22: the parent split, and a release candidate
=================================================

Run 22 is one ``make signoff NUM_CORES=12`` from a fresh clone of 2b78a5b into an empty build folder, started on
2026-12-27 at 15:28 as a candidate for release 1.2. Before it, four variants of the tree stage ran at 3 threads on
run 21's placement (spare groups in, 110 um macro reach) to global route, to judge R26 there. The record below gives
those trials, the router checker's markers read window by window, and the stages of run 22 as far as they ran.

The tree at global route (R26)
------------------------------

A read-only probe compared, for every clock net, the wire delay from its driver to its latest load on the tree's
estimate (M5's resistance, placement) and on global-route parasitics. On run 21's global route the largest differences
lay on the nets one level above the leaves, which the leaf split's copies had joined:

=============================== ====== ======== ============ ============
Net (run 21)                    Loads  Span     Estimate     Global route
=============================== ====== ======== ============ ============
``clknet_2_1__leaf_clk_regs``   32     163 um   37.4 ps      92.4 ps
``clknet_2_2__leaf_clk_regs``   21     123 um   46.1 ps      91.6 ps
``clknet_2_3__leaf_clk_regs``   21     113 um   45.4 ps      84.3 ps
``clknet_2_1_0__39076_``        11     69 um    23.4 ps      61.0 ps
=============================== ====== ======== ============ ============

In run 20, without spares, the same first net had 18 loads over 107 um and read 16.7 against 21.0 ps. The fourth, in
a gated MBIST branch, drives loads 44 um west along the macro row's south edge, where the global route laid 146 um of
guides.

============================================================ ============ ============ ========== =========
Tree stage variant, on run 21's placement                    Skew, tree   Skew, global Setup,     Hold,
                                                             estimate     route        global     global
                                                                                       route      route
============================================================ ============ ============ ========== =========
run 21 (leaf split only)                                     84.3 ps      117.0 ps     +23.9 ps   -6.9 ps
parent split, every net with copies (first trial)            stopped: a clock gate's branch 589 ps, 829 trim buffers
parent split where a buffer feeds the net (cae981b)          79.6 ps      95.0 ps      +16.9 ps   +9.5 ps
the same, clock layers M5 to M7 at global route              79.6 ps      107.7 ps     -179 ps before repair
the same, late leaves trimmed again on global-route wires    stopped: incremental global route left congestion (GRT-0116)
the same, split again upwards, deepest first, over 8 loads   83.7 ps      115.5 ps
============================================================ ============ ============ ========== =========

Setup and hold at global route are after its repair. The third row is in the flow (cae981b) and in run 22: 4 nets
split into 17 copies. The worst setup path at global route then runs from ``u_builder.slot_state[1][0]``, clocked at
430.5 ps, to lane 0's ``s5_occupied[0]``, clocked at 343.6 ps, so 87 ps of the skew comes off its margin. The latest
sinks, ``u_pipe.data2`` at 438.8 ps, hang from a copy at (120, 94) um whose input net, ``leaf_split_142``, carries 11
loads over 158 um: the first-level net was split before the second-level net's copies joined it. Splitting deepest
first and upwards (the last row) moved the long wires to the first level and read worse. The clock gates' branches of
the level-3 groups (``clknet_2_1_0__39076_`` and ``__39077_``) read 30 to 38 ps over their estimate in every variant.
R26 therefore stays open at 95.0 ps against run 20's 77.2 ps.

The router checker's markers
----------------------------

Run 21's route check named 724 markers, 582 of them on the lines between the router's windows of seven global-route
cells (0.57 um each). The same checker (``drt::check_drc_cmd``) on windows of 17 um around them, at three offsets
up to 1.7 um apart, found every marker that lay 4 um or more inside all three windows (14 of 14, and 3 of 3 in a
second pair of windows), and no other. The markers are therefore the checker's findings on the layout, not on how it
cuts the block, and the router's own count missed them. Windows of 3 um around single markers found none, so a
check of that size shows nothing.

Run 21's repair round, restarted from its routed database at 8 threads with the DRT-1231 retry of 7123349, read
3,512 and 648 markers in its first two passes, stopped at DRT-1231 on ``u_frontend.skid_data[38]``'s SI pin, gave
``_05436_`` its guides back, and read 4,131 and 1,238 in the retry's first two passes. It was stopped in the third at
1,189, to give run 22's detailed route the memory.

Routing and the marker check
----------------------------

The detailed route took 44 minutes at 12 threads and ended at no marker in its seventh pass (20,335, 3,481, 2,518,
92, 1, 1, 0). The router's checker on the whole block then read 714 markers in about two minutes. The first repair
round (2b78a5b) routed the 304 nets that they name with every other wire held: its passes read 3,464 and 615, the
router stopped with DRT-1231 at ``u_frontend.pkt_data[30]``'s D pin and ``gen_lane[1].u_lane.s4_t0[11]``'s SE pin,
whose nets (``_09093_``, ``net8636``) it had not been given, and the retry read 4,063, 1,215, 1,170, 1,109 and then
1,108 in three passes in a row. The run was stopped there at 17:34, since it would not have ended.

A trial on the same routed database, with the two nets given from the start and a report after every pass, found the
stall's cause. From the second pass on, 502 of the router's markers lay on nets that it was not routing and stood
unchanged: 416 between such a net and a rail, almost all metal spacing on M1 and M2, 51 between two such nets and 35
between such a net and a cell. Their wires had not changed, and the checker had found none of them on the same wires.
The markers on the nets being routed went 107, 62, 1 and 0 in passes one to four.

=================================== ======= ============= ==================
Checker on the whole block           Markers Between nets  Within one net
=================================== ======= ============= ==================
run 22's route                       714     88            626
after the trial's six passes         363     14            349
=================================== ======= ============= ==================

A marker within one net names that net alone. Of the 349 after the trial, 328 stood at the same place and of the same
rule as before it, so routing the net again puts them back. Three were read shape by shape, on ``net7076`` (M2 metal
spacing), ``_30622_`` (M2 end-of-line keep-out) and ``_14732_`` (M4 end-of-line keep-out): each fills the 8 to 44 nm
between the enclosures of two vias of that net, where a wire of the same net runs through and joins them. The router's
own passes do not see them, and the deck judges the merged metal. Markers between nets are conflicts of the route.

Changes (03b4130): the check prints markers between nets and within one net, and the stage fails on any between nets
left after two repair rounds. The repair routes the nets of the markers between nets, and it and the ECO's route end
with their sixth pass, since the router's count holds markers that its checker does not find; the full check after
each judges. ECO 1's route does the same, and ``make eco1`` fails on a marker between nets in the full check.

Stages of run 22
----------------

================= =========== ====================================================================
Stage             Finished    Result
================= =========== ====================================================================
synthesis         15:29
clock tree        15:43       79.6 ps on the estimate, +23.35 ps setup, +7.57 ps hold, hold
                              buffers 2.81% of cell area, as in the 3-thread trial
global route      15:47       95.0 ps of skew, setup +16.9 ps, hold +9.5 ps after the repair
detailed route    16:31       no marker by the router's count in its seventh pass
marker check      16:33       714 markers (2b78a5b)
first repair      stopped     at 1,108 in the router's count, 17:34
================= =========== ====================================================================

At 18:39 the clean stage of 03b4130 was started on the same routed database (``make eco NUM_CORES=12`` in the
run's clone, pulled to 03b4130; the stages before it kept their keys). Its check read 88 markers between nets, on 166
nets. The first round's route stopped with DRT-1231 at the same two pins in its third pass, after 2,072 and 572, and
the retry read 2,638, 1,124, 1,088, 1,067, 1,062 and 1,062 by the router's count; the round took 55 minutes. The
checker then read 598 markers: 11 between nets and 587 within one net.

The second round stopped at once: the first had written its database without the guides of the nets that it held,
so one of the 22 nets of the second had none. 862f557 gives every held net its guides back before a database is
written, and 665f962 stops the stage when a round fails. The second round was then run by hand on the first round's
database, with the held nets' guides copied from the routed database (whose wires they still matched), through
flow/route_repair.tcl and flow/route_check.tcl of 862f557. It routed the 22 nets of the 11 markers between nets
in 34 minutes, without DRT-1231: 722, 504, 502, 502, 502 and 502 by the router's count, the 502 being the same kinds
on held nets as in the trial (so none on the routed nets from the second pass on). The checker then read 591
markers: 9 between nets and 582 within one net. All nine stood at the place and of the rule of a marker before the
round:

======================== ============================================ ======= ===========================
Rule                     Nets                                         Layer   Box (um)
======================== ============================================ ======= ===========================
end-of-line keep-out     ``_19587_``, ``brick_max[1]``                M3      46.782-46.800, 95.755
end-of-line keep-out     ``net7058``, ``u_store.u_pair_lo.rdata[18]`` M3      77.814-77.832, 43.879
end-of-line keep-out     ``_20324_``, ``net6158``                     M2      175.558, 62.226-62.244
corner spacing           ``_16925_``, ``net6664``                     M2      28.679-28.687, 39.888-39.906
corner spacing           ``_17179_``, ``_33581_``                     M3      23.922-23.940, 33.149-33.151
corner spacing           ``_17106_``, ``_17109_``                     M2      48.083-48.091, 39.888-39.906
corner spacing           ``_23405_``, ``_28921_``                     M3      79.794-79.812, 17.981-17.986
corner spacing           ``_02152_``, ``net7453``                     M5      87.768-87.792, 22.537-22.549
corner spacing           ``net6478``, ``_31912_``                     M3      99.738-99.756, 31.757-31.765
======================== ============================================ ======= ===========================

So the router's passes and its checker disagree on these two rules between nets too: a route that the passes see as
clean is put back with the same markers. The marker stage therefore fails on this layout after its two rounds, as
it should by its rule, and no later stage of run 22 ran. The cause in the router, and whether the deck judges these
places as the checker does, are not yet found; none of the nine is a short. At ``_17106_`` and ``_17109_`` the marker
lies between the outlines of two VIA23, one of each net, whose corners stand 8 nm apart in x and in y; whether their
M2 shapes come that close was not read.
