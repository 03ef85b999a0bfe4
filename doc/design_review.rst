Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each finding below was shown with a failing case, and the plan was corrected. A second reading of the plan found cases S1 to S5. Each row names the test or run that covers it. Bench runs are those of the top-level testbench (``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Under a continuous stream the next volume's first beat arrives before the last one completes, so no slot is free and every second volume is skipped.
     - high
     - A slot is claimed at the volume's first L0 group write, 4,096 beats in, and a swap waits for a building volume, so the host sends it early.
     - bench ``workload`` (two volumes back to back, swaps sent early, no skip record; a third volume is then skipped on purpose, with reason 0)
   * - R2
     - MBIST started mid-volume meets an L0 group write inside the march, which either breaks the march or leaves March data in a volume that is later rendered.
     - high
     - MBIST waits for empty lanes and an idle front end, abandons the build, blocks builder writes, frees both slots and the rendered volume. The builder resumes at the next ``vox_in_first``.
     - bench ``mbist`` (mid-volume run, all pass, pass-through unchanged, then a correct build and render)
   * - R3
     - With the address register loaded at the end of S2 the macro data arrives in S4, not S3, so the loop needed a seventh stage.
     - high
     - S3 is the address stage and S4 carries macro output, crossbar, wire and interval tests.
     - bench ``throughput`` (lone ray, ``step_cycles``), placed timing at SS with the worst S4 path in runs/
   * - R4
     - LANE(mask 0), RAY, LANE(mask 3) never dispatches the ray, and the second packet waits for it for ever.
     - high
     - A mask that enables no existing lane is not applied and is reported by an ignored-packet record.
     - bench ``throughput`` (mask 0, a ray, mask 3)
   * - R5
     - A fence takes effect while an earlier ray's last records still sit in a lane FIFO behind ``seg_out_ready`` low, so the marker overtakes them.
     - medium
     - A ray has finished only when its ray-end record is accepted at ``seg_out``. Configuration packets wait for that.
     - bench ``throughput`` (fence behind 70 rays held by ``seg_out_ready`` low)
   * - R6
     - ``rst_n`` mid-volume restarts the counters on a mid-brick beat, and every later sideband is wrong until the next volume.
     - medium
     - After ``rst_n`` the ingress is unaligned and builds nothing until the next ``vox_in_first``.
     - bench ``resets`` and ``mbist`` (``rst_n`` mid-brick, then the next volume's first bricks)
   * - R7
     - ``rst_n`` clears done and the fail bits while the TAP still sees done, so Capture-DR takes changing bits.
     - medium
     - The TAP copies the result into its own register, cleared only by ``trst_n`` or a new start. See also S1.
     - bench ``mbist_fault`` (``rst_n`` after the run, same result read)
   * - R8
     - The macro timing view is typical only. The kit's flops are 1.44 to 1.61 times slower at SS, so a 10% derate leaves macro paths 75 to 110 ps optimistic.
     - medium
     - The SDC derates macro arcs late at SS and early at FF by the kit flops' ratio to TT. These derates replace the 5% OCV on the macros, so release 1.2.1 takes the widest ratios over the flops' clock-to-QN tables with 5% on top: 1.665 late at SS and 0.639 early at FF (R30). Figures that rest on them are estimates.
     - timing run record (derate shown on the worst macro read at SS and the worst macro input hold at FF); sign-off of release 1.2.1 (R30)
   * - R9
     - From reset both lanes idle while the first volume builds, so a workload of one volume is not the peak case, and every traversal run needs a full build.
     - medium
     - The workload builds one volume, swaps, and streams a second while both lanes traverse. Power is taken over that phase. Each other run builds at most one volume.
     - bench ``workload`` (``phase2_start_ns`` to ``phase2_end_ns``), power window in the sign-off configuration
   * - R10
     - The lanes' band under the macro row was too small beside full-height side columns (over 70% local density under 1,280 crossbar wires).
     - medium
     - The south band runs the full die width and the side columns stand beside the macro row only.
     - first placement's density and congestion of the south band, in runs/
   * - R11
     - Three lanes offer about 1.13 records a cycle to ``seg_out``, which takes one.
     - medium
     - ``NUM_LANES`` = 3 only after the record format is revisited. The workload reports records and visits per cycle.
     - ``records_per_kcycle`` and ``visits_per_kcycle`` from the workload, lane decision in the plan
   * - R12
     - M7 is vertical, so the voxel bus can cross the macro row only on M6. Straps on M5 and M6 took signal tracks. The south edge has 41 pins.
     - low
     - The bus uses M6, power below M8 is rails, M5 ties and via stacks only, and the south edge has 41 pins.
     - CI floorplan check (pin sides, layers), sign-off routing top layer M7

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The TAP's first synchronizer stage samples done, then ``rst_n`` clears done and the fail bits before the copy, so the TAP publishes a finished run with every macro passing.
     - high
     - The TAP samples done again three ``tck`` cycles after the copy. If it has fallen, the run is reported aborted, never passed.
     - bench ``mbist_fault`` (``rst_n`` swept over the confirm window)
   * - S2
     - A ray parallel to an axis has infinite entry and exit on that axis, so two such rays at different positions have equal state and choose the same children.
     - high
     - The descriptor carries a parallel flag per axis, with the ray's coordinate in that axis's fields. The child half on that axis is the coordinate bit of the level.
     - bench ``throughput`` (rays along +z and -z at x = 8 and x = 200)
   * - S3
     - A swap waits for a building volume whose stream stops, so every later packet, and MBIST, waits for ever.
     - high
     - A waiting swap abandons the build after 65,536 cycles without a beat of that volume.
     - bench ``mbist`` (swap on a stopped stream, then rays again)
   * - S4
     - A swap that arrives while a new volume has started but not yet claimed a slot finds nothing building and nothing complete, so it does nothing and the new volume is never rendered.
     - medium
     - With no complete volume held, a swap also waits for a pending volume to claim its slot and complete. Since release 1.2.1 a volume counts as pending from the edge that samples its ``vox_in_first``, also while that beat is still in the ingress register or the reducer (R28).
     - bench ``mbist`` (swap in the first 4,096 beats of a volume that is then cut short); release 1.2.1's bench ``swap_pending`` (R28)
   * - S5
     - Scan shifting changes the ``test_mode`` synchronizer, and shifting the MBIST done flop makes the TAP copy fail bits again.
     - medium
     - The ``test_mode`` synchronizer stays off the chains. The TAP copies once per start, and never while ``test_mode`` is high.
     - bench ``mbist_fault`` (SCAN_MODE while a result is pending), scan chain check

Layout review
-------------

A reading of flow run 12's sign-off found cases R13 to R17.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - Run 12 fed VDD and VSS from two 50 um arrays offset by 25 um, a 35 um array in effect, and left VSS without a bump within 34 um of the south edge. VSS read 50.9 mV and VDD 21.4 mV against 16.8 mV, 31.4 mV of the VSS drop between its bumps and M9.
     - high
     - One 50 um array with the rails alternating as a checkerboard and a bump of each rail over the south band. M9 straps of both rails 2 um wide every 3.125 um, M8 at half the pitch a rail, which doubles the via stacks. A drop for each layer in the plan.
     - sign-off ``ir`` on both rails, flow run 13; the breakdown by layer in the plan and in runs/run13.rst
   * - R14
     - The tree met 74.9 ps of skew on its estimate, which prices every clock wire at M5, and sign-off read 106.2 ps, since leaves are routed on M2 and M3.
     - high
     - Leaves are split by copies of their own buffer, so the split adds no level, and skew is read again on global-route parasitics, which followed run 12's extracted arrivals within 37 ps against 73 ps. A trim on those parasitics made skew worse in run 13 and was taken out.
     - sign-off goal ``clock_skew_ns`` at SS, with the FF figure in runs/run13.rst
   * - R15
     - The step loop's stage budget left out skew and the derate on unshared clock latency, which took 65 ps from run 12's worst path.
     - medium
     - The plan budgets a stage at about 0.97 ns and derives the return select path. The select register is duplicated only if setup fails there.
     - sign-off ``slack`` in func, capture and mbist at SS, flow run 13
   * - R16
     - Banks 2 and 3 were clocked -19.3 and +26.1 ps from the registers' mean, since no early enough tree net lay within the 80 um that the macro buffer could reach.
     - medium
     - Each macro clock pin has a target of 60 +/- 15 ps ahead of the mean at SS. The tree stage steers each macro within 150 um and fails when a pin misses.
     - tree stage of flow run 13 (its clock report), each macro's offset at SS and FF in runs/run13.rst
   * - R17
     - One lockup latch for every five scan flops, since synthesis gates groups of as few as eight flops and the stitch placed a latch at every change of gate.
     - low
     - Each stripe is ordered by clock group over windows of bands where every link stays within 36 um, and a latch still stands at every change of group.
     - own checks ``scan_chains`` and ``lockup_causes``, flow run 13

Release review
--------------

A reading of flow run 13's records and of the release run found cases R18 to R21.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - Run 13's record set derated macro clock arrivals against an underated register mean, in a session without the driving cell at ``clk``, and counted six of ten macros outside 60 +/- 15 ps. Read as sign-off reads skew, three miss.
     - medium
     - ``make macro_offsets`` reads undelayed arrivals against sign-off's own mean (353.3 ps at SS on run 13), and the timing views print their offsets the same way.
     - ``make macro_offsets`` on flow runs 13 and 15
   * - R19
     - The tree steers a macro buffer to a tap up to 150 um away on its M5 estimate. Lane 1's upper context macro taps a net 141 um away, whose wire the extraction reads at 58.2 ps against 32.0 ps, and it stands 21 ps ahead of the mean instead of 60.
     - medium
     - The final stage swaps each macro buffer's threshold towards the target on the ECO's extraction, which left lane 1's upper context macro at 36.0 ps ahead in flow run 18. The tree now reaches 110 um at most, the longest tap that extracted within its estimate in run 19, and ``make checks`` fails on a macro clock pin outside the window (``macro_clock``).
     - ``make macro_offsets`` on flow run 18; the tree stage of flow run 21 (a 44 um tap, every macro 51.7 to 66.7 ps ahead on the estimate); ``macro_clock`` on flow run 24's final database, where it fails: ``u_store.u_pair_lo.u_macro`` stands 33.7 ps ahead at SS, 67.3 ps on the tree's estimate, on a 64 um tap that also feeds two macro buffers 62 um north (runs/run24.rst). At global route it stands 18.5 ps ahead, so global-route parasitics show the miss; moving its buffer one level up the tree there put it 107.5 ps ahead in a trial, and doing so in the ECO left hold at -17.5 ps on the ECO's extraction, so neither is in the flow. Not closed.
   * - R20
     - The integration notes gave the peak power with the macros at the specification's 12 mW, but sign-off counts their Liberty power, 45.7 of 67.3 mW.
     - low
     - The notes give the macros' share of each state and mark it as an estimate. Power in MBIST and in shift is measured by ``make test_power``.
     - sign-off ``power``, flow runs 13, 18 and 19; ``make test_power`` on the final netlists of flow runs 13 and 18
   * - R21
     - The ECO's detailed route stops with DRT-1231 at the scan enable pin of ``u_builder.group1[2]`` in its second pass, on a net that the ECO did not change, and its retry stalls at about 480 markers. The ECO then takes about 100 minutes, more than the route stage.
     - medium
     - The ECO's route took every net of the block, since the routed database keeps every net's guides (510,717 guides in run 20), and the route it started from held 696 markers that the router's own count had missed. Each route is now checked on the whole block by the router's checker, the nets that its markers name are routed again with every other wire held, and the ECO routes only its changed nets and fails on a marker left.
     - the route and ECO stages of flow runs 20 and 21 (runs/run20.rst); run 22 (runs/run22.rst) found that 626 of the route's 714 markers lie within one net and come back in the same places when it is routed again, and that the repair's router count holds markers on nets it does not route that the checker does not find. Trials on run 22's route (runs/run24.rst) found that 491 of those 502 markers name a net with the tree's non-default rule, at clock buffers' access vias beside a rail, so held nets now route without it; and that the markers between nets that come back are pairs of vias whose enclosures meet at a corner or an end of line, which blockages over their places and, at a cell's own pins, a mirrored cell clear. In flow run 24 the marker stage ended at no marker between nets in three rounds and 40 minutes, and the ECO's stage in three rounds and 63 minutes, over its 30-minute bound; the ECO's route met held wires over its new cells, which it now routes again (ea9c8b3): in a trial on run 24's clean route its route ended at no marker by the router's count, and the full check found 2 between nets. Not closed.

Spare cells and ECO 1
---------------------

A reading of the plan's spare cells and ECO 1, of the interface, the merge and TAP RTL and the own scripts found R22 to R24, and the work on release 1.2 found R25 to R27.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - With ``seg_out_ready`` low, the first skipped event enters the empty port register and the second an empty holder, so two events of a kind never replace one. A bench that expects the flag after two fails on correct RTL, and a complete-kind case needs two builds behind a parked record.
     - medium
     - The interface defines the flag at the ports, by the order of each kind's events, and the ECO's bench runs three events of a kind with ready low, a replacement in the cycle of an accept, a reset between them and a complete-kind case behind a parked record over two builds. The scoreboard checks the flag in every run.
     - the ECO's bench patch on the patched RTL (ten runs pass, and the new runs fail on release 1.2's RTL); the ECO's netlist not yet run
   * - R23
     - The SVF writer and the reset check expect IDCODE ``0x1E55_0C3B``, so on the ECO's netlist, which reads ``0x2E55_0C3B``, the MBIST check fails at its first compare and the reset check fails.
     - medium
     - Both take IDCODE from the TAP RTL of the build (scripts/tap_idcode.py), and ``checks_cases`` holds a TAP RTL with another value and one with none.
     - the SVF of release 1.1's netlist written again byte for byte; ``make checks`` on the ECO's build not yet run
   * - R24
     - The frozen layers would hold every via on V5 and V6, which carry signal vias among M5, M6 and M7 as well as the grid's stacks, so a legal ECO that reroutes above M4 fails the check.
     - low
     - The ECO's ``[frozen]`` table holds M8, M9, V7 and V8, which carry no signal. The grid's shapes on V5 and V6 are held by the grid and IR checks.
     - the ECO's sign-off configuration (validated); not yet run on an ECO database
   * - R25
     - The hand-off shift SDC holds ``scan_en`` at 1 on the port, and OpenSTA with the kit's clock gate model then passes no rising edge through a gate, so 9,580 endpoints of the gated registers are untimed in the views while sign-off times them.
     - medium
     - The shift view holds ``scan_en`` on the scan flops' SE pins instead, and ``views_sdc`` fails on an unconstrained endpoint without a written reason. MBIST's 287, the scan path of the level-3 groups whose gates MBIST holds shut, have theirs.
     - ``views_sdc`` and its three bad cases on the tree database of flow run 20; ``views_sdc`` on flow run 24's final views: no endpoint unconstrained in func, shift and capture, and 281 in MBIST, all of the level-3 groups (runs/run24.rst)
   * - R26
     - With the spare groups in, the tree read 117.0 ps of skew at global route against 77.2 ps without them, because the latest sinks hang from leaf split buffers 68 um from their parent buffer, a wire the tree's estimate misses.
     - high
     - The leaf split's copies had spread the nets above the leaves (up to 32 loads over 163 um, against 18 over 107 um in run 20), and the global route's wires added up to 55 ps to the estimate there. Such a net that spans more than 100 um with its driver is now split into groups of at most 60 um with copies of its buffer, where a buffer feeds it. On run 21's placement that read 95.0 ps at global route, hold +9.5 ps and setup +16.9 ps. The worst setup path at global route launches at 430.5 ps and captures at 343.6 ps, so the remaining skew costs setup there.
     - global route of flow runs 21 and 22 (runs/run22.rst). Sign-off reads the skew at every corner, and run 24's 88.2 ps was FF's, from lockup latches' falling edges on a branch whose parent buffer stood 57 um from most of its loads (52.7 ps of wire at FF). Flow run 25 (runs/run25.rst) puts leaf parents at their loads, trims at SS, TT and FF and moves late lockup latches to earlier leaves of their group: 68.3, 69.1 and 70.7 ps at SS, TT and FF at sign-off. Closed.
   * - R27
     - The final stage's threshold trim after the ECO moves clocks that the ECO's hold repair had priced, and the port budgets count from the register nearest the mean arrival, which the trim moves too. In run 24 hold fell from +5.9 ps after the ECO to +0.9 ps at sign-off, at a macro data pin.
     - medium
     - The ECO trims ahead of its repairs, and the final trim keeps a swap only above the ECO's hold and setup. The ECO still reads the SDC before its trim: in run 25 it ended at hold +4.9 ps on that reading, a fresh session read -4.7 ps from ``scan_in[6]``, and sign-off +1.6 ps from another reference register. Reading the SDC again after the trim is tried (final stage +3.8 ps) and not in the flow.
     - flow runs 24 and 25 and the trial on run 25's clean route (runs/run25.rst); not closed: hold +1.6 ps is under release 1.1's +6.2 ps

ECO 2
-----

A reading of release 1.2 found R28 to R30, which release 1.2.1 mends as a metal ECO on release 1.2's final database.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - The builder's pending state is set by ``fold_first``, three edges after the port samples the first beat, and a swap decides from that state alone. A swap accepted one edge after a first beat, or released by a ray-end record accepted then, finds nothing pending and nothing complete, so it does nothing and the volume is never rendered by it.
     - medium
     - The swap's wait also counts a first beat in the ingress register and the reducer's second and third stages, in every decision: after the acceptance, after the wait for earlier rays and after an idle abandonment.
     - ECO 2's bench ``swap_pending``: cases A and B run to the idle limit, and the release edge swept from two edges before the first beat to three after; ``make eco2_bench_cases`` runs it on release 1.2's RTL, where the swaps released -1, 0 and +1 edges from the first beat go on without waiting, and on release 1.2.1's RTL, where it passes; sign-off's ``bench`` and ``gatesim`` pass it on release 1.2.1's RTL and netlist
   * - R29
     - ``ray_in_ready`` and ``seg_out_valid`` are gated by the ``clk`` domain's reset, which ``rst_n`` set asynchronously, so both fell between clock edges (1 ps after ``rst_n`` on the four-state netlist). A neighbour that is not reset samples them at its own edge, where a fall in its setup window can leave it metastable or split one transfer between its flops.
     - high
     - The reset synchronizer samples ``rst_n`` on assertion as on release, so both outputs fall at the second rising edge of ``clk`` that samples ``rst_n`` low and the logic takes its reset values at the third. In ``test_mode`` the pin still drives the reset directly.
     - the reset check (``x_after_reset``) with ``rst_n`` asserted 1 ns after a clock edge under traffic, on release 1.2.1's netlist; ``make eco2_checks_cases`` runs it on release 1.2's netlist, where it fails; bench ``resets``
   * - R30
     - OpenSTA applies the SDC's macro derates in place of the 5% OCV on the macro instances, and 1.50 at SS and 0.72 at FF lie inside the flops' SS and FF ratios to TT (1.342 to 1.585, 0.673 to 0.790), so the macros were timed with no OCV: the S4 read about 36 ps optimistic at SS, a macro-launched hold path about 18 ps at FF.
     - medium
     - 1.665 late at SS and 0.639 early at FF, the widest ratios with 5% on top (R8).
     - sign-off of release 1.2.1 in every mode at SS and FF (flow run 26: setup +9.5 ps, hold +1.6 ps; bank 3's read to lane 0's ``s5_occupied[7]``, the worst macro path, +28.2 ps at SS)
