Run 26: ECO 2, release 1.2.1, on release 1.2's final database
==============================================================

Run 26 rebuilt release 1.2's final database from a fresh clone and laid ECO 2 on it in metal: a swap sees a first beat
still in the voxel pipeline (design review R28), the ``clk`` domain's reset is asserted at a clock edge (R29), and the
macro derates carry on-chip variation (R30).

The base
--------

A fresh clone of 7d7eb64, whose flow inputs equal those of 0bd204f (release 1.2), ran ``make final NUM_CORES=12`` into
an empty build folder on 2026-12-28 from 19:51 to 22:19. It repeated run 25 stage by stage: the marker stage took 86
markers between nets to 4 and 0, the ECO stage read setup -36.5 ps before its repairs and +10.0 ps after them, hold
+4.9 ps on its own reading, and the final trim left skew at 68.3, 69.1 and 70.8 ps at SS, TT and FF. The final stage's
key equals that of the release 1.2 build of main. ECO 2 runs on this database, with the ECO's constraints.

Read with ECO 2's constraints (macro derates 1.665 late at SS and 0.639 early at FF) on the base's extraction, release
1.2's layout stands at setup +10.0 ps and hold -4.6 ps by the ECO script's reading, which takes the hold path's input
delay from the register that the SDC names after the base's trim (release 1.2 section of the README; sign-off reads
that path from another reference register). The worst macro path, bank 3's read ``rd_out[112]`` to lane 0's
``s5_occupied[7]``, stands at +28.2 ps there.

The ECO
-------

``eco/eco2.tcl`` found the nets of the change by their function on 2048 random patterns: ``~swap_wait`` is
``_27337_``, ``~fold_first`` is ``_06888_``, ``~first2`` is ``net8385``, ``~beat_valid`` is ``_00591_`` and
``~beat_first`` is ``_06874_``. The next states of ``swap_done`` and of ``u_reset_sync.meta`` equal the patched RTL's
on the same patterns. It used four spare gates and the ties of their groups:

===================================== ==================== ========== ========================================
Function                              Spare                Group      Place, distance from its target
===================================== ==================== ========== ========================================
``~(pending | in flight)``            ``spare_21_nor_0``   21         (173.61, 80.33) um, 7.0 um
``pending | fold_first``              ``spare_21_nand_0``  21         (172.96, 80.33) um, 22.8 um
first beat ahead                      ``spare_20_oai``     20         (44.12, 89.78) um, 40.0 um
``~rst_n`` into ``meta``              ``spare_2_inv_1``    2          (69.71, 13.37) um, 9.2 um
===================================== ==================== ========== ========================================

15 nets were routed, every other wire held: ``_00591_``, ``_04518_``, ``_06874_``, ``_06888_``,
``eco2_first_ahead_n``, ``eco2_pending_held``, ``eco2_pending_none``, ``eco2_reset_request``, ``net437``,
``net8385`` and five tie nets. No cell was added, moved or resized.

Four trials ran, each from the same base database:

=== ================================ =============================================== ================================
#   Scripts, threads                 Result                                          Reading
=== ================================ =============================================== ================================
1   3ed4ddd, 12                      route ended at no marker; setup +1.3 ps, hold   a loop variable of eco2.tcl
                                     -4.6 ps on the ECO's extraction; stopped        overwrote the report name
                                     before its reports (STA-0511)
2   86652be, 12                      as trial 1; the whole block's check found no    the new ``eco2_first_ahead_n``
                                     marker between nets; sign-off (below) read      runs 38 um on the M6 track
                                     setup +1.3 ps                                   beside bank 3's read net
3   86652be with the spacing rule,   setup +9.5 ps, hold -4.6 ps; the check found    the stage had no repair round
    6                                one marker between nets and stopped the stage
4   74e3f03, 12                      setup +9.5 ps, hold -4.6 ps; one marker         release 1.2.1
                                     between nets, cleared in one repair round
=== ================================ =============================================== ================================

Trial 2's worst setup path was bank 3's read to lane 0's ``s5_occupied[7]``, at +1.3 ps against +28.2 ps before the
ECO. Its wires are those of the base, but the INV ``_69426_`` after the macro output drove 12.05 fF in place of
9.20 fF, 187 ps of slew in place of 143 ps: the extraction gave its net ``_34065_`` 4.45 fF of coupling to
``eco2_first_ahead_n``, which runs on M6 at y = 80.208 um from x = 75.7 to 162.8 um, one track (64 nm) from
``_34065_``'s M6 run at y = 80.272 um from x = 124.9 to 164.7 um. The fix of 74e3f03 gives every net that an ECO
routes a rule of three spacings on M4 to M7, where the long runs lie, so that no new wire takes the track beside a
held one. Trials 3 and 4 gave ``_34065_`` back its base coupling (1.04 fF, to bank 3's ``rdata[104]``) and setup ended at
+9.5 ps, on ``u_builder.slot_state[1][0]`` to lane 0's ``s5_occupied[7]`` (+10.0 ps on the base).

The ECO stage of trial 4 is the one of release 1.2.1. Its route took 168, 3, 1, 1 and 0 violations in the router's
passes. The whole block's check then found one marker between nets, a corner spacing on M3 between ``net8385`` and
``_39079_`` at (75.80, 89.12) um, which trial 2 had not had. The repair (``eco/eco_repair.tcl``, the flow's marker
repair with the fillers kept and no cell mirrored) routed those two nets again with a blockage over the place, and
the check after it found no marker between nets and 702 within one net, as on the base. The repair's check found all
362,313 cells, fillers included, unchanged. At 12 threads the stage took 31 minutes from 06:41 to 07:12 on
2026-12-29: the ECO script 13 minutes, each check 2, the repair round 12, the views and the GDS stream 2.

Sign-off
--------

Three runs of ``make eco2_signoff`` and one record run read this build (``signoff run signoff/rhea_ess_eco2.toml --release -j 14``, then
``make eco2_checks``, ``make eco2_checks_cases`` and ``make eco_repair_cases``):

- On trial 2's build, ending on 2026-12-29 at 08:28: every check passed but ``record``
  (setup 0.0013 ns against the recorded 0.0269 ns, excepted endpoints 9,420 against 9,428).
- On trial 4's build, from a fresh clone of 74e3f03, from 07:15 to 09:23: every check passed but ``record``, which
  failed on excepted endpoints alone (9,420 against release 1.1's 9,428; the check asks for the same count). Two own
  checks failed there on the project's scripts, not on the layout: ``clock_slew`` looked for the mode SDCs under ``constraints/`` in place of the ECO's copy, and ``views_sdc`` did not parse check_setup's
  singular line ("There is 1 unconstrained endpoint.") and found no written reason for ``u_reset_sync.meta``'s D pin.
  3332ed2 mends both scripts and adds that reason in each mode to ECO 2's patches; the ECO's key did not change.
- ``make eco2_signoff_record RECORD_ONLY=lock,size,structure,bench,placement,slack,corners,exceptions,clocks,constrained,sdc,goals``
  on the same build wrote 19 figures into runs/signoff.csv (2e9e987). ``goals`` stopped with an error in that
  partial run, since the frozen figures it reads come from checks that were not run; the record was written.
  ``power_mw`` and ``wire_length_um`` stay release 1.1's.
- On the same build, in trial 4's clone checked out at 2e9e987, from 09:33 to 11:22 (sign-off to 11:03, at
  ``-j 14``): the release run of release 1.2.1.

Its verdict::

    SIGNOFF PASS rhea_ess: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +9.5 ps at SS in func, capture and mbist, +256.6 ps in shift; hold +1.6 ps in mbist, +2.1 ps in
func and capture, +2.3 ps in shift at FF; clock skew 70.7 ps; clock-pin slew 39.8 ps at TT; worst slew 0.290 ns at SS;
power 66.8 mW at TT, 45.7 mW of it in the macros; static IR drop VDD 1.70% (11.9 mV) and VSS 1.44% (10.1 mV);
428,658 um of wire and 584,760 vias; no DRC marker outside the stock rules (25,919 in them); 17 nets rerouted, no cell
added, moved or resized, and no change in the other frozen figures; mutants 90.0% (survivors 18, 19 and 27) and 100%
in control; line and branch coverage 99.78%; gate-level bench 16 of 16. runs/worst_paths.txt holds the worst path of
each mode (``make worst_paths RUN=26 FLOW_BUILD=build/eco2``).

Checks
------

``make eco2_checks`` in that run passed: ``scan_shift`` (13,938 compares and 20,841 cell states in 3 loads),
``x_after_reset`` (1,664 clk samples, with ``rst_n`` asserted 1 ns after an edge), ``mbist_netlist`` (5,129 clk
cycles; planted faults fail lane 0 and lane 1's upper context macros alone), ``slvt_share`` 17.42%,
``hold_buffers`` 3.38%, ``scan_chains``, ``macro_clock`` (14 pins at -69.8 to -52.2 ps at SS), the views' read-back and
``port_budgets`` (``seg_out_valid`` 490.4 of 671 ps). ``views_sdc`` found one unconstrained endpoint in func, shift and
capture, the D pin of ``reset_sync``'s first flop, and 282 in MBIST (281 from ``u_store.l3_group``), each with its
written reason. ``clock_slew`` reports N/A, since no mode SDC sets a clock slew limit of its own; sign-off's
``electrical`` and ``clocks`` checks judge slew. ``make eco2_checks_cases`` saw the reset check fail on release 1.2's
netlist (``ray_in_ready`` and ``seg_out_valid`` fell 1.020 ns after a clk edge), and ``make eco_repair_cases`` saw the
ECO's marker repair stop on a mirrored spare cell.

``make picture FLOW_BUILD=build/eco2`` drew a runs/layout.png equal byte for byte to run 25's: the picture draws cells
and macros, and the ECO moved none.
