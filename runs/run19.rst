Run 19: release 1.1
===================

Run 19 is the release run of a80a365. It is one ``make signoff NUM_CORES=12`` from a fresh clone of that commit into
an empty folder beside the working repository, with nothing taken from an earlier build: synthesis of the frozen RTL,
every stage, the hand-off views, the complete sign-off run and the project's own checks, in one command. Against run
18 its inputs differ only in signoff/pending, which b0edb5a emptied, and in files that no stage reads (the proof of
mutant 17 and documents). It ran on 2026-12-26 and 27 from 20:11 to 01:35, 5 h 24 min in all.

Stages
------

================= =========== ====================================================================
Stage             Finished    Result
================= =========== ====================================================================
synthesis         20:12       same netlist as run 18
floorplan, grid   20:13
placement         20:17
clock tree        20:32       database equal to run 18's byte for byte
routing           21:42       detailed route clean in its fourth pass (19,902, 3,492, 2,603, 125, 0)
ECO               23:31       108 minutes, as run 18's (see below)
final             23:33       leaf trim 81.0 to 65.9 ps, macro trim swapped 7 buffers
views             23:38
sign-off          01:22       SIGNOFF PASS, 1 h 43 min (6,206 s) at ``-j 14``
own checks        01:35       all pass
================= =========== ====================================================================

The layout repeats run 18's exactly. The tree stage's database and the final database are equal to run 18's byte for
byte; the final netlist, the hand-off netlist, the LEF, the slow Liberty model, the STIL and SVF protocols and the
scan chain report are equal file for file, and the SPEF differs only in its date line. The GDS files differ, since a
GDS carries the time it was written. Routing took 70 minutes against 60 in run 18, while two DRC draws on run 18's GDS
shared the machine.

ECO
---

The ECO's log repeats run 18's: before it, setup -3.2 ps and hold -0.5 ps on its extraction; the slew repair on the
extraction put the slow loads of six nets behind buffers of their own, the hold repair at 6 ps added 46 buffers, and
161 nets were rerouted. The route stopped with DRT-1231 at ``u_builder.group1[2]$_DFFE_PP_/SE`` again, and the retry
and the third route each ran 65 passes down to 482 markers::

    Before ECO: setup -3.2 ps (TNS -3.2), hold -0.5 ps
    After ECO: setup 27.4 ps (TNS 0.0), hold 6.1 ps
    Nets rerouted: 161
    Router markers left by the ECO: 482

Final stage
-----------

The leaf trim took the skew from 81.0 to 65.9 ps in two rounds, and the macro trim swapped seven macro
buffers in its first round and none in its second. It left ``macro_clock_buffer_2`` (lane 1's upper context macro,
SLVT) at -35.1 ps from the register mean on the stage's own reading, outside 60 +/- 15 ps, as in run 18, whose
``make macro_offsets`` read it at -36.0 ps as sign-off reads skew. A read-only probe of the same database found
that buffer's input wire from its tap, ``clknet_2_1__leaf_clk`` 142 um away, at 57.7 ps of the extracted arrival at
SS, against 4.7 to 42.3 ps for the other nine macro buffers' taps.

Sign-off
--------

``make signoff`` started the sign-off run at 23:38 on the build it had made, with signoff/pending empty as
committed. It ran every check to its end in 1 h 43 min (6,206 s) and compared the locked limits, since the clone lay
beside them::

    PASS  lock, size, placement, structure, design, coverage, bench, grid, crossings, lvs, parasitics, electrical,
          corners, slack, equiv, exceptions, constrained, clocks, sdc, routing, macros, drc, rtl, mutants, gatesim,
          power, ir, goals
    SIGNOFF PASS rhea_ess: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that ``--record`` writes equals run 18's, so runs/signoff.csv came out unchanged, and of all the figures
in the report only the bench's run time differs (48.4 s against 55.2 s; sign-off notes that over 40 s slows gatesim
and mutants). The worst paths of every mode are run 18's, and the layout picture drawn from this run's database
equals the committed one.

========================================== =================== ===================
Sign-off figure                            Run 18              Run 19
========================================== =================== ===================
Setup, func / capture / mbist, SS          +26.9 ps            +26.9 ps
Setup, shift, SS                           +265.6 ps           +265.6 ps
Hold, FF, worst mode                       +6.2 ps             +6.2 ps
Slew, worst at SS (limit 0.32 ns)          0.286 ns            0.286 ns
Clock skew, SS                             65.8 ps             65.8 ps
Clock-pin slew, TT                         50.5 ps             50.5 ps
IR drop, VDD / VSS                         1.91% / 1.81%       1.91% / 1.81%
Power, TT                                  67.3 mW             67.3 mW
DRC deck, markers in stock rules           25,651              25,651
Mutants, all / control                     86.7% / 100%        86.7% / 100%
Verdict                                    PASS, by hand       PASS, in one run
========================================== =================== ===================

``make checks`` then ran on the same build from 01:22 to 01:35, and every check passed with run 18's figures:
``scan_shift`` (13,804 output compares and 20,667 cell states in 3 loads, played from the STIL file),
``x_after_reset`` (1,630 clk samples), ``mbist_netlist`` (played from the SVF file, done 5,129 clk cycles after the
run bit, and faults in two macros failing their bits alone), ``slvt_share`` (17.56%), ``hold_buffers`` (3.32%,
3,027 buffers), ``scan_chains`` (16 chains of 430 to 431 flops, longest link 38.0 um, 578 lockup latches),
``lockup_causes``, ``views_check`` (every view read back, ``seg_out_valid`` 505.6 of 671 ps), and ``clock_slew``
N/A, since no SDC sets a clock slew limit of its own. ``make signoff`` ended without error.

What went unchecked
-------------------

- The DRC deck drew 59 of the die's 294 windows. Its draws with ``--seed 2`` and ``--seed 3`` passed on run 18's GDS,
  whose layout this run repeats, but were not run on this GDS.
- The ECO's 482 router markers are judged only by sign-off's routing check and DRC deck.
- Lane 1's upper context macro clock pin stays outside 60 +/- 15 ps at SS, an own target that sign-off does not
  judge. Setup and hold are met in every mode all the same.
- ``make test_power`` ran on run 18's final netlist, which equals this run's, not on this build.
