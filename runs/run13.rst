Run 13: bump array, supply grid, clock tree and lockup latches
==============================================================

Run 13 took run 12's synthesis and floorplan and rebuilt the power grid and every later stage. Each change was traced
on run 12's final database and its sign-off reports first. The grid and placement were built from 9c51dbc, the tree
from 8ef9726, global and detailed routing and the ECO from adbe5d1, and the final stage from 62b327e. The stages that
stopped on the way are described below; each was run again from its own input.

IR drop
-------

Sign-off read 50.9 mV on VSS and 21.4 mV on VDD in run 12, against 16.8 mV (2.4% of 0.7 V). The drop was broken down by
layer with ``scripts/ir_grid.tcl``, the flow's own grid analysis, on run 12's final database with the power of its
sign-off run (``power/instances.tsv``, 66.38 mW) and the sources of its configuration. The script repeats sign-off's
figures on that layout (21.4 and 50.9 mV). Each group of layers was then given next to no resistance in turn, from the
bumps down, and the drop at the worst macro was read after each step:

=============================== =========================== ===========================
Share, at the worst point       VDD, lane 0 ``u_ctx_hi``    VSS, lane 1 ``u_ctx_hi``
=============================== =========================== ===========================
bump pad and M9 (V9)            1.5 mV                      31.4 mV
M8 (V8)                         10.0 mV                     9.7 mV
M8 to M5 via stacks (V5 to V7)  6.1 mV                      6.3 mV
M5                              2.6 mV                      2.2 mV
macro pins (M4, V4)             1.1 mV                      1.1 mV
total                           21.4 mV                     50.9 mV
=============================== =========================== ===========================

VSS had no bump within 34 um of the south edge, so the register files' current ran north on single 1.6 um M9 straps.
With the bumps fixed, the largest shares were M8 (one strap per rail every 10.8 um) and the via stacks under it. The
cell rails alone (M1, M2, V1) gave up to 4.4 mV on VDD and 6.8 mV on VSS, in the row just above the register files'
halo, where the M5 straps stop short of that row's lower rail.

Fix (``flow/bumps.tcl``, ``flow/pdn_grid.tcl``): one 50 um array with the rails alternating as a checkerboard and a bump
of each rail 17 um from the south edge; M9 straps of both rails, 2 um wide, alternating every 3.125 um, so that every
16 um pad covers three straps of its rail; M8 straps 1.6 um wide at 5.4 um a rail, half run 12's pitch, which doubles
the via stacks. The stacks keep seven rows for M6.W.2. The configuration's sources are written from the map by the same
script. On run 12's layout, with run 12's power, the new grid and map read:

=============================== =========================== ===========================
Share, new grid, run 12 layout  VDD, lane 1 ``u_ctx_hi``    VSS, lane 1 ``u_ctx_hi``
=============================== =========================== ===========================
bump pad and M9                 5.4 mV                      3.8 mV
M8                              1.5 mV                      1.5 mV
M8 to M5 via stacks             3.1 mV                      2.7 mV
M5                              0.9 mV                      0.7 mV
macro pins                      1.1 mV                      1.2 mV
total                           11.9 mV (1.70%)             9.8 mV
=============================== =========================== ===========================

VSS's worst point moved to the row above lane 1's register files (11.9 mV, 6.7 mV of it in the rails). On run 13's
placement, with run 12's power by instance name (61.1 mW matched), the grid read 11.7 mV on VDD and 9.8 mV on VSS.

The grid's share of the signal tracks, by ``scripts/grid_tracks.tcl`` on the power grid database (a track counts as
taken where a wire would come within the layer's spacing of a supply shape):

======= ============ ============
Layer   Run 12       Run 13
======= ============ ============
M5      7.9%         7.9%
M6      0.4%         0.8%
M7      0.3%         0.7%
======= ============ ============

Lockup latches
--------------

Run 12's chains had 1,424 lockup latches after placement, one for every five scan flops. ``scripts/lockup_causes.tcl``
counted them by cause: none at a change of clock domain, 343 at a change of tree branch and 1,081 at a change of clock
gate within one branch. The stitch now orders each stripe by clock group over windows of bands, and each chain takes
the window with the fewest latches whose longest link stays within 36 um. Run 13's placement has 577 latches (174 at a
branch, 403 at a gate), chains of 430 to 431 flops and the longest link 38.0 um, the scan_in[4] port link, as before.

Clock tree
----------

Run 12's extracted arrivals were compared flop by flop with the tree's estimate (M5's resistance on every clock wire)
and with a global route of run 12's tree. Against the extraction, the tree's estimate was off by -36 to +37 ps a flop
(median -13.7 ps), the global route's by +17 to +54 ps; the residual spreads were 73 and 37 ps. The latest sinks of
run 12 (406 to 435 ps) all hung from split buffers. The split had put a buffer behind the driver of 44 nets, among
them nets that feed clock gates or the root delay buffers (``leaf_split_buffer_30`` stood ahead of ``delaybuf_1_clk``,
``leaf_split_buffer_143`` ahead of the gate ``_74646_``), so whole gated branches sat one level deeper than the builder
had balanced them. Banks 2 and 3 were late because the macro buffer took only nets within 80 um: bank 2 hung from
``clkbuf_1_1_0_clk_regs`` (294.3 ps) and bank 3 from ``clkbuf_3_6_0_clk_regs`` (336.6 ps), while the root nets near
250 ps lay further away.

Changes:

- A long leaf is split by copies of its own driver on the driver's input net, so the split adds no level.
- Each macro's buffer can reach any ungated trunk net within 150 um. The nets are ranked by a model of 40 ps and
  0.39 ps/um fitted on run 12's placement; then the macro furthest from 60 ps tries the three nets its own error
  predicts best and keeps one only if the estimate improves, for up to ten steps. The stage fails when a macro clock
  pin ends outside 60 +/- 15 ps ahead of the registers' mean at SS.

The tree stage stopped twice on that check, as it should::

    Error: cts.tcl, 499 macro clock pins outside 60 +/- 15 ps ahead of the register mean at SS: u_store.u_bank1.u_macro/clk -38.0 ps, u_store.u_bank2.u_macro/clk -38.1 ps
    Error: cts.tcl, 493 macro clock pins outside 60 +/- 15 ps ahead of the register mean at SS: u_store.u_bank1.u_macro/clk -44.2 ps, u_store.u_bank2.u_macro/clk -44.3 ps

The first time, resizing the macro buffers after the steps had moved banks 1 and 2 from -41 to -38 ps; the resizing
was taken out. The second time the steps left them at -47.5 and -46.8 ps and the timing repair's legalization moved
them 3 ps later. The steering now runs again after the repair when a pin has drifted past 12 ps, and hold is repaired
once more. In the third tree one more step took the worst miss from 15.1 to 14.5 ps and 31 hold buffers followed.

========================================== =============== ===============
After the tree, SS / FF                    Run 12          Run 13
========================================== =============== ===============
Skew over the flops                        74.9 / 60.2 ps  80.9 / 75.1 ps
Registers (flops and latches)              8,317           7,470
Macros from the registers' mean, SS        -64 to +26 ps   -70.4 to -45.5 ps
Macros from the registers' mean, FF        -42 to +18 ps   -43.8 to -10.1 ps
Hold buffers, of cell area                 2.02%           2.89%
Setup / hold slack                         +19.9 / +7.0 ps +16.9 / +10.0 ps
========================================== =============== ===============

The skew at the tree's estimate rose, but the estimate is the one that run 12 showed to be off by up to 37 ps a flop.
At global route the same tree read 77.2 ps, where run 12's tree read about 110 ps.

A second trim at global route, buffering every leaf more than 55 ps ahead of the latest in three rounds, made it worse,
from 77.2 to 81.3 ps with the mean 49 ps later, and the repair after it stopped::

    Global route: clock skew 77.2 ps over 7470 registers at SS, mean 384.8 ps
    Global route, trimmed: clock skew 81.3 ps over 7470 registers at SS, mean 433.4 ps
    Error: route.tcl, 44 EST-0104

The early leaves had been pushed past the latest. That trim was taken out, and the route stage now only reports the
skew on global-route parasitics.

Global route
------------

Global routing removed its overflow in six extra iterations, with M2 the most used layer at 37.3%::

    Global route: setup -154.4 ps
    Global route: clock skew 77.2 ps over 7470 registers at SS, mean 384.8 ps
    Global route, repaired: setup 26.2 ps

The repair buffered 25 nets for slew and added 358 hold buffers.

Detailed route
--------------

Detailed routing ended clean after five passes, in 74 minutes on 8 threads (up to 23.1 GB), with 428,988 um of wire
and 582,400 vias, against 408,167 um and 573,201 in run 12::

    Number of violations = 19902, 3492, 2603, 125, 0

The hold repairs logged 2,623 buffers after the tree and 358 at global route, against 1,858 and 533 in run 12. How
much of the 5% more wire they and the doubled via stacks cause was not separated.

ECO
---

=========================================== ============== ==============
ECO, on its own extraction, SS / FF         Before         After
=========================================== ============== ==============
Setup WNS                                   -3.2 ps        +14.2 ps
Setup TNS                                   -3.2 ps        0
Hold WNS                                    -0.5 ps        +5.3 ps
=========================================== ============== ==============

The repair buffered 10 nets for slew (8 buffers), resized two cells for setup and added 24 hold buffers; 70 nets were
rerouted. The incremental detailed route stopped once on a pin without access, as in run 12, and the retry destroyed
that net's wires::

    ECO route: u_builder.group1\[2\]$_DFFE_PP_/SE has no access point, so the wires of net8998 are destroyed

The retry then stalled: 1,169, 928, 928, 465 and then 463 markers in each of the remaining passes (64 in all, 46
minutes), and the stage went on with them. 456 are spacings on M1 and M2 between clock nets and the VDD and VSS rails,
all on nets that carry the tree's non-default rule (double spacing), and seven are shorts and cut spacings on nets that
the ECO added. The main detailed route before the ECO was clean. The stage did not check the router's count, so the
database went on to the final stage with those markers. Sign-off's own router check, which judges the technology LEF's
rules afresh, and the DRC deck then found nothing on the final database, so the spacings were against the non-default
rule only and the seven others did not stand in the final wires.

On a copy of the ECO's database, taking the non-default rule off the 158 clock nets that the markers named, destroying
the wires of all 222 named nets and routing again took the router's count from 661 to 43, 3 and 0 in four passes
(``Number of violations = 661, 43, 3, 0``). The ECO stage now does that whenever markers remain, and stops if any are
left after it; it has not yet run in a flow run.

Final stage
-----------

The threshold trim on the ECO's extraction took the skew from 82.3 to 68.3 ps at SS in two rounds, with 5 leaf buffers
made faster and 20 slower::

    Threshold trim: round 0, skew 82.3 ps (328.5 to 410.8 ps)
    Threshold trim: round 1, skew 75.4 ps (331.4 to 406.8 ps)
    Threshold trim: round 2, skew 68.3 ps (334.4 to 402.7 ps)

The final database reads +14.1 ps of setup and +5.3 ps of hold in the flow's own report, with 14,918 um2 of design
area.

Macro clock offsets
-------------------

The tree stage met 60 +/- 15 ps at every macro clock pin on its estimate. On the final database with its extraction,
``make macro_offsets`` (scripts/macro_offsets.tcl) reads each pin's clock arrival without the SDC's derates against
the registers' mean, as sign-off's skew goal and port skew read them: its means of 353.3 ps at SS and 205.6 ps at FF
are sign-off's own (``port_skew/func/SS/clk``, mean 0.3533 ns). A first table in this record, taken from the timing
views' sessions, set derated pin arrivals against an underated mean in a session without the driving cell at
``clk``, and showed six of ten macros outside the window; flow/timing_view.tcl now reads the pins as the mean is read.

=============================== ============== ============== ==============
Macro clock pin                 Tree, SS       Final, SS      Final, FF
=============================== ============== ============== ==============
lane 0 ``u_ctx_hi`` (wclk)      -57.6 ps       -45.0 ps       -25.0 ps
lane 0 ``u_ctx_lo`` (wclk)      -48.4 ps       -54.3 ps       -32.3 ps
lane 1 ``u_ctx_hi`` (wclk)      -52.3 ps       -21.8 ps       +4.4 ps
lane 1 ``u_ctx_lo`` (wclk)      -65.0 ps       -62.6 ps       -31.2 ps
bank 0                          -51.9 ps       -51.2 ps       -17.2 ps
bank 1                          -45.5 ps       -45.5 ps       -11.8 ps
bank 2                          -45.6 ps       -46.0 ps       -12.3 ps
bank 3                          -70.4 ps       -82.4 ps       -45.9 ps
L1/L2 pair, high half           -59.6 ps       -60.5 ps       -36.4 ps
L1/L2 pair, low half            -68.2 ps       -71.4 ps       -44.8 ps
=============================== ============== ============== ==============

Three macros miss 60 +/- 15 ps at SS on the extraction: lane 1's ``u_ctx_hi`` by 23 ps, bank 3 by 7 ps and lane 0's
``u_ctx_hi`` by a hair (-45.0 ps at wclk). The rclk pins stand within 1 ps of the wclk pins. Broken down from the
tree's driver to the pin, lane 1's ``u_ctx_hi`` buffer taps ``clknet_2_1__leaf_clk`` 141 um away (the second steering
after the repair moved it there): that wire reads 58.2 ps on the extraction against 32.0 ps on the tree's M5 estimate,
and the buffer 7.7 ps more behind its slower input edge. Bank 3's tap, ``leaf_split_107``, comes 20.3 ps earlier on
the extraction while the registers' mean comes 17.7 ps earlier. The steering trusts its wire model up to 150 um, and
beyond about 100 um it is off by tens of picoseconds. Setup and hold are met at SS and FF in every mode all the same
(see Sign-off).

Sign-off
--------

``signoff run signoff/rhea_ess.toml --record -j 14`` ran on the final database, every check to its end, in 2 h 6 min (7,558 s to its last check).
It read signoff/pending as it stood when it started, with no row: the skew row came out because the final stage's
trim had read 68.3 ps, and the two IR rows because the new grid had read 11.9 mV on run 12's layout. The slew row was
written while it ran, after it had read the file, so the verdict counts slew as a failure::

    PASS  lock, size, placement, structure, design, grid, equiv, bench, coverage, lvs, crossings, parasitics,
          corners, slack, macros, routing, drc, rtl, exceptions, constrained, clocks, sdc, gatesim, mutants, power
    FAIL  electrical   17 of 25 items passed, 1417 s
            fail slew/func/SS: 9 pins over; worst _64112_/C 0.3415 ns (at most 0.32), _52618_/C 0.3415 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 7558 s
            drop/VDD: 1.7167 % (at most 2.4), 12 mV at macro_clock_buffer_2 (160.002, 34.29)
            drop/VSS: 1.8164 % (at most 2.4), 12.7 mV at clkbuf_leaf_37_clk_regs (147.15, 37.8)
    PASS  goals        6 of 6 items passed
            clock_skew_ns: 0.068264 (at most 0.08); die_area_um2: 26786 (at most 26787)
    SIGNOFF FAIL rhea_ess (not signed off): 27 passed; failed: electrical

========================================== =================== ===================
Sign-off figure                            Run 12              Run 13
========================================== =================== ===================
Setup, func / capture / mbist, SS          +3.0 ps             +14.1 ps
Setup, shift, SS                           +286.0 ps           +266.5 ps
Hold, FF, every mode                       +5.0 ps             +5.3 ps
Pins over the 0.32 ns slew limit, SS       0                   9
Clock skew, SS                             106.2 ps            68.3 ps
IR drop, VDD / VSS                         3.05% / 7.27%       1.72% / 1.82%
Power, TT                                  66.4 mW             67.3 mW
Wire                                       408,010 um          428,791 um
Routing and DRC                            clean               clean
========================================== =================== ===================

The worst setup path is again the return select, ``u_store.source_s4[3]`` to lane 1's ``s5_occupied[6]``, at
+14.1 ps, so the select register was not duplicated. worst_paths.txt holds it.

The project's own checks on the same build (``make checks``) all pass, and each failed on its bad input
(``make checks_cases``, 17 cases):

=================== ======================================================================
Check               Result
=================== ======================================================================
scan_shift          pass, played from the STIL file: 13,804 output compares, 20,667 cell states
x_after_reset       pass, control outputs known in all 1,630 clk samples
mbist_netlist       pass, played from the SVF file: done 5,129 clk cycles after the run bit; faults in both lanes' upper context macros fail bits 7 and 9 alone
scan_chains         pass, 430 to 431 flops, longest link 38.0 um, 578 lockup latches
lockup_causes       131 at a tree branch, 434 at a clock gate, 13 between cells of one group, none at a domain
slvt_share          pass, 17.55% of the cells
hold_buffers        pass, 3,005 buffers, 3.30% of the cell area; 3,005 logged
clock_slew          N/A, the SDC sets no clock slew limit of its own
views_check         pass, every view read back, every port within its budget
=================== ======================================================================

What went unchecked: the macro clock offsets on the extraction are measured here, not held by any check; the
ECO's new marker handling has not run in a flow run; the DRC deck drew 59 of 294 windows.
