Run 12: clock leaves, macro clock buffers and supply via stacks
===============================================================

Run 12 took run 11's synthesis and floorplan and rebuilt the power grid and every later stage, with the changes that
run 11's misses called for. Each was traced on run 11's final database and its sign-off reports first.

Clock-pin slew
--------------

Sign-off read up to 298.3 ps at TT on 125 clock pins. The register lines of its TT timing name 22 nets behind them.
The worst, ``clknet_1_1__leaf__39108_``, is a gated leaf: a BUFx16f drives 13 sinks over 91 um, through 200 um of wire
(18.8 um on M2, 32.8 on M3, 36.9 on M4, 111.4 on M5). With the extracted SPEF at SS its far sink saw::

    13   43.17   16.39   23.12 1444.39 ^ clkbuf_1_1__f__39108_/Y (BUFx16f_ASAP7_75t_L)
                285.25   86.08 1530.47 ^ u_builder.bw_l3_data[109]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

where the M5 estimate that built the tree gave 21.0 ps of wire and 73.8 ps of slew. The global router keeps only
clock nets without register clock pins on the clock layers (M4 to M7); leaf nets are routed as signals, and one leaf,
``clknet_1_1__leaf__39090_``, lay wholly on M2 and M3 (74.9 um). Over all clock nets, slew followed the span of the
sinks with their driver: of the 385 that span under 40 um, those without macro pins stayed at or under 38.2 ps at TT,
while 12 of the 16 that span over 60 um exceeded 60 ps, and one of the 13 between 40 and 60 um. Some leaf buffers stood far from their sinks (16 um of sinks, 64 um
with the driver) since the tree stage placed them so; nothing moved them later.

The macro nets were the other cause: each macro's BUFx4f stood at the tree net's driver, up to 48 um from its pins,
which load 25 fF each, and gave up to 290.9 ps.

Fix, in the tree stage: every clock net with a register, latch, gate or macro clock pin that spans more than 40 um with
its driver is split, its sinks halved across the longer side of their box until each group spans at most 30 um, each
group behind a BUFx12f at its centre. The macro buffer is a BUFx16f at the macro's clock pins, fed from a tree net
that drives no register, so that its long wire lies on the clock layers.

DRC
---

Every crossing of an M5 strap (0.12 um) under an M8 strap (1.6 um) had a stacked via of 20 rows at 78 nm, whose M6 pad
stood 54 x 1,536 nm: M6.W.2 limits M6's vertical width to 640 nm, and the deck's first marker, 54 x 1,536 nm at
(24.225, 31.092) um, is one such pad. The power grid database held 1,031 of these stacks, and the deck drew about a
fifth of the die. At y = 47.26 um the V7 array of the stack (``via7_8_120_1600_21_1_78_78``) had 21 rows against the 20
of the M7 pad below it, so its bottom cut stood outside that pad; why only that strap row was marked was not traced.
Fix: ``-max_rows 7`` on both M5-M8 connections, which gives pads of 0.522 um and V6 and V7 arrays of seven rows each.

Setup and the ECO
-----------------

Run 11's worst path lost 48 ps from the repair at global route to the detailed route, and its capture leaf was clocked
99 ps before the launching leaf. The repair at global route now keeps 20 ps of setup margin. The ECO read the
extracted SPEF but had no parasitics source for the nets that it changed (EST-0027), so it priced new buffers at zero
wire; it now estimates from placement first, and the SPEF then overrides every net that it has.

Hold buffer check
-----------------

Run 11's route stage logged ``Inserted 217 hold buffers`` while 860 new cells named hold<N> appeared and cell area
grew by 0.4%; its tree stage logged 4,190 for the 4,190 cells that appeared. The log's figure counts repairs, not cells,
so the check now holds the logs against the names only on whether any hold buffers were inserted.

Placement and tree
------------------

Placement repeated run 11's chains: 16 chains of 430 to 431 flops, the longest link 38.0 um, 1,424 lockup latches.

The leaf split took 44 nets and added 146 buffers. The skew trim then moved 37 leaves up a level, most of them split
leaves, which the split had made a buffer later, and gave 25 early leaves a buffer.

========================================== =============== ===============
After the tree, SS / FF                    Run 11          Run 12
========================================== =============== ===============
Skew over the flops                        73.9 / 59.9 ps  74.9 / 60.2 ps
Macros from the registers' mean, SS        -41 to +56 ps   -64 to +26 ps
Hold buffers, of cell area                 4.47%           2.02%
Setup / hold slack                         +33.5 / +6.9 ps +19.9 / +7.0 ps
========================================== =============== ===============

At SS, twelve of the fourteen macro clock pins came 47 to 64 ps ahead of the registers' mean; bank 2 stands at
-19.3 ps and bank 3 at +26.1 ps, which was not traced.
The hold repair after the tree logged 1,858 buffers against 4,190 in run 11. Its progress lines named a macro data or
address input as the worst endpoint in 220 of run 11's 222 lines, when the macros' clocks stood from -41 to +56 ps,
and in 3 of run 12's 136.

Global route
------------

Global routing removed its overflow in six extra iterations, with M2 the most used layer at 37.2%::

    Global route: setup -86.7 ps
    Global route, repaired: setup -8.7 ps

Before the repair the worst path was again lane 0's stage-5 occupancy register (-80.5 ps), against -152.4 ps in run 11.
The setup repair reached +20.5 ps with its margin, and the hold repair that followed (533 repairs logged, cell area
+0.3%) and the legalization after it took that to -8.7 ps (TNS -20.8 ps), with hold at +3.8 ps.

Detailed route
--------------

Detailed routing ended clean after seven passes, in 65 minutes on 8 threads (up to 23.2 GB), with 408,167 um of wire
and 573,201 vias, against 427,610 um and 609,028 in run 11::

    Number of violations = 19181, 3384, 2397, 99, 17, 17, 0

ECO
---

The ECO stopped twice before it ran through. First, ``estimate_parasitics -placement`` ahead of the SPEF made
``repair_design`` stop::

    [ERROR EST-0104] inconsistent parasitics state

That line was taken out, and setup is now repaired by sizing, pin swaps and threshold swaps only, which keep every net
and its extracted parasitics. Second, the incremental detailed route stopped on a net that the ECO had not touched::

    [ERROR DRT-1231] Pin gen_lane\[0\].u_lane.slot_progress\[170\]$_SDFFE_PP0P_/SE does not have access point

The stage now reads the router's messages from a file of their own, destroys the wires of the nets whose pins it
names, and routes again. In run 12 that took one retry::

    ECO route: gen_lane\[0\].u_lane.slot_progress\[170\]$_SDFFE_PP0P_/SE has no access point, so the wires of net8877 are destroyed

after which the router went through the whole die in four passes (811, 493, 492, 0 markers, 33 minutes).

=========================================== ============== ==============
ECO, on its own extraction, SS / FF         Before         After
=========================================== ============== ==============
Setup WNS                                   -32.4 ps       +3.0 ps
Setup TNS                                   -78.8 ps       0
Hold WNS                                    -3.8 ps        +5.4 ps
=========================================== ============== ==============

The repair buffered 7 nets for slew, resized five cells for setup (three up, two to a faster threshold) and added 23
hold buffers; 72 nets were rerouted. The final database has 15,017 um2 of design area, against 15,173 um2 in run 11.

Sign-off
--------

``signoff run signoff/rhea_ess.toml --record -j 11`` ran on the final database, every check to its end, in 1 h 43 min (6,156 s to its last check).
It read signoff/pending as it stood after run 11, so the rows whose misses run 12 no longer has failed as stale::

    PASS  lock, size, structure, placement, design, crossings, bench, equiv, lvs, parasitics, corners, exceptions,
          constrained, sdc, grid, routing, coverage, rtl, macros, gatesim, mutants, power
    FAIL  electrical   fail pending/slew/*/SS: nothing fails under the pending row rhea_ess:electrical:slew/*/SS: remove the row
    FAIL  slack        fail pending/setup/*/SS: nothing fails under the pending row rhea_ess:slack:setup/*/SS: remove the row
    FAIL  clocks       fail pending/slew/*/TT: nothing fails under the pending row rhea_ess:clocks:slew/*/TT: remove the row
    FAIL  drc          fail pending/rule/M6.W.2: nothing fails under the pending row rhea_ess:drc:rule/M6.W.2: remove the row
                       fail pending/rule/V7.M7.EN.1: nothing fails under the pending row rhea_ess:drc:rule/V7.M7.EN.1: remove the row
    FAIL  ir           0 of 2 items passed, 6156 s
            fail drop/VDD: 3.0503 % (at most 2.4), 21.4 mV at gen_lane[0].u_lane.u_ctx_hi.u_macro (55.264, 19.104)
            fail drop/VSS: 7.2651 % (at most 2.4), 50.9 mV at gen_lane[1].u_lane.u_ctx_hi.u_macro (153.112, 18.72)
    OPEN  goals        fail clock_skew_ns: 0.10616 (at most 0.08)
    SIGNOFF FAIL rhea_ess (not signed off): 22 passed; failed: ir, drc, slack, clocks, electrical; open: goals

Those five rows, and the row of the own hold buffer check, which now passes, were then taken out of signoff/pending, and ``signoff run --only slack,electrical,clocks,drc`` on the
same build, with the new file, passed all four::

    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       32 of 32 items passed
    PASS  drc          3 of 3 items passed

========================================== =================== ===================
Sign-off figure                            Run 11              Run 12
========================================== =================== ===================
Setup, func / capture / mbist, SS          -79.9 ps            +3.0 ps
Setup, shift, SS                           +277.7 ps           +286.0 ps
Hold, FF, every mode                       +5.0 ps             +5.0 ps
Pins over the 0.32 ns slew limit, SS       8                   0
Clock-pin slew at TT, worst                298.3 ps            37.3 ps
DRC rules beyond a stock block's           M6.W.2, V7.M7.EN.1  none
Clock skew                                 86.6 ps             106.2 ps
Power, TT                                  66.4 mW             66.4 mW
IR drop, VDD / VSS                         2.31% / 6.44%       3.05% / 7.27%
Wire                                       427,376 um          408,010 um
========================================== =================== ===================

The worst setup path of each timed mode now runs from ``u_store.source_s4[3]`` to lane 1's stage-5 occupancy register,
launched at 381.4 ps through one split leaf and captured at 316.4 ps on lane 1's gated tree; worst_paths.txt holds it.

The project's own checks on the same build (``make checks``) all pass, and each failed on its bad input
(``make checks_cases``, nine cases):

=================== ======================================================================
Check               Result
=================== ======================================================================
scan_shift          pass, 16 chains of up to 431 flops, 495 shifts at 10 ns
x_after_reset       pass, control outputs known in all 1,630 clk samples
mbist_netlist       pass, 5,680 clk cycles, every macro; the planted fault fails macro 9 alone
scan_chains         pass, longest link 38.0 um, 1,426 lockup latches
slvt_share          pass, 17.52% of the cells
hold_buffers        pass, 2,414 buffers, 2.61% of the cell area; 2,414 logged
clock_slew          N/A, the SDC sets no clock slew limit of its own
=================== ======================================================================

The hand-off views (``make views``) were all written, and ``make picture`` drew layout.png from the final database.

Both misses are new or larger than in run 11. Skew rose from 86.6 to 106.2 ps: the 18 latest sinks, 410 to 435 ps at
SS, hang from 10 of the buffers that split the builder's gated leaves (``leaf_split_buffer_68`` to ``_84``), whose
inputs the skew trim had already moved up one level; the earliest flops, in ``u_builder.group2``, see 329.0 ps. IR drop
rose on both rails, VSS from 6.44% to 7.27% and VDD from 2.31% to 3.05%, both at the context macros near the south
edge. The via stacks now have seven rows instead of 20, but how much of the rise that makes was not separated.

Next
----

- IR drop: put several M9 straps under each bump column, with the sources on each, so that the south band's current
  reaches its bumps over more than one 1.6 um strap; measure the via stacks' share on the same build.
- Skew: keep the split buffers of gated leaves off the latest level, for instance by splitting before the builder
  balances its gated branches, and measure skew after routing rather than at the tree's estimate.
- signoff/pending now holds run 12's three misses; a complete sign-off run has not yet read it.
