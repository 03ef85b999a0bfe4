Run 11: the first full pass to GDS and sign-off
===============================================

Run 11 took run 10's synthesis and built every later stage with the 0.48 um gap between the pair halves, the ECO's
extraction in a session of its own and the route stage's setup gate moved after its repair. It is the first run that
reached the ECO, the final database, the GDS and the hand-off views, and the first judged by ``signoff run``.

Placement and tree
------------------

========================================== ===========
Placed, then after the tree                Run 11
========================================== ===========
Flops per chain                            430 - 431
Longest link between cells                 39.1 um
Lockup latches                             1,427
Skew over the flops, SS / FF               73.9 / 59.9 ps
Hold buffers, of cell area                 4.47%
Setup / hold slack after the tree          +33.5 / +6.9 ps
========================================== ===========

The trim took six actions here, against 18 in run 10, since the gap moved the pair and the cells around it.

Global route
------------

Global routing removed its overflow in seven extra iterations, with M2 the most used layer at 38.3%. The route stage
stopped here at first::

    Global route: setup -152.4 ps
    Error: route.tcl, 21 setup misses by 152.4 ps at global route

The gate read slack before ``repair_design`` had buffered the long nets for their routed length. It now reads slack
after the repair, which gave::

    Global route, repaired: setup -1.4 ps

with hold at +9.8 ps after 217 hold buffers.

Detailed route
--------------

Detailed routing ended clean after seven passes, in 63 minutes on 8 threads (up to 22.0 GB), with 427,610 um of wire
and 609,028 vias::

    Number of violations = 21950, 3841, 2942, 132, 3, 13, 0

The marker at the pair's shared edge did not come back.

ECO
---

=========================================== ============== ==============
ECO, on its own extraction, SS / FF         Before         After
=========================================== ============== ==============
Setup WNS                                   -49.2 ps       -79.9 ps
Setup TNS                                   -175.9 ps      -128.7 ps
Hold WNS                                    +2.7 ps        +5.0 ps
=========================================== ============== ==============

Repair added 10 buffers for slew on 15 nets, cloned three cells, resized two and added 8 hold buffers. Its own
estimate after the repair was +7.3 ps, but after the 63 nets were rerouted the worst path read -79.9 ps. All six
failing endpoints are in ``gen_lane[0].u_lane.s5_occupied``, launched by ``u_store.source_s4[0]``::

    u_store.source_s4[0]$_DFF_P_/CLK   386.51  (register tree, leaf 4)
    wire13242/Y (BUFx3_ASAP7_75t_L)     55.65
    wire13241/Y (BUFx3_ASAP7_75t_L)     57.78
    gen_lane[0].u_lane.s5_occupied[4]$_DFF_P_/CLK  1463.75 - 1176  (lane 0's gated tree)
    -79.93   slack (VIOLATED)

Two things add up on this path. The capture flops hang from lane 0's gated tree, 99 ps earlier than the launching
register's leaf, and the repair put two wire buffers on one net of the path, which its placement estimate priced
lower than their routed length. The ECO's ``repair_design`` also warns that it has no estimated parasitics
(EST-0027) and works from wire load models, so it saw 15 slew violations where sign-off later counts more.

Sign-off
--------

``signoff run`` ran on the final database with 8 cores, and a second run with 6 cores took the routing, macro, clock,
constraint and goal checks alongside it. Its lines::

    PASS  lock, size, structure, placement, design, crossings, grid, lvs, coverage, equiv, rtl, parasitics, corners
    PASS  routing      6 of 6 items passed
    PASS  sdc          43 of 43 items passed
    PASS  constrained  33 of 33 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  bench        10 of 10 items passed
    FAIL  slack        setup/func/SS: -0.079927 ns ... 6 of 16385 endpoints miss, by 0.1287 ns in all
    FAIL  electrical   slew/func/SS: 8 pins over; worst _72995_/A2 0.355 ns (at most 0.32)
    FAIL  clocks       slew/func/TT: 298.27 ps (at most 60), u_builder.bw_l3_data[109]$_DFFE_PP_/CLK; 125 of 8399 pins over
    FAIL  goals        clock_skew_ns: 0.0866 (at most 0.08)
    FAIL  drc          rule/M6.W.2: 203 ... rule/V7.M7.EN.1: 19 ...; the deck ran on 59 of the die's 294 windows
    N/A   antenna      the kit has no antenna rules

The gate-level bench runs (``gatesim``), the mutants, the workload's activity for ``power``, then ``ir``, ``levels``,
``faults`` and ``record`` were still running when this record was written. The gate-level workload took about
45 minutes a start on the final netlist.

Sign-off's setup figure equals the ECO's own (-79.9 ps), and on the database before the ECO it read -49.2 ps, as the
ECO did. The worst setup and hold path of each mode are in worst_paths.txt.

The project's own checks on the same build:

=================== ======================================================================
Check               Result
=================== ======================================================================
scan_shift          pass, 16 chains of up to 431 flops, 495 shifts at 10 ns
x_after_reset       pass, control outputs known in all 1,630 clk samples
mbist_netlist       pass, 5,680 clk cycles, every macro; the planted fault fails macro 9 alone
scan_chains         pass, longest link 38.8 um, 1,427 lockup latches
slvt_share          pass, 16.61% of the cells
hold_buffers        fail, 5,058 cells named hold<N> against 4,415 in the stage logs (5.34%)
clock_slew          N/A, the SDC sets no clock slew limit of its own
=================== ======================================================================

Every check was also seen to fail on its bad input (``make checks_cases``). The hand-off views (``make views``) were
all written: GDS, LEF, Liberty at the slow, typical and fast corners in a session each, the netlist, the SPEF and an
SDC for each mode.

Complete sign-off run
---------------------

A second ``signoff run signoff/rhea_ess.toml --record -j 8`` on the same build, started in the next session, ran every
check to its end in 2 h 4 min, alongside run 12's flow. It repeated the figures above and added::

    PASS  gatesim      12 of 12 items passed, 4370 s
    PASS  mutants      2 of 2 items passed, 3950 s
    PASS  power        4 of 4 items passed, 7338 s
    FAIL  ir           1 of 2 items passed, 7441 s
            fail drop/VSS: 6.4443 % (at most 2.4), 45.1 mV at gen_lane[1].u_lane.u_ctx_hi.u_macro (153.112, 18.72)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL rhea_ess (not signed off): 22 passed; failed: ir; open: drc, slack, clocks, electrical, goals

Power in the workload's second phase is 66.4 mW at TT. VDD drops 16.2 mV (2.31%) at worst. VSS drops 45.1 mV at lane 1's
context macro ``u_ctx_hi``, near the south edge. VDD has a bump row at y = 9 to 25 um; VSS has none south of
y = 34 um. The largest branch current of the VSS analysis, 9.76 mA, runs north on the 1.6 um M9 strap at x = 165 um
from y = 27.1 to 36.5 um, into that bump row, and the three other VSS straps carry 6.5 to 9.0 mA over the same span.
The south band's VSS current thus reaches its bumps only over 1.6 um M9 straps; how much of the drop each layer makes
was not measured. ``--record`` wrote the 21 figures of this run to signoff.csv.

Next
----

- Setup: move the capture flops of lane 0's stage 5 later on their tree, or the launching register earlier, and
  give the ECO's repair routed estimates for the nets that it adds.
- Clock-pin slew: trace the 125 pins, which the skew trim's moved leaves are the first suspects for.
- DRC: trace the M6 width and V7 enclosure markers to their shapes in the supply grid.
