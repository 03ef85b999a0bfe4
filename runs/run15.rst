Run 15: release 1.0
===================

Run 15 is the release run. It is one ``make signoff NUM_CORES=12`` from a fresh clone of e3a47ac into an empty folder,
with nothing taken from an earlier build. It synthesised the frozen RTL again and built every stage, the hand-off
views, the complete sign-off run and the project's own checks. The release commit changed three things against run
13: the ECO repairs slew with 10% of margin and reroutes the nets of its router's markers without the tree's
non-default rule, ``make signoff`` passes ``--record -j 14`` and runs ``make checks`` whatever the verdict, and
signoff/pending holds no row.

Stages
------

================= =========== ====================================================================
Stage             Finished    Result
================= =========== ====================================================================
synthesis         08:07       same stage key as run 13
floorplan, grid   08:08
placement         08:13       same stage key as run 13
clock tree        08:31       its log equals run 13's line for line (8 and 12 threads)
routing           09:33       detailed route clean in 54 minutes, 428,988 um, as in run 13
ECO               11:01       88 minutes, see below
final             11:03       threshold trim 81.0 to 65.8 ps
views             11:07
================= =========== ====================================================================

The tree, global route (setup -154.4 ps repaired to +26.2 ps, skew 77.2 ps at SS) and detailed route gave the same
figures and wire length as run 13, so the layout up to the ECO is run 13's.

ECO
---

The ECO found 30 slew violations with its 10% margin, where run 13's found none, and repaired them before setup and
hold::

    Before ECO: setup -3.2 ps (TNS -3.2), hold -0.5 ps
    After ECO: setup 27.1 ps (TNS 0.0), hold 4.8 ps
    Nets rerouted: 108
    Router markers left by the ECO: 486

Its route went as run 13's did. The first pass stopped with DRT-1231 at ``u_builder.group1[2]$_DFFE_PP_/SE``, the
same pin as in run 13, and the retry, with that net's wires destroyed, ended its 64 passes at 486 markers. The new
third route took the 236 nets that the markers name without the non-default rule and ended at 486 markers again, so
the rule was not their cause on this database, whatever it was on the copy of run 13's on which the change was tried.
Of the 486, 464 are metal spacings, 368 of them against VDD or VSS, 8 are shorts between two signal nets on M2, M5
and M6, and 14 are end-of-line and cut spacings. The stage left them to sign-off's routing check and DRC deck.

Sign-off
--------

``signoff run signoff/rhea_ess.toml -D build=build/flow --out build/flow/signoff --record -j 14``, called by ``make
signoff``, read signoff/pending with no row and ran every check to its end in 1 h 38 min (5,863 s)::

    PASS  placement, size, structure, design, coverage, bench, grid, crossings, lvs, equiv, parasitics, corners,
          slack, constrained, exceptions, clocks, sdc, routing, macros, rtl, drc, mutants, gatesim, power, ir, goals
    FAIL  electrical   17 of 25 items passed, 266 s
            fail slew/func/SS: 6 pins over; worst _64112_/C 0.3406 ns (at most 0.32), _52618_/C 0.3406 ns (at most 0.32)
            fail slew/func/TT: 6 pins over; worst _64112_/C 0.3229 ns (at most 0.32), _52618_/C 0.3228 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 5863 s
            drop/VDD: 1.7151 % (at most 2.4), 12 mV at macro_clock_buffer_2 (160.002, 34.29)
            drop/VSS: 1.8136 % (at most 2.4), 12.7 mV at clkbuf_leaf_37_clk_regs (147.15, 37.8)
    PASS  goals        6 of 6 items passed
            clock_skew_ns: 0.065828 (at most 0.08); die_area_um2: 26786 (at most 26787)
    SIGNOFF FAIL rhea_ess (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The bench check noted that its runs took 41 s together, over its 40 s. The same slew misses stand in shift, capture
and mbist.

========================================== =================== ===================
Sign-off figure                            Run 13              Run 15
========================================== =================== ===================
Setup, func / capture / mbist, SS          +14.1 ps            +26.5 ps
Setup, shift, SS                           +266.5 ps           +265.3 ps
Hold, FF, every mode                       +5.3 ps             +4.8 ps
Pins over the 0.32 ns slew limit, SS       9                   6
Clock skew, SS (FF)                        68.3 ps             65.8 ps (61.9 ps)
IR drop, VDD / VSS                         1.72% / 1.82%       1.72% / 1.81%
Power, TT                                  67.3 mW             67.3 mW
Wire                                       428,791 um          428,201 um
Routing and DRC                            clean               clean
========================================== =================== ===================

The six pins over the limit are the far loads of net7434, a BUFx5 at (52, 65) driving nine loads, six of them 114 um
away at (166, 66), with 39.5 fF of wire. On the extraction before the ECO they read 342 ps, and 340.6 ps after it:
``repair_design`` prices each net on its own wire estimate, so its 10% margin never reached this net, while it did
repair 30 others. The worst setup path is the return select again, ``u_store.source_s4[2]`` to lane 0's
``s5_occupied[7]``, at +26.5 ps; runs/worst_paths.txt holds each mode's.

The project's own checks (``make checks``, run by ``make signoff`` after the verdict) all passed:

=================== ======================================================================
Check               Result
=================== ======================================================================
scan_shift          pass, played from the STIL file: 13,804 output compares, 20,667 cell states in 3 loads
x_after_reset       pass, control outputs known in all 1,630 clk samples
mbist_netlist       pass, played from the SVF file: done 5,129 clk cycles after the run bit; faults in both lanes' upper context macros fail bits 7 and 9 alone
scan_chains         pass, 430 to 431 flops, longest link 38.0 um, 578 lockup latches
lockup_causes       131 at a tree branch, 434 at a clock gate, 13 between cells of one group, none at a domain
slvt_share          pass, 17.56% of the cells
hold_buffers        pass, 3,005 buffers, 3.30% of the cell area; 3,005 logged
clock_slew          N/A, the SDC sets no clock slew limit of its own
views_check         pass, every view read back, every port within its budget (``seg_out_valid`` 508.9 of 671 ps)
=================== ======================================================================

A stray ``make picture`` in the working repository, started while the sign-off run was going, computed newer stage
keys than the release build's (15f7595 and 748dc45 had changed the final stage and the ECO), removed the release
build's ECO key and started the ECO again there. It was stopped 28 minutes later in the ECO's first route, before it
wrote a database. It had rewritten the ECO's log, its route log, the extraction's log and the SPEF before the ECO,
which was extracted again from the same routed database with the same counts (47,049 nets, 823,244 coupling
capacitors). The three logs were restored from the release run's console output, which carries the same stream, and
the key was put back with its time; ``make -n checks`` then built no stage. Sign-off reads none of these files. The
own check ``hold_buffers`` read the restored ECO log. ``make picture`` now reads the final database without building any stage.

Macro clock offsets
-------------------

``make macro_offsets`` on the final database reads the registers' mean at 352.9 ps at SS and 205.4 ps at FF:

=============================== ============== ==============
Macro clock pin                 SS             FF
=============================== ============== ==============
lane 0 ``u_ctx_hi`` (wclk)      -45.1 ps       -25.1 ps
lane 0 ``u_ctx_lo`` (wclk)      -55.4 ps       -33.4 ps
lane 1 ``u_ctx_hi`` (wclk)      -22.4 ps       +3.9 ps
lane 1 ``u_ctx_lo`` (wclk)      -60.7 ps       -29.7 ps
bank 0                          -50.6 ps       -16.8 ps
bank 1                          -44.8 ps       -11.4 ps
bank 2                          -45.3 ps       -11.9 ps
bank 3                          -82.6 ps       -45.9 ps
L1/L2 pair, high half           -60.2 ps       -36.1 ps
L1/L2 pair, low half            -72.5 ps       -45.9 ps
=============================== ============== ==============

Three macros miss 60 +/- 15 ps at SS, as in run 13: lane 1's ``u_ctx_hi`` by 23 ps, bank 3 by 8 ps and bank 1 by
0.2 ps. The final stage of the release commit does not yet trim the macro buffers.

After the release: macro trim on the release's ECO database
------------------------------------------------------------

The final stage of 15f7595 swaps each macro buffer's threshold towards the target on the ECO's extraction. Run on a
copy of this run's ECO database (flow build 16, the final stage and views only), it swapped seven buffers in one
round and left one macro outside the window:

=============================== ============== ============== ==============
Macro clock pin                 Buffer         SS             FF
=============================== ============== ============== ==============
lane 0 ``u_ctx_hi`` (wclk)      SLVT           -52.2 ps       -27.7 ps
lane 0 ``u_ctx_lo`` (wclk)      LVT            -55.4 ps       -33.5 ps
lane 1 ``u_ctx_hi`` (wclk)      SLVT           -36.2 ps       -1.0 ps
lane 1 ``u_ctx_lo`` (wclk)      LVT            -60.7 ps       -29.7 ps
bank 0                          SLVT           -60.4 ps       -20.3 ps
bank 1                          SLVT           -54.9 ps       -14.8 ps
bank 2                          SLVT           -55.6 ps       -15.5 ps
bank 3                          RVT            -73.3 ps       -41.8 ps
L1/L2 pair, high half           LVT            -60.2 ps       -36.1 ps
L1/L2 pair, low half            RVT            -63.4 ps       -42.4 ps
=============================== ============== ============== ==============

Lane 1's ``u_ctx_hi`` stays 24 ps short of the window at SS, since one threshold step gives its buffer about 14 ps;
its cause is the 141 um tap, which only the tree stage can shorten. The flow's own report of that final database
reads setup +26.57 ps and hold +5.17 ps, against +26.51 and +4.83 ps without the trim. Sign-off run on it with
``--only slack,electrical,clocks,routing`` passed slack and routing and failed the same six slew pins as the release
run.

What went unchecked
-------------------

- The locked limits: the clone lay outside the folder that holds them, so sign-off's ``lock`` check had nothing to
  compare (N/A). ``signoff lock`` in the working repository passed on the same ``signoff/`` files.
- The DRC deck drew 59 of the die's 294 windows in this run. On run 13's GDS, which has this run's layout up to the
  ECO, ``--seed 2`` and ``--seed 3`` drew two more sets of 59 and both passed; their overlap was not counted.
- The ECO's markers are judged only by sign-off's routing check and DRC deck.
- The slew fix of 748dc45: run 17 ran that ECO from this run's routed database. It buffered the slow loads of six
  nets (net7434 with 6 loads, net7432 with 8, net7817 with 4 and three nets with one load each) and was stopped in
  its route's retry, so no extraction of it was judged.
