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
