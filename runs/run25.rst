Run 25: skew at every corner, the ECO's trim ahead of its repairs, and the release 1.2 run
==========================================================================================

Trials on run 24's databases (the clone of run 24, build of 1467962) found where sign-off's 88.2 ps of skew comes
from, and gave the changes of 0bd204f. Run 25 is one ``make signoff NUM_CORES=12`` from a fresh clone of 0bd204f into
an empty build folder, started on 2026-12-28 at 04:34.

Where the skew is
-----------------

Sign-off's ``clock_skew_ns`` is the widest spread of the registers' latencies (each midway between early and late) at
any corner. On run 24's build it read, in func, 79.2 ps at SS, 84.3 ps at TT and 88.2 ps at FF, so the failed figure is
FF's; runs/run24.rst named it SS's, and the final stage had trimmed at SS alone (96.6 to 79.4 ps in four rounds).

At FF the latest sinks are lockup latches, which count at their falling edge: ``scan_lockup_5_282`` at 268.9 ps
against ``u_builder.group0[76]`` at 180.7 ps. Over the flops alone the spread is 72.4 ps at FF, 75.2 ps at SS and
71.0 ps at TT, and 8 of the 581 latches stand after the latest flop at FF. The latches' falling edge comes up to
15 ps after the rising edge on the same leaf at FF. The branch that holds the latest of them is the level-3 group
gate's (``_39076_``, ``_39077_``): ``clkbuf_2_1_0__39076_`` stands at x = 118 um with 9 of its 11 loads at x = 61 to
79 um, and on the ECO's extraction the wire from it to ``clkbuf_4_6_0__39076_/A`` reads 52.7 ps of a fall at FF, with
159 ps of slew at that pin. A wire's delay stays at FF where the cells' halves, so such a branch is latest at FF, and
threshold swaps, which change cell delay, hardly move it.

Trials
------

Every trial ran on a copy of a database of run 24 with the scripts of the working tree before 0bd204f, as the table
says. Skew is the widest spread at a corner, as sign-off reads it, on the parasitics named.

=== ========================================= ================================= ==================================
#   Trial                                     Result                            Reading
=== ========================================= ================================= ==================================
1   Final stage, trim at SS, TT and FF with   88.2 ps at FF, unchanged; SS      The late branch at FF does not
    hold and setup floors, on run 24's ECO    79.2 ps; hold stays +5.9 ps       move by threshold
    database and extraction
2   ECO with the trim ahead of its repairs,   ECO trim 96.9 to 87.4 ps (FF),    The ECO's repair takes hold back
    on run 24's clean route, 12 threads;      75.3 ps at SS; after the ECO      over 6 ps after the trim; FF
    then the final stage of trial 1           setup +17.5 ps, hold +6.0 ps;     stays
                                              final: SS 75.0, TT 82.0, FF 87.1
                                              ps
3   Late lockup latches moved to earlier      Within 15 um: 8 moved, FF 84.2    Three latches have no earlier
    leaves of their group, on trial 2's       ps, TT 79.1 ps. Within 30 um: 11  leaf of their group within 30 um
    final database (new pins without wire)    moved, FF 79.9, TT 78.1, SS 74.9
                                              ps; hold and setup unchanged
4   The tree's macro steering run again at    repair_design stopped with        Dropped: the incremental route's
    global route, each trial routed           EST-0104; after the first         parasitics are not those of a
    incrementally                             incremental route u_pair_lo read  full global route
                                              -72.0 ps on its unchanged tap
                                              (-18.5 ps before)
5   Tree stage: every buffer that drives      Banks 0 and 1 at -39.3 and -35.3  Only the leaves' parents move
    buffers moved to its loads                ps on the estimate, outside the
                                              window
=== ========================================= ================================= ==================================

The ECO of trial 2 rerouted 524 nets (321 of them held wires over new or moved cells), its route ended at no marker by
the router's count (3314, 132, 44, 6, 6, 0), and the full check found 4 markers between nets (three end-of-line
keep-outs and a corner spacing), which one repair round cleared. From the clean route's extraction to the end of the
repair the stage took 26 minutes at 12 threads, within the 30-minute bound; a global-route probe shared the machine
for its first minutes. Its worst setup path, ``u_builder.slot_state[1][0]`` to lane 0's ``s5_occupied[0]``, launches at
383.1 ps, behind ``clkbuf_1_1_0_clk_regs`` (66.3 ps) and ``leaf_split_buffer_151`` (65.3 ps), and captures at 311.0 ps,
so 72 ps of the skew lie on it.

Global route of the tree change. The tree stage of 0bd204f, on run 24's placement, moved 13 leaf parents to their
loads and chose every macro tap by a path that crosses no macro. Global route of both trees at 4 threads, before the
repair (the probe's global route equals run 24's: 95.0 ps and setup -138.9 ps):

====================================== ============== =================================
Figure at global route, before repair  Run 24's tree  Tree of 0bd204f
====================================== ============== =================================
Skew, SS                               95.0 ps        93.2 ps
Skew, FF                               93.4 ps        91.8 ps
Setup                                  -138.9 ps      -58.8 ps
Hold                                   -23.9 ps       -18.7 ps
``u_pair_lo`` clock pin                -18.5 ps       -72.1 ps (tap ``delaynet_10_clk``)
Macro clock pins                       -18.5 to -77.3 -59.6 to -80.6 ps
====================================== ============== =================================

The changes
-----------

0bd204f puts them in the flow:

- Tree stage: a buffer that drives only leaf buffers, and that a buffer drives, moves to the centre of its loads where
  it stands more than 10 um from it. A macro buffer's tap is no candidate where both L-shaped paths from the tap's
  driver to the buffer cross a macro (shrunk by 3 um).
- ECO: the threshold trim (at SS and FF, its two corners) and the macro trim come first, on the clean route's
  extraction, so that the repairs price them; the trimmed cells keep their wires. A lockup latch at or after the latest
  flop at a corner moves to the earliest leaf of its clock group with a sink within 30 um, where that leaf's flops come
  at least 5 ps sooner at every corner.
- Final stage: TT is loaded beside SS and FF, and the trim keeps a swap only where hold stays at or above the lower of
  the ECO's and 6 ps and setup at or above the lower of the ECO's and 25 ps; a round that raises the worst corner's
  skew is taken back. A faster swap goes up to three buffers above a leaf that is SLVT, a slower one to its parent.

Stages of run 25
----------------

The tree stage equals the trial's: 13 leaf parents moved, every macro within 8.5 ps of its target on the estimate,
83.2 ps of skew on the estimate (run 24: 79.6 ps), hold buffers 2.87% of cell area. Global route repeated the trial
(93.2 ps of skew at SS, setup -58.8 ps before the repair) and ended at setup +17.2 ps and hold +8.1 ps after it.

================= =========== ====================================================================
Stage             Finished    Result
================= =========== ====================================================================
synthesis         04:35
placement         04:38
clock tree        04:47
detailed route    05:32       no marker by the router's count in its eighth pass (20,219, 3,140,
                              2,656, 132, 4, 1, 1, 0)
marker stage      05:58       two rounds: 86, 4 and 0 markers between nets; 26 minutes
ECO               06:23       setup +10.0 ps and hold +4.9 ps on its own extraction; route ended
                              at no marker by the router's count; one repair round: 3 and 0
                              markers between nets; 25 minutes from its extraction
final             06:25       skew 68.3, 69.1 and 70.8 ps at SS, TT and FF after the trim; every
                              macro clock pin within its window
================= =========== ====================================================================

The ECO. On the clean route's extraction, before the ECO, setup stood at -36.5 ps (six endpoints, lane 1's
``s5_occupied[2]`` to ``[7]``) and hold at -9.5 ps. The trim took the skew from 97.4 to 71.9 ps at SS and from 94.6 to
84.9 ps at FF; the macro trim put every macro clock pin at -52.7 to -70.6 ps. Of the lockup latches at or after the
latest flop, 8 moved to earlier leaves of their group (24.3 to 34.1 ps sooner) and 3 had no such leaf within 30 um.
The repairs added 13 lockup latches and moved 3, and 874 nets were routed (518 of them held wires over new or moved
cells). After the ECO setup stood at +10.0 ps and hold at +4.9 ps on its own extraction.

The worst setup path before the ECO, ``u_store.source_s4[3]`` to lane 1's ``s5_occupied[7]``, launches at 358.7 ps and
captures at 298.8 ps, and its data take 1,086 ps (run 24: 385.3, 302.6 and 1,020 ps on a path to the same endpoint).
It crosses the banks' block twice: ``place8337`` at x = 75 um drives 40.3 fF (run 24: 25.3 fF) and its wire to
``_70673_/B`` reads 99.0 ps with 309 ps of slew there, ``_70673_`` drives 34.2 fF to ``_70674_`` at x = 122 um
(48.8 ps of wire), and ``_70674_`` drives back to ``place7040`` at x = 81 um (44.3 ps). The route laid these nets
otherwise than run 24's, and the global route's estimate (+17.2 ps after its repair) did not show it.

The final stage. The final trim read hold at -4.7 ps on the ECO's database and extraction, against the ECO's +4.9 ps:
the worst path, ``scan_in[6]`` to lane 1's ``ready_queue[31]/SI``, counts its input delay from the register nearest
the registers' mean (ports.sdc), which the trims move, and the ECO had read the SDC before its trim. Sign-off read the
same path at +1.6 ps, from another reference register. The trim made 25 leaf buffers slower and 2 faster, kept hold at
or above -4.7 ps and setup at or above +10.0 ps, and took the skew to 68.3 ps at SS, 69.1 ps at TT and 70.8 ps at FF.
The macro trim swapped two buffers and left every macro clock pin at -52.2 to -69.8 ps.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/rhea_ess.toml -D build=build/flow --out build/flow/signoff --release -j 14``
from 06:29 to 07:56, and then ``make checks``, which passed every check; ``make signoff`` ended with status 0 at 08:12.
Its verdict:

    SIGNOFF PASS rhea_ess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars' ``record`` check compared the figures with runs/signoff.csv, which holds release 1.1's, and passed
(23 of 23 items); the record of release 1.2 has not been written (``make signoff_record``).

================================ ============== ================ ====================================================
Figure                           Run 25         Release 1.1
                                                (run 19)
================================ ============== ================ ====================================================
Clock skew, SS, TT, FF           68.3, 69.1,    65.8 ps          goal 80 ps at every corner; run 24 read 88.2 ps at
                                 70.7 ps                         FF
Setup, func, capture, mbist, SS  +10.0 ps       +26.9 ps         ``u_store.source_s4[3]`` to lane 1's
                                                                 ``s5_occupied[7]`` (above)
Setup, shift, SS                 +259.8 ps      +265.6 ps
Hold, FF                         +1.6 ps        +6.2 ps          mbist; func and capture +2.2 ps, shift +2.3 ps;
                                                                 ``scan_in[6]`` to lane 1's ``ready_queue[31]/SI``
Clock-pin slew, TT               39.8 ps        50.5 ps
Port skew                        33.3 ps        not listed       at most 58.8 ps
Power, TT                        66.77 mW       67.3 mW          45.68 mW in the macros' views
IR drop, VDD and VSS             1.70%, 1.44%   1.91%, 1.81%
Wire length                      428,527 um     428,107 um       584,596 vias
Cell area                        6,660.4 um2    6,649.0 um2
Timed endpoints                  62,653         62,398
================================ ============== ================ ====================================================

``make checks``: scan shift (13,938 compares, 20,841 cell states in 3 loads), reset, MBIST on the netlist (5,129
cycles; the planted faults fail their two macros alone), SLVT 17.42% of cells, hold buffers 3.38% of cell area, 16
chains of 434 to 435 flops with the longest link 38.0 um and 581 lockup latches, clock slew, every view read back with
the port budgets (``seg_out_valid`` the tightest, 490.4 of 671 ps), ``views_sdc`` with no unconstrained endpoint in
func, shift and capture and 281 in MBIST with their reason, and ``macro_clock``. ``make macro_offsets`` on the final
database and extraction:

========================================== ========= =========
Macro clock pin                            SS        FF
========================================== ========= =========
``gen_lane[0].u_lane.u_ctx_hi`` wclk, rclk -57.5,    -34.1,
                                           -58.4 ps  -34.9 ps
``gen_lane[0].u_lane.u_ctx_lo`` wclk, rclk -52.2,    -32.9,
                                           -52.9 ps  -33.4 ps
``gen_lane[1].u_lane.u_ctx_hi`` wclk, rclk -56.7,    -33.1,
                                           -57.7 ps  -33.9 ps
``gen_lane[1].u_lane.u_ctx_lo`` wclk, rclk -54.8,    -28.1,
                                           -53.9 ps  -27.3 ps
``u_store.u_bank0``                        -69.8 ps  -44.2 ps
``u_store.u_bank1``                        -57.8 ps  -35.9 ps
``u_store.u_bank2``                        -58.0 ps  -36.1 ps
``u_store.u_bank3``                        -63.2 ps  -32.2 ps
``u_store.u_pair_hi``                      -68.8 ps  -43.2 ps
``u_store.u_pair_lo``                      -63.3 ps  -41.7 ps
========================================== ========= =========

The SDC read again after the ECO's trim
---------------------------------------

A trial of the ECO and final stages on a copy of run 25's clean route, at 4 threads beside the sign-off run, read the
SDC again after the ECO's trims and latch moves and before its repairs, and again before the final stage's reports
(a patch to flow/eco.tcl and flow/final.tcl that is not committed, so that make still rebuilds release 1.2). Its ECO
ended at setup +10.1 ps and hold +5.0 ps, its full check's 2 markers between nets went in one repair round, and the
final stage read hold at -0.2 ps before its trim (run 25: -4.7 ps) and +3.8 ps in its report, with skew 70.7 ps at FF
and every macro clock pin inside its window. Sign-off has not run on it.

Open after run 25: setup +10.0 ps and hold +1.6 ps, under release 1.1's margins, on the paths above; the record of
release 1.2's figures; and the 3 late lockup latches that have no earlier leaf of their group within 30 um.
