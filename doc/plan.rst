Rhea-ESS plan
=============

Rhea-ESS builds a min-max occupancy pyramid of each ultrasound volume as it streams past, and uses it to tell the ray caster which bricks a ray must sample. Voxels enter on the west edge and leave on the east edge unchanged, with each brick's minimum and maximum added on its last beat. Rays enter on the west edge, descend the pyramid in traversal lanes and leave on the east edge as occupied brick segments, front to back.

The block is one flat ASAP7 level, ``rhea_ess``, clocked at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C. Synthesis runs in OpenROAD-flow-scripts, and every later stage is our own Tcl. What is seen at the ports and in the TAP registers is specified in the interface document (Rhea-ESS interface). The signals between units are listed in the unit interface notes (Unit interfaces).

Units
-----

================================================= ==================================================================
Unit                                              Function
================================================= ==================================================================
``vox_ingress``                                   input registers, beat and brick counters, alignment
``minmax_reducer``                                eight-voxel min-max tree and brick accumulator
``vox_pipe``                                      four-cycle pass-through with the brick sideband
``pyramid_builder``                               group accumulators L0 to root, bottom-up writes, slot states, swap
``node_store``                                    L0 banks, L1/L2 pair, L3 flops, bank arbiters, return crossbar
``ray_frontend``                                  packet decode, configuration registers, dispatch, configuration wait
``trav_lane``                                     24 ray slots, scheduler, six-stage step loop, context store
``seg_merge``                                     per-lane record FIFOs, builder event registers, merge into ``seg_out``
``tap_ctrl``                                      1149.1 TAP, instruction register, data registers, MBIST result copy
``mbist_ctrl``                                    March C- engine over every macro
``test_ctrl``                                     reset synchronizer, reset bypass, ``test_mode`` synchronizer
``sram_256x128``, ``sram_256x64``, ``rf_128x64``  macro wrappers with input registers, MBIST mux and compare
``clock_gate``, ``sync_2ff``, ``reset_sync``      cell wrappers
================================================= ==================================================================

``NUM_LANES`` sets the number of traversal lanes. It is two, as chosen from the first synthesis (see Lane count below). The block then holds ten macros: four ``fakeram_256x128``, two ``fakeram_256x64`` and two ``fakeregfile_128x64`` for each lane.

Memories
--------

================= ================================== ================================================
Store             Macros                             Word
================= ================================== ================================================
L0 groups         four ``fakeram_256x128`` (B0-B3)   bank ``group[1:0]``, word ``{slot, group[8:2]}``
L1 and L2 groups  two ``fakeram_256x64`` as one      word ``{slot, level, index}``
                  128-bit bank (low, high half)
L3 groups         flops in ``node_store``            one group a slot
root              builder accumulator                sent in the volume-complete record
ray contexts      two ``fakeregfile_128x64`` a lane  word ``{slot[4:0], depth[1:0]}``
================= ================================== ================================================

A context is 128 bits: the ray's tag, signs and parallel flags and the node's six parameters (``t0`` and ``t1`` on each axis), 118 bits in the order of the dispatched ray, with ten unused bits. Tag, signs and flags are copied into the context at every depth rather than kept in per-slot flops, which saves about 530 flops and a 22-bit 24:1 multiplexer a lane. The per-slot flops hold valid, depth, progress and group path only.

Every macro input is driven by a flop in its wrapper, placed beside the macro, with the MBIST mux ahead of that flop. The macro samples the flop one cycle after it is loaded and its data is valid in the cycle after that.

Traversal lane
--------------

A step reads one group and either enters a child, sends a segment, or leaves the node. The six stages below form the step loop. A slot issues at most once every six cycles, and the scheduler issues one ready slot per cycle, so a lane visits one group per cycle while six or more of its rays are ready.

====== ============================================================================================
Stage  Work
====== ============================================================================================
S1     pick a ready slot, read its flops, register the context read and the group request
S2     bank arbitration in ``node_store``, winner's address into the register beside the macro; context read at the register file
S3     the bank macro samples its address; context data arrives; midpoints and child intervals
S4     node data from the macro through the crossbar, occupancy of the eight children against up to eight intervals; child entry and exit finished
S5     pick the nearest child that is hit, occupied and ahead of the ray
S6     commit: context write, slot flops, record push, slot ready again
====== ============================================================================================

A request that loses arbitration, or a record that finds its FIFO full, cancels the step, and the slot repeats it. A cancelled step changes no state, so collisions change only timing, never records.

Clocks, resets and modes
------------------------

========= ======== ============================================== ==============================
Clock     Port     Period                                         Use
========= ======== ============================================== ==============================
``clk``   ``clk``  1.176 ns (func, capture, mbist), 10 ns (shift)  every unit but the TAP, macros
``tck``   ``tck``  20 ns, asynchronous to ``clk``                  TAP and its registers
========= ======== ============================================== ==============================

========== ============= =========== ======= ==================
Mode       ``test_mode`` ``scan_en`` MBIST   ``clk`` period
========== ============= =========== ======= ==================
func       0             0           off     1.176 ns
shift      1             1           off     10 ns
capture    1             0           off     1.176 ns
mbist      0             0           running 1.176 ns
========== ============= =========== ======= ==================

Outside ``test_mode``, ``rst_n`` reaches the ``clk`` domain through the two flops of ``reset_sync``, on assertion as on release. Every other ``clk`` flop has a synchronous reset, so every one of them can be a scan flop (the kit has no scan flop with an asynchronous reset). In ``test_mode`` the ``rst_n`` pin drives the reset net directly. The TAP drives ``test_mode`` and the MBIST run bit into ``clk`` through ``sync_2ff``, and MBIST done returns through ``sync_2ff``. The fail bits are held stable while done is high and are copied on its synchronized rise. Every crossing and asynchronous input is bounded to one ``clk`` period.

Test
----

- Scan covers every ``clk`` flop except the two ``reset_sync`` stages and the ``test_mode`` synchronizer, which must stay static while patterns shift. TAP flops are not scanned, since they hold the test setup.
- 16 chains, balanced to within one flop and ordered by placement, with no link over 40 um and a lockup latch (``DLLx1``) wherever consecutive cells sit on different clock gates or top branches of the tree. Clock gates (``ICGx1``) take ``scan_en`` on their test enable.
- MBIST runs March C- at speed on every macro in parallel with a solid and a checkerboard background, 10 operations a word and 256 words, so 5,120 operations plus a few cycles of start and drain. Each macro has a sticky fail bit.

Floorplan
---------

The first estimate was 6,500 um2 of standard cells (8,000 flops at 0.36 um2 and 40,000 other cells at 0.09 um2) and 8,000 um2 of macros. At 54% that is a core of about 201 x 134 um. The first full-size synthesis gave 5,382 um2 of cells and 8,146 um2 of macros, and the floorplan at 54% is a core of 195.7 x 129.6 um (flow run 4). The outline is derived again from the frozen netlist and fixed at RTL freeze.

- The L0 banks and the L1/L2 pair stand in one row flush with the north edge, 84 um tall. The pair is stacked with 0.48 um between its halves, since each half has M4 pins within 0.05 um of the shared edge. Their pins face shared channels about 12 um wide: the pair and B0, B1 and B2, and B3 alone toward the east column. Macro backs abut. The channels hold the bank registers, MBIST compare and hold buffers.
- The west column beside the macro row holds ``vox_ingress``, ``minmax_reducer``, ``pyramid_builder`` and ``ray_frontend``, and the east column ``seg_merge`` and the voxel output registers.
- The south band under the macro row runs the full die width (about 201 x 50 um) and holds the lanes, lane 0 west and lane 1 east. Each lane's register-file pair stands flush with the south edge with pins toward its lane.
- The voxel bus crosses the die on M6, the horizontal layer over the macro row (the macros block M1 to M4, and M5 and M7 are vertical).
- The TAP, ``mbist_ctrl`` and ``test_ctrl`` sit near the south centre. Scan pins are spread along the south edge, one pair per 12.5 um.
- Signals use M1 to M7. The mesh that carries current across the block is on M8 (horizontal) and M9 (vertical), fed from the chip's bumps (see Power grid below). Below it there are only the M1/M2 rails, M5 straps that tie the rails and the macros' M4 supply pins, and via stacks from M5 to M8.
- ``clk`` enters at the south centre. The tree clocks the macros about 60 ps ahead of the flops, through a buffer at each macro's clock pins, which meets the macros' 50 ps hold without delay chains. Each macro clock pin has a target of 60 +/- 15 ps ahead of the registers' mean at SS, and the clock stage fails when one misses it. Skew is measured over flops.
- The router lays clock leaves, the nets with register clock pins, on M2 and M3 like signals, and it has no per-net layer rule to lift them onto the clock layers. So no leaf spans more than 40 um with its driver: longer ones are split into groups of at most 30 um, each driven by a copy of the leaf's own buffer, which keeps the tree's depth. The copies join their buffer's input net, and a net above the leaves that they leave spanning more than 100 um with its driver is split in the same way into groups of at most 60 um, where a buffer feeds that net's driver (run 22: 4 nets, 17 buffers). Without it, run 21's nets above the leaves took up to 32 loads over 163 um, and the global route's wires added 55 ps to the tree's estimate on the worst. The leaves are trimmed on the tree's estimate, and skew is reported again on global-route parasitics, which follow the extracted arrivals far more closely (run 12: within a spread of 37 ps against 73 ps). A second trim there, with a buffer on every leaf more than 55 ps early, made the skew worse in run 13 and was taken out.

Power grid
----------

The block is fed from the chip's bump array at 50 um pitch, with VDD and VSS alternating as a checkerboard, so that the nearest bumps of the two rails are 50 um apart and each rail has six bumps over the die. The phase puts a bump of each rail 17 um from the south edge, over the lanes and their register files, which draw most of the current. Each bump lands on a 16 um pad that joins the M9 straps of its own rail. The map is in ``flow/bumps.tcl``, and the sign-off configuration's sources are written from it.

============ ========== ========== =========== ===========
Row (y, um)  x = 25 um  x = 75 um  x = 125 um  x = 175 um
============ ========== ========== =========== ===========
117          VDD        VSS        VDD         VSS
67           VSS        VDD        VSS         VDD
17           VDD        VSS        VDD         VSS
============ ========== ========== =========== ===========

M8 and M9 carry no signal, so their straps are as wide as the kit allows (2 um) and as close as its spacing allows beside a strap wider than 1 um (1 um).

================ ============ ========================= =====================================================================
Layer            Width (um)   Pitch a rail (um)         Notes
================ ============ ========================= =====================================================================
M9 (vertical)    2.0          6.25                      rails alternate every 3.125 um, three straps of a rail under each pad
M8 (horizontal)  1.6          5.4                       rails alternate every 2.7 um, half run 12's pitch
M5 (vertical)    0.12         5.4 (2.7 over macros)     ties the rails and the macros' M4 pins
M5 to M8 stacks  0.12 x 0.52  at every crossing         seven rows of cuts, since the M6 pad may not exceed 0.64 um
M1, M2 rails     0.018        0.27                      follow the rows
================ ============ ========================= =====================================================================

The drop is shared out as below, at the worst point, a lane's register file near the south edge. The shares of run 12's grid were found by setting the resistance of each group of layers to next to nothing in turn, from the bumps down, in ``scripts/ir_grid.tcl``, which repeats sign-off's 21.4 and 50.9 mV on run 12's layout. The same script gave the new grid's shares on run 12's layout, with the power of run 12's sign-off.

========================== ====== ========================== ==========================
Share                      Budget Run 12 grid, VDD / VSS     New grid, VDD / VSS
========================== ====== ========================== ==========================
bump pad and M9            6.0    1.5 / 31.4                 5.4 / 3.8
M8                         2.0    10.0 / 9.7                 1.5 / 1.5
M8 to M5 via stacks        3.5    6.1 / 6.3                  3.1 / 2.7
M5                         1.0    2.6 / 2.2                  0.9 / 0.7
macro pins (M4 and V4)     1.5    1.1 / 1.1                  1.1 / 1.2
total (mV)                 14.0   21.4 / 50.9                11.9 / 9.8
========================== ====== ========================== ==========================

- Run 12's VSS had no bump south of y = 34 um, so its feed share was 31.4 mV. The new map has a bump of each rail over the south band.
- Halving M8's pitch doubles the via stacks, which cut both the M8 and the stack shares by about half.
- A cell far from a macro draws its current through the rails, whose share stays under 1 mV. The exception is the first row above a register file's halo, where the M5 straps stop 0.56 um short of the row's lower rail. That rail then carries its current about 10 um to the nearest via, a share of 6.7 mV, but the feed shares there are small, and the total was 11.9 mV on VSS. The 2.8 mV left under 16.8 mV covers such points and the change in power from one layout to the next.

Budgets
-------

- Step loop at SS: 1.176 ns less 35 ps of uncertainty and 5% derate leaves about 1.08 ns a stage before the clock is counted. Launch and capture of a step-loop path share only the clock port, since the register tree and the lanes' gated trees part at the root, so the skew between them and the 5% derate on both latencies come off as well. With skew up to 80 ps and about 35 ps of derate on 0.35 ns latencies, a stage has about 0.97 ns of data path at SS.
- S4 is the widest macro stage: about 365 ps of macro output (the typical view derated by 1.665, the kit flops' widest ratio of SS to TT with 5% on-chip variation on top) less the 60 ps early macro clock, 150 ps of crossbar and wire, and 260 ps of interval test and setup, about 785 ps with derate. These figures rest on the macros' typical view and are estimates.
- The return select is the tightest path without a macro. In run 12 it went from ``u_store.source_s4[3]`` to lane 1's ``s5_occupied[7]`` and met setup by 3.0 ps: clock to output 73 ps, the select's fanout and decode (a BUFx3 to 16 loads, a NAND2 to 11 loads with 230 ps of slew, an AND2 and a BUFx3) 500 ps, the occupancy merge (seven cells) 470 ps, setup 31 ps and uncertainty 35 ps. Its capture clock came 65 ps before its launch clock, 30 ps of skew between the two trees and 35 ps of derate. The decode and fanout take half the stage, so if setup fails there after a layout change, the select register is duplicated near each lane's return multiplexers.
- Pass-through: input register, min-max tree, brick combine, output register, four cycles.
- Builder: one beat a cycle, so a volume takes 2,097,152 cycles plus the final group writes.
- IR drop: 3% at 1.25 times peak is 2.4% at the peak that the workload gives, since static drop is linear in current. That is 16.8 mV at 0.7 V, shared out in the power grid section above.
- Records: a dense volume gives about 0.38 records a visit, so two lanes offer about 0.76 records a cycle to ``seg_out``, which takes one.
- Scan: about 8,000 flops in 16 chains gives chains of about 500.

Lane count
----------

``NUM_LANES`` may be 1 to 3 and is set to bring the cell count nearest 48,000. The first full-size synthesis (flow run 4) gave 42,638 cells with two lanes, of which a lane is about 13,000. One lane would give about 29,600 and three about 55,600, so two lanes come nearest (5,400 short, against 7,600 over with three). Three lanes would also offer about 1.13 records a cycle to ``seg_out`` and stall on the output (review row R11). ``NUM_LANES`` stays at 2. The counts are recorded in runs/lane_count.rst.

Verification
------------

The reference model (``model/``) was written from the interface document before the RTL. The top-level testbench was written from the same document by an engineer who did not write the RTL. It checks every port in every cycle where the interface states a value, and every record bit for bit against the model.

Release 1.2.1 bench
~~~~~~~~~~~~~~~~~~~

ECO 2 changes the bench, the model, the design file and the reset check by the patches in ``eco/eco2/``. The run ``swap_pending`` starts a 31-beat volume in cycle F and lets a swap go in cycle F + k, by its own acceptance (case A) or by the acceptance of a ray-end record held ahead of it by ``seg_out_ready`` (case B). At k = 1 both cases run to the idle limit: the swap waits with ``ray_in_ready`` low, the volume-skipped record (reason 2) is accepted 65,542 cycles after the last beat, and one swap record with bit 0 clear follows. A sweep of k from -2 to 3 in both cases then expects the swap to go on at -2 and to wait from -1 on. The model takes a swap to take effect two cycles after its release, and every run checks that ``ray_in_ready`` is low while the model holds a swap waiting. The bench's reset windows take ``rst_n`` to act from the third edge that samples it low, and ``resets`` asserts it between edges with traffic on both ports.

The reset check (``x_after_reset``) holds a ray-end record with ``seg_out_ready`` low beside a running voxel stream, asserts ``rst_n`` 1 ns after a rising edge of ``clk``, and requires ``ray_in_ready`` and ``seg_out_valid`` to stay high until the second edge that samples it low, to fall there, and never to change more than 100 ps after a rising edge. ``make eco2_checks_cases`` runs it on release 1.2's netlist, where it must fail.

Release 1.3 bench
~~~~~~~~~~~~~~~~~

ECO 1 changes the bench and the model by the patches ``eco/eco1/tb.patch`` and ``eco/eco1/model.patch``, which make applies to a copy of ``tb/`` and ``model/`` after ECO 2's patches. The bench expects IDCODE ``0x2E55_0C3B``. Its scoreboard checks the lost flag of every volume-complete and volume-skipped record in every run. A record with the flag clear must be the oldest waiting event of its kind, and one with the flag set must be a later one, so that the events ahead of it were lost. Among equal records a flagged one is taken to be the newest event held before the record entered the port register.

Three directed runs are added and one is extended. The ECO's design file adds ``+test=lost_skip``, ``+test=lost_accept`` and ``+test=lost_reset`` to the bench's plusargs. The new runs send no rays, so no other record competes for the port register. Each of their events is a volume cut short one brick after it claims a slot, 4,608 beats.

=============== ==================================================================================================
Run             What it shows
=============== ==================================================================================================
``lost_skip``   Two, three and four skipped events with ``seg_out_ready`` low give the flags 0 0, 0 1 and 0 1. With
                ``seg_out_ready`` high each record is shown six cycles after the beat that cuts its volume.
``lost_accept`` The first record is accepted once, from two edges before to two edges after the edge at which the
                third event is held. Up to that edge nothing is lost. From one edge later the second event is lost
                and the third record is flagged.
``lost_reset``  ``rst_n`` comes after a replacement, with two records waiting, and between an event's beat and its
                hold edge. Nothing from before a reset is sent or reported, and the count starts again.
``throughput``  The run now opens with two full builds behind a parked skipped record. Only the second build's
                volume-complete record leaves, with the flag set.
=============== ==================================================================================================

The ``throughput`` run grows by one build, about 2.1 million cycles, and each new run takes under half a second.

ECO 2 in metal
--------------

ECO 2 is made by ``eco/eco2.tcl`` on release 1.2's final database, with the procedures that it shares with ECO 1 in ``eco/eco_lib.tcl``. A swap must count a first beat still in the ingress register or the reducer, and the ``clk`` domain's reset must be asserted at a clock edge. The macro derates change in the constraints alone.

==================================== ======================= =================================================================
Function                             Spare cells             Inputs
==================================== ======================= =================================================================
``~(pending | in flight)``           NOR2, NAND2, OAI22      ``~pending``, ``~fold_first``, ``~first2``, ``~beat_valid``,
                                                             ``~beat_first``; it replaces ``~pending`` where that enters
                                                             ``~swap_wait``
``meta <= ~rst_n``                   INV, group's TIEHI      ``rst_n``; the tie holds both synchronizer flops' set high
==================================== ======================= =================================================================

Synthesis recoded the volume state, so the script finds ``~swap_wait`` as the one net of ``swap_done``'s cone whose function is ``~(building_any | ~complete_any & pending)`` for one of the volume registers, and requires every gate between the rewired pin and that net to drive nothing else. Before it routes, it compares ``~swap_wait`` and the next state of ``swap_done`` and of the synchronizer's first flop with the patched RTL's, and checks that neither flop can still be set. ``make eco2`` runs it and streams the GDS, and ``make eco2_views``, ``make eco2_checks`` and ``signoff/rhea_ess_eco2.toml`` serve it as ECO 1's do.

Every ECO routes its changed nets alone, with every other wire held, under a rule of three spacings on M4 to M7, where their long runs lie, so that no new wire runs on the track beside a net of a critical path. The router's checker then reads the whole block, the nets of any marker between nets are routed again with every cell and filler kept (``eco/eco_repair.tcl``, in up to three rounds, of which a marker left stops the target), and ``eco/eco_final.tcl`` writes the DEF, netlist, scan chain report, spare map and SPEF from the checked database.

ECO 1 in metal
--------------

ECO 1 is made by ``eco/eco1.tcl`` on release 1.2.1's final database, the one that ECO 2 writes. We find each net of the change by its function, as values on 2048 random patterns of the registers and inputs of its cone, so the buffers, sizes and pin swaps of repair do not matter. Each function then takes the nearest free spare cells of the spare map, whose tie connections are replaced. No cell is added, moved or resized, and the fill stays in place.

================= ============================== ===================================================================
Function          Spare cells                    Inputs
================= ============================== ===================================================================
``complete_lost`` SDFH, AOI22                    ``evt_complete`` in both polarities, ``pop | ~complete_valid``,
                                                 the flop's own QN
``skipped_lost``  SDFH, OAI22, INV               ``evt_skipped`` in both polarities (the inverter gives the true
                                                 one), ``pop | ~skipped_valid``, the flop's own QN
record bit 31     AOI22, two NAND2, two INV      both grants, ``pick_data[31]``, both flags, the group's tie-high
IDCODE bit 28     NAND2, INV                     the old D, ``~Capture-DR``
IDCODE bit 29     NOR2, INV                      the old D, ``Capture-DR & IDCODE`` (what the IDCODE 1 bits
                                                 capture)
================= ============================== ===================================================================

The reference synthesis puts ``complete_lost`` behind the clock gate of ``evt_complete`` and gives ``skipped_lost`` an enable. A spare flop runs on the free clock, so an inverting mux holds it, and its D is ``evt ? (valid & ~pop) : flag``. The flops store the flag itself, which lets equivalence pair them with the reference's registers, and their QN feeds the hold and the two inverters of the bit 31 term. IDCODE moves its version bit from 28 to 29. Bit 28 now captures 0 (old D and ``~Capture-DR``), and bit 29 captures the IDCODE select that bit 28 captured before.

Before it routes, the script compares the next state of each of the five changed registers with the patched RTL's on the same patterns, and it stops on any difference. It then reroutes the changed nets only, as ECO 2 does. ``make eco1`` runs it and streams the GDS, ``make eco1_views`` writes the hand-off views of the ECO's build, and ``make eco1_checks`` plays the project's checks on them, with IDCODE taken from the patched ``tap_ctrl.sv``. The ECO's own sign-off configuration, ``signoff/rhea_ess_eco1.toml``, holds the layout to release 1.2.1's in its ``[frozen]`` table.
