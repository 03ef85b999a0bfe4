Run 27: one ``make signoff`` of release 1.2.1
=============================================

Run 27 is one ``make signoff NUM_CORES=12`` from a fresh clone of ac92f17 into an empty build folder, started on
2026-12-29 at 15:22. From that commit ``make signoff`` rebuilds release 1.2's database, lays ECO 2 on it and runs
``make eco2_signoff``; run 26 had run these parts from separate clones. The sources of every stage and check are those
of 2e9e987, the release 1.2.1 commit.

The stages
----------

=============================== ============= ===================================================================
Stage                           Ended         Result
=============================== ============= ===================================================================
synthesis of release 1.2        15:25         ECO 2's reference netlist beside it at 15:24
floorplan, grid, placement      15:29
clock tree                      15:44
global and detailed route       16:41         database equal byte for byte to run 26's
marker stage                    17:19         86, 4 and 0 markers between nets, as in run 26
ECO of release 1.2, final       17:59         setup -36.5 ps before the ECO and +10.0 ps after it, hold +4.9 ps
                                              on its own reading; 3 markers between nets, 0 after one round;
                                              final trim 68.3, 69.1 and 70.8 ps at SS, TT and FF
ECO 2                           18:33         setup +10.0 ps before and +9.5 ps after, hold -4.6 ps on the ECO's
                                              reading; 1 marker between nets, 0 after one repair round, every
                                              cell unchanged
=============================== ============= ===================================================================

Release 1.2's final database and ECO 2's final database are equal byte for byte to run 26's, and the stage keys
equal run 26's (final ddd8011f, ECO 2 ee6d7d05). The GDS streams differ in bytes from run 26's; they were not
compared by layer.

Sign-off
--------

``signoff run signoff/rhea_ess_eco2.toml --release -j 14`` ran from 18:37 to 20:20. Its verdict::

    SIGNOFF PASS rhea_ess: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures line equals run 26's release run in every figure: setup 0.009486 ns, hold 0.001598 ns, wire
428,660 um (rounded as sign-off prints it), power 66.768 mW, 62,649 timed endpoints, 9,420 excepted endpoints,
42,773 cells after synthesis.

Checks
------

``make eco2_checks`` then passed with run 26's figures: ``scan_shift`` (13,938 compares and 20,841 cell states in 3
loads), ``x_after_reset`` (1,664 clk samples), ``mbist_netlist`` (5,129 clk cycles; planted faults fail lane 0 and
lane 1's upper context macros alone), ``slvt_share`` 17.42%, ``hold_buffers`` 3.38%, ``scan_chains``, ``macro_clock``
(14 pins inside 60 +/- 15 ps at SS), the views' read-back, ``views_sdc`` (one unconstrained endpoint in func, shift and
capture, 282 in MBIST, each with its written reason) and ``port_budgets``; ``clock_slew`` reports N/A, as in run 26.
``make eco2_checks_cases`` saw the reset check fail on release 1.2's netlist. ``make eco_repair_cases`` saw the
ECO's marker repair stop on a mirrored spare cell. ``make signoff`` ended with status 0 at 20:45, 5 h 24 min after it
started.


