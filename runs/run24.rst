Run 24: the marker repair's blockages, and the release 1.2 run
==============================================================

Trials on run 22's routed database (the clone of run 22, build of 862f557) found why the marker repair was slow and
why its last markers came back, and gave the repair of 04e4fa0 and 1467962. Run 23, one ``make signoff
NUM_CORES=12`` from a fresh clone of 04e4fa0 started at 21:54, was stopped in its detailed route at 22:20 when a
trial of the ECO stopped on a net with no guides (below); it left no result. Run 24 is one ``make signoff
NUM_CORES=12`` from a fresh clone of 1467962 into an empty build folder, started on 2026-12-27 at 22:22.

Trials on run 22's route
------------------------

Every trial ran at 12 threads on a copy of a database of run 22, with flow/route_check.tcl's full check after it.
The first two ran from scratch scripts that differ from the committed repair as the table says; the third ran
flow/route_repair.tcl of 04e4fa0 with 20 passes and 5 nm blockages for every place, the fourth that of 04e4fa0.
Route is the repair's time from its start to its written database.

=== ============================= ===================================== ========= ============ =================
#   Start                         Repair                                Route     Between nets Within one net
                                                                                  after
=== ============================= ===================================== ========= ============ =================
A   after run 22's two rounds     blockages over the 9 markers (box     31 min    2            591
    (9 between nets)              and 5 nm); held nets keep their
                                  non-default rule; 6 passes
B   run 22's route (88)           blockages over the 88; held nets      9 min     6            608
                                  without their non-default rule;
                                  6 passes
C   after B (6)                   blockages over B's and the first      16.7 min  1            576
                                  check's places; ``_53136_`` mirrored;
                                  21 passes
D   after C (1)                   as 04e4fa0: the pair met twice held   11.6 min  0            576
                                  out 0.1 um around; 11 passes
=== ============================= ===================================== ========= ============ =================

Held tree nets. Run 22's repair rounds took 55 and 34 minutes, with every pass after the first taking the whole block
again (8 to 10 minutes each at 12 threads). Of the router's 502 markers that stood through every pass of the second
round, 491 name one of the 167 nets that carry the tree's non-default rule (double spacing: 36 nm on M1 to M3, 48 nm
on M4 and M5), 311 of them a ``clknet_*`` net, and 407 of the 491 lie against a rail. A typical one,
``clknet_0__39066_`` against VSS on M2, is a gap of 27 nm between the held wire and the rail, which the rule counts
and the checker on the whole block does not. In trial B held nets route without their rule (167 nets), and its
route's passes went 1639, 104, 60, 27, 26 and 26, the later ones taking 3 to 14 s. The rules come back before the
database is written, and the full check reads them.

Ten of those 491, one in every 49 in the report's order, read on run 22's routed database (a probe of the wires
within 40 nm of each box, and of the nearest pin of the net):

===================== =========================== ======= ===== =============== ======== ===============
Net                   Pin at the box (0 nm away)  Cell    Layer Box corner (um) Box (nm) Rule of the net
===================== =========================== ======= ===== =============== ======== ===============
``clknet_0__39066_``  ``clkbuf_4_7_0__39066_/A``  BUFx12f M2    9.409, 55.629   118 x 27 CTS_NDR_60
``clknet_0__39066_``  ``clkbuf_0__39066_/Y``      BUFx16f M2    26.230, 58.329  37 x 27  CTS_NDR_60
``clknet_0__06937_``  ``clkbuf_0__06937_/Y``      BUFx16f M2    104.890, 3.789  37 x 27  CTS_NDR_79
``clknet_0__39057_``  ``clkbuf_3_5__f__39057_/A`` BUFx16f M1    192.582, 54.279 36 x 18  CTS_NDR_69
``clknet_0__39090_``  ``clkbuf_1_1__f__39090_/A`` BUFx16f M1    75.510, 112.023 36 x 18  CTS_NDR_36
``clknet_0__39104_``  ``clkbuf_0__39104_/Y``      BUFx16f M2    109.390, 41.049 37 x 27  CTS_NDR_22
``clknet_0_clk_regs`` ``leaf_split_buffer_142/A`` BUFx12f M2    50.881, 52.659  118 x 27 CTS_NDR_1
``clknet_0__39114_``  ``clkbuf_1_1__f__39114_/A`` BUFx16f M3    78.174, 74.267  33 x 14  CTS_NDR_12
``clknet_0__39100_``  ``clkbuf_1_1__f__39100_/A`` BUFx16f M2    76.207, 123.669 37 x 27  CTS_NDR_26
``_39057_``           ``clkbuf_0__39057_/A``      BUFx16f M1    180.486, 61.299 36 x 18  CTS_NDR_69
===================== =========================== ======= ===== =============== ======== ===============

Each is metal spacing against a rail (VSS or VDD) at the access via (VIA12, with a VIA23 above it in nine) of a
clock buffer's pin, over a gap of 27 nm on M2 or 18 nm on M1: at or over the layer's 18 nm, under the rule's 36 nm.
The wire is the routed database's own, since the round held it, and the checker on the whole routed database found
no marker within 0.1 um of any of the ten. So the router counts the tree's rule against a rail on access vias that it
read from the database, and not on those that it draws: run 19's ECO, which took every net again over the routed
wires, had 326 of its 368 rail markers on BUFx16f clock buffer pins, which fits the same reading, though that
database was not kept to read.

Blockages. In trial A the blockages over the 9 places left 2: ``_20324_`` and ``net6158`` at the same place, and
``_17106_`` and ``_17109_`` 72 nm west. The router's count in B and C names every blockage that a held wire stands
beside, or that an access via lies in, so it cannot end at none; in C it stood at 22, all against blockages, from pass
5 to pass 20, and passes after the sixth took 1.5 minutes each with a peak of 29.5 GB. The committed repair ends its
route with pass 10.

Pins of one cell. ``_20324_`` and ``net6158`` meet at the access vias of pins B1 and A1 of one AO33x2, ``_53136_``,
and stayed through a blockage over them (trials A and B: the router's count showed both vias in it). Mirrored in its
row (R0 to MY) in trial C, with every net on it routed again, the cell's marker went.

A walking pair. ``_17106_`` and ``_17109_`` run west to east on neighbouring M2 tracks and rise to M3 on neighbouring
M3 tracks, the upper net's via one track west of the lower's. The two VIA23 M2 enclosures, 28 by 18 nm, then stand
8 nm apart in x and 18 nm in y, under the 20 nm of M2's corner spacing. The first check found them at x = 48.119 um,
trial B at 48.047 and trial C at 47.975: each blockage moved the pair two tracks west. In trial D its places were held
out 0.1 um around, and the pair's marker went.

The ECO stage. A trial of flow/eco.tcl of 04e4fa0 on trial D's database at 4 threads stopped at the route:
``clknet_leaf_55_clk_regs`` had kept only its driver, since its one load, a lockup latch, had moved to its launching
flop's clock, so global route gave it no guides. 1467962 drops such a net from the route after destroying its wires.

Stages of run 24
----------------

The stages up to the detailed route repeat run 22's: the same tree (79.6 ps on the estimate), 95.0 ps of skew and
setup +16.9 ps at global route after its repair, and the same router counts in the detailed route (20,335, 3,481,
2,518, 92, 1, 1, 0).

================= =========== ====================================================================
Stage             Finished    Result
================= =========== ====================================================================
synthesis         22:23
clock tree        22:35
detailed route    23:20       no marker by the router's count in its seventh pass
marker stage      00:00       three rounds: 88, 3, 1 and 0 markers between nets; 626, 580, 576 and
                              576 within one net; 40 minutes
ECO               01:03       setup +21.9 ps and hold +5.9 ps on its own extraction; three repair
                              rounds: 67, 1, 1 and 0 markers between nets; 63 minutes
final             01:05       skew 79.4 ps at SS after the threshold trim; one macro outside its
                              window (below)
================= =========== ====================================================================

The marker stage. The first round routed 166 nets in 12 minutes (router count 1639, 104, 60, 27, 26, 26, 17, 17,
17 and 17), the second 11 nets with ``_53136_`` mirrored, and the third 2 nets. The second round's mirror cleared its
three markers but left a short on M3 between ``_00667_`` and ``_20315_`` beside the mirrored cell, where blockages of
the earlier rounds stood over its new access; the third round cleared it. No round stopped with DRT-1231. The largest
round took 32.8 GB at its peak.

The ECO. Its repairs added 13 lockup latches, moved 3 to their launching flop's clock and put 7 slew buffers on the
extraction; 231 nets were routed, with every other wire held. The route took 18.5 minutes and ended at 65 markers by
the router's count (1039, 71, 47, 34, 34, then 31 from pass 5 to pass 11, 70 at pass 12 and 65 after). The full
check read 67 between nets, among them 6 shorts on M2 between a held wire and a new lockup latch
(``scan_lockup_0_eco_0`` and ``_33613_``, for one) and 7 between two nets on M2: a held wire over a new cell meets the
cell's shapes, and the router cannot move a held wire. The first repair round cleared all but a short of ``net7182``
(the input of the repair buffer ``wire12397``) with a neighbour; the second moved that short to another neighbour, and
the third cleared it. The stage took 63 minutes against the 30 of its bound. ea9c8b3 routes every net with a wire or
via on M1 or M2 within 50 nm of a new or moved cell (other than by a threshold swap) with the changed nets, and ends
the ECO's route with pass 10 (a trial below).

The macro clock window. After the final stage's macro trim, ``u_store.u_pair_lo.u_macro`` stands 33.7 ps ahead of
the registers' mean at SS on the final extraction, against 60 +/- 15 ps; on the tree's estimate it stood 67.3 ps
ahead. Its buffer, ``macro_clock_buffer_9`` (BUFx16f, SLVT after the trim), taps ``leaf_split_140``, whose driver
stands at (120.1, 69.8) um, 64 um from it, and which also feeds the buffers of banks 1 and 2 62 um to the north. The
other nine macros stand 47.9 to 67.5 ps ahead. So ``macro_clock`` in ``make checks`` fails on this layout.

On run 24's extraction of its clean route, before the ECO, the three buffers on ``leaf_split_140`` stood 22.7
(``u_pair_lo``), 38.2 (bank 1) and 37.8 ps (bank 2) ahead, the same as on trial D's database; at global route, on
its parasitics, 18.5, 44.5 and 43.7 ps. The tree's estimate missed the routed wire of that net by about 30 ps, so
global route is the first place that shows the miss. Two trials on run 24's databases moved such a buffer one level
up the tree, to the input net of its tap's driver (``delaynet_4_clk``, whose driver stands 78 to 104 um from the
three buffers):

- In the ECO (ea9c8b3), all three buffers on the clean route's extraction: the ECO then ended at setup +17.7 ps and
  hold -17.5 ps on its own extraction (run 24: +21.9 and +5.9 ps), since its hold repair prices the moved taps
  without their wires. The route's marker fixes ran in the same trial, so the two effects were not told apart.
- At global route, the latest buffer alone, with an incremental global route after the move: ``u_pair_lo`` went to
  107.5 ps ahead, and banks 1 and 2, whose net lost the long branch, to 80.4 and 79.7 ps.

One level is about 90 ps here, so neither is in the flow; the ECO's part was taken out again. A fix needs the tree
stage's steering (a choice among nearby tree nets by their arrivals, kept only where the worst miss improves) run on
global-route parasitics, which has not been written.

The ECO with held wires over new cells. In the first trial above, on run 24's clean route at 4 threads beside the
sign-off run, 262 held nets over new or moved cells joined the 160 that the ECO changed, and the ECO's route ended at
no marker by the router's count in its sixth pass (3226, 124, 52, 7, 7, 0). The full check then found 2 markers
between nets (an end-of-line keep-out and a corner spacing on M3) and 570 within one net. The trial was stopped in
its first repair round to leave the machine to sign-off, so its stage time at 12 threads is not known.

Sign-off. ``make signoff`` ran ``signoff run --release --record``, which sign-off 1.6d refuses (SIGNOFF ERROR: "CI
and releases compare figures with the record; write it in a run of your own"), and then ``make checks``, which passed
every check but ``macro_clock``. ``make signoff`` stopped with status 2. ea9c8b3 runs ``--release`` alone in ``make
signoff``, and ``make signoff_record`` writes the record from a build. A full sign-off run with ``--record`` was then
started by hand on run 24's build (below).

Sign-off of run 24's build
--------------------------

``signoff run signoff/rhea_ess.toml -D build=build/flow --out build/flow/signoff_record --record -j 14`` on run 24's
build, started by hand at 01:10 and finished at 02:44 (run 24's ``make checks`` and two ECO trials shared the
machine). Its verdict:

    SIGNOFF FAIL rhea_ess (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ============== ================ ====================================================
Figure                           Run 24         Release 1.1      Note
                                                (run 19)
================================ ============== ================ ====================================================
Clock skew, worst corner (FF)    88.2 ps        65.8 ps          over the 80 ps goal: the one failed item (R26)
Setup, func, capture, mbist, SS  +21.9 ps       +26.9 ps         ``u_builder.slot_state[1][0]`` to lane 0's
                                                                 ``s5_occupied[0]``, the path that loses 87 ps to
                                                                 skew at global route
Setup, shift, SS                 +277.0 ps      +265.6 ps
Hold, every mode, FF             +0.9 ps        +6.2 ps          ``gen_lane[0].u_lane.u_ctx_hi.wdata_reg[28]`` to its
                                                                 macro's data pin
Power, TT                        66.86 mW       67.3 mW
Wire length                      430,710 um     428,107 um
Cell area                        6,680.9 um2    6,649.0 um2
================================ ============== ================ ====================================================

Every other check passed: routing (6 of 6; sign-off holds nets with a non-default rule to the LEF's spacing, not to
the rule's), DRC in its 59 windows, LVS, electrical, IR, equivalence, crossings, the bench, gate-level simulation and
mutants as in release 1.1. The run wrote its figures to the clone's runs/signoff.csv, which is not committed: the
record stays release 1.1's. ``make checks`` on the same build passed every own check but ``macro_clock`` (one of 14
pins outside), with ``views_sdc`` at 0 unconstrained endpoints in func, shift and capture and 281, all with their
reason, in MBIST; scan chains 16 of 434 to 435 flops, longest link 38.0 um, 581 lockup latches; hold buffers 3.68%
of cell area; SLVT 17.33% of cells.

So run 24 closes the marker stage and the ECO's markers, and leaves open: the skew (R26), which now fails sign-off's
goal and costs setup; hold at +0.9 ps, 5.3 ps under release 1.1, at a macro data pin; the macro clock window at
``u_pair_lo``; and the ECO stage's time.
