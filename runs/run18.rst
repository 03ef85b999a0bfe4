Run 18: the slew repair on the extraction
=========================================

Run 18 is one ``make signoff NUM_CORES=12`` from a fresh clone of a856cd3 into an empty folder beside the working
repository. Against release 1.0 (run 15) it carries the ECO's buffers for loads that the extraction still reads as
slow (748dc45), a hold margin of 6 ps in the ECO instead of 5 (a856cd3), the macro buffer trim in the final stage
(15f7595) and the faster bench (c01773a). The RTL is still b7b4c82's.

Stages
------

================= =========== ====================================================================
Stage             Finished    Result
================= =========== ====================================================================
synthesis         13:26       same netlist as runs 13 and 15
floorplan, grid   13:27
placement         13:30
clock tree        13:46       skew 77.2 ps at SS at global route, as in runs 13 and 15
routing           14:46       detailed route clean in its fourth pass (19,902, 3,492, 2,603, 125, 0)
ECO               16:27       101 minutes, see below
final             16:29       leaf trim 81.0 to 65.9 ps, macro trim swapped 7 buffers
views             16:33
================= =========== ====================================================================

Up to the ECO the layout is run 15's, as the logs of the tree and the route show line for line.

ECO
---

The slew repair of 748dc45 read the extraction after ``repair_design`` against 288 ps and put the slow loads of six
nets behind a BUFx4 each, net7434 among them, whose six far loads had failed release 1.0::

    Slew on the extraction: 6 loads of net7434 behind a buffer of their own
    Slew on the extraction: 8 loads of net7432 behind a buffer of their own
    Slew on the extraction: 4 loads of net7817 behind a buffer of their own
    (and one load each of _09022_, _09018_ and _33784_)
    Before ECO: setup -3.2 ps (TNS -3.2), hold -0.5 ps
    After ECO: setup 27.4 ps (TNS 0.0), hold 6.1 ps
    Nets rerouted: 161
    Router markers left by the ECO: 482

``repair_design`` added 23 buffers on 29 nets as in run 15, the setup repair resized two cells, the hold repair at
6 ps added 46 buffers and the stitch one lockup latch. The route went as in runs 13 to 17: its first pass ended at
1,313 markers and its second at 487, then it stopped with DRT-1231 at ``u_builder.group1[2]$_DFFE_PP_/SE``. The retry
ran 64 passes down to 482 markers, and the third route, which took the marker nets without the tree's non-default
rule, ended at 482 again.

On release 1.0's ECO database, which has the same kind of leftover, 368 of the 486 markers were spacings to VDD or
VSS on M1 and M2, and 326 of them lay on a BUFx16f clock buffer's pins (leaf split buffers and tree buffers), at the
rails' edge. After the third route the nets that they name carry no non-default rule, so the rule is not their cause.
Of the 236 nets that the markers name, 220 have other wires than in the routed database, so the markers lie on
wires that the ECO's routes drew, not on run 15's main route. The router does not reduce them in 60 passes, and
sign-off's routing check and DRC deck passed them in runs 13 and 15. Why the main route meets the rails at the same
pins and the ECO's route does not was not found.

Final stage
-----------

The leaf trim took the skew from 81.0 to 65.9 ps in two rounds, and the macro trim swapped seven macro buffers in one
round. The stage's own report reads setup +26.88 ps and hold +6.19 ps. ``make macro_offsets`` on the final database
(registers' mean 352.9 ps at SS and 205.4 ps at FF, skew 65.8 and 61.8 ps):

=============================== ============== ============== ==============
Macro clock pin                 Buffer         SS             FF
=============================== ============== ============== ==============
lane 0 ``u_ctx_hi`` (wclk)      SLVT           -52.8 ps       -27.9 ps
lane 0 ``u_ctx_lo`` (wclk)      LVT            -55.3 ps       -33.3 ps
lane 1 ``u_ctx_hi`` (wclk)      SLVT           -36.0 ps       -0.9 ps
lane 1 ``u_ctx_lo`` (wclk)      LVT            -60.2 ps       -29.4 ps
bank 0                          SLVT           -61.0 ps       -20.7 ps
bank 1                          SLVT           -55.5 ps       -15.2 ps
bank 2                          SLVT           -56.2 ps       -15.9 ps
bank 3                          RVT            -73.3 ps       -41.8 ps
L1/L2 pair, high half           LVT            -60.0 ps       -35.9 ps
L1/L2 pair, low half            RVT            -63.2 ps       -42.3 ps
=============================== ============== ============== ==============

Nine of ten macros stand inside 60 +/- 15 ps. Lane 1's ``u_ctx_hi`` stays 24 ps short at SS, as in run 16, since its
buffer taps a tree net 141 um away and is already SLVT.

Sign-off
--------

``make signoff`` started its sign-off run at 16:34. Five minutes in, ``electrical`` failed on one item alone::

    FAIL  electrical   25 of 26 items passed, 292 s
            fail pending/slew/*: nothing fails under the pending row rhea_ess:electrical:slew/*: remove the row

The slew repair had worked, and the row of release 1.0 in signoff/pending was stale. The run was stopped, and b0edb5a
emptied signoff/pending. A ``make -n signoff`` in the clone, meant to show that no stage would be rebuilt, ran the
recipe's sign-off line all the same, since that line calls ``$(MAKE) checks``; it was stopped after half an hour, and
it had written only into the sign-off folder, which each run empties. The clone was then brought to b0edb5a, whose
other changes (the proof of mutant 17, documents) are no input of any stage, and the two commands that end
``make signoff`` were run by hand on the same build from 17:16::

    signoff run signoff/rhea_ess.toml -D build=build/flow --out build/flow/signoff --record -j 14
    make checks

It read the empty signoff/pending and ran every check to its end in 2 h 0 min (7,203 s)::

    PASS  lock, size, structure, placement, grid, design, bench, crossings, coverage, equiv, lvs, electrical,
          parasitics, corners, slack, exceptions, clocks, constrained, sdc, routing, rtl, drc, macros, gatesim,
          mutants, power, ir, goals
    electrical  slew/func/SS: 0 pins over; worst _68625_/A1 0.286 ns (at most 0.32)
    ir          drop/VDD: 1.9139 % (at most 2.4), 13.4 mV at macro_clock_buffer_2 (160.002, 34.29)
                drop/VSS: 1.8143 % (at most 2.4), 12.7 mV at clkbuf_leaf_37_clk_regs (147.15, 37.8)
    goals       clock_skew_ns: 0.065808 (at most 0.08); die_area_um2: 26786 (at most 26787)
    SIGNOFF PASS rhea_ess: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock was compared this time, since the clone lay beside the locked limits. The bench check noted that its runs
took 55 s together, over its 40 s, on a machine that ran the other checks beside it (41 s in run 15).

========================================== =================== ===================
Sign-off figure                            Run 15              Run 18
========================================== =================== ===================
Setup, func / capture / mbist, SS          +26.5 ps            +26.9 ps
Setup, shift, SS                           +265.3 ps           +265.6 ps
Hold, FF, worst mode                       +4.8 ps             +6.2 ps
Pins over the 0.32 ns slew limit, SS       6 (0.3406 ns)       none (0.286 ns)
Clock skew, SS (FF)                        65.8 ps (61.9 ps)   65.8 ps (61.8 ps)
Clock-pin slew, TT                         50.5 ps             50.5 ps
IR drop, VDD / VSS                         1.72% / 1.81%       1.91% / 1.81%
Power, TT                                  67.3 mW             67.3 mW
Wire                                       428,201 um          428,107 um
Routing and DRC                            clean               clean
Verdict                                    FAIL (electrical)   PASS
========================================== =================== ===================

The worst setup path is again the return select, ``u_store.source_s4[2]`` to lane 0's ``s5_occupied[7]``. The hold
margin rose with the ECO's 6 ps target; its worst path is ``u_builder.bw_l3_data[0]`` to ``u_store.l3_group[128]`` at
FF. The VDD drop rose by 0.2 points at ``macro_clock_buffer_2``, lane 1's upper context macro buffer, which the macro
trim made SLVT; it is still 0.5 points inside the bound. runs/worst_paths.txt holds each mode's paths.

The project's own checks (``make checks``) then ran on the same build, and all passed:

=================== ======================================================================
Check               Result
=================== ======================================================================
scan_shift          pass, played from the STIL file: 13,804 output compares, 20,667 cell states in 3 loads
x_after_reset       pass, control outputs known in all 1,630 clk samples
mbist_netlist       pass, played from the SVF file: done 5,129 clk cycles after the run bit; faults in both lanes' upper context macros fail bits 7 and 9 alone
scan_chains         pass, 430 to 431 flops, longest link 38.0 um, 578 lockup latches
lockup_causes       131 at a tree branch, 434 at a clock gate, 13 between cells of one group, none at a domain
slvt_share          pass, 17.56% of the cells
hold_buffers        pass, 3,027 buffers, 3.32% of the cell area; 3,027 logged
clock_slew          N/A, the SDC sets no clock slew limit of its own
views_check         pass, every view read back, every port within its budget (``seg_out_valid`` 505.6 of 671 ps)
=================== ======================================================================

What went unchecked
-------------------

- The DRC deck drew 59 of the die's 294 windows, as in every run. Two more draws on this GDS after the record,
  ``signoff run --only drc --seed 2`` and ``--seed 3`` (59 windows each, 1,228 s and 1,383 s at ``-j 2``),
  passed with 26,216 and 28,111 markers in rules that stock blocks break too. The draws may overlap.
- The ECO's 482 router markers are judged only by sign-off's routing check and DRC deck. Sign-off notes that nets
  with a non-default rule are held to the LEF's spacing, not to the rule's.
- Lane 1's upper context macro clock pin stays outside 60 +/- 15 ps at SS (-36.0 ps), an own target that sign-off
  does not judge. Setup and hold are met in every mode all the same.
- The stage build ran from a856cd3 and the sign-off run from b0edb5a, in the same clone and build; the stages were
  not run again for b0edb5a, whose changes are no input of any stage.
