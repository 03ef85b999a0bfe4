Integration notes
=================

Rhea-ESS is delivered as one hardened block with its GDS, LEF abstract, Liberty timing models for the slow, typical and fast corners, the final netlist, the SPEF of each corner and the SDC of each mode. The block has one supply pair (VDD, VSS), fed from the chip's bump mesh on M9 and M8.

The figures in these notes come from flow run 18 where they name it. Flow run 19, release 1.1, rebuilt the block from a clean checkout to a final database equal to run 18's byte for byte, and its sign-off and the project's checks gave the same figures.

Connection
----------

- ``clk`` and ``rst_n`` enter at the south centre. ``clk`` must come from the chip's clock tree with the insertion delay given in the Liberty model (see Clock below). ``rst_n`` may be asynchronous.
- The voxel input and the ray input are on the west edge and are budgeted at 590 ps and 470 ps of the 1.176 ns period outside the block. The voxel output and the segment output are on the east edge and are budgeted at 530 ps and 470 ps outside. ``ray_in_ready`` and ``seg_out_ready`` have the budget of their interface.
- The TAP pins join the chip's boundary-scan chain. ``tdo`` changes on the falling edge of ``tck`` and ``tdo_en`` marks when it drives. TAP pins are budgeted at 8 ns against ``tck``.
- Scan pins are on the south edge, one ``scan_in``/``scan_out`` pair per 12.5 um, and are budgeted at 4 ns of the 10 ns shift period on each side.

Supplies
--------

The block has no supply ring. VDD and VSS reach it from the chip's bump array at 50 um pitch, with the rails alternating as a checkerboard, and each bump lands on a 16 um pad over the block's M9 straps of its own rail. The IR analysis (sign-off's ``ir`` check) assumes these bumps, die origin at the lower left:

============ ========== ========== =========== ===========
Row (y, um)  x = 25 um  x = 75 um  x = 125 um  x = 175 um
============ ========== ========== =========== ===========
117          VDD        VSS        VDD         VSS
67           VSS        VDD        VSS         VDD
17           VDD        VSS        VDD         VSS
============ ========== ========== =========== ===========

- The map is ``flow/bumps.tcl``. The chip must place its bumps there, or the block's IR drop must be judged again with the chip's map, since the drop depends on where the current enters.
- The block's M9 straps are 2 um wide with the rails alternating every 3.125 um, so any 16 um pad covers two or three straps of each rail. The abstract's supply pins are the straps under the pads of the map.
- Each pad is modelled as points 2 um apart along each strap of its rail under the pad, within 8 um of the bump centre.
- At the workload's peak (67.3 mW at TT, runs 13, 15 and 18) each rail carries about 96 mA, about 16 mA a bump on average. The drop was judged at that current against 2.4% of 0.7 V, which is the specification's 3% at 1.25 times the peak. Run 18 read 1.91% on VDD and 1.81% on VSS (sign-off ``ir``), run 15 1.72% and 1.81%. Run 18's worst VDD point is lane 1's upper context macro buffer, which the final stage made SLVT.

Views
-----

``make views`` writes every view from the final database into the ``final`` folder of the flow build. The views are generated and are not kept in the repository.

======================== ======================================================================
File                     Content
======================== ======================================================================
``rhea_ess.gds``         layout, with empty cells for the SRAM and register-file macros
``rhea_ess.lef``         abstract with signal pins, supply pins on M9 and obstructions
``rhea_ess_slow.lib``    timing model of the functional mode at SS (0.63 V, 100 C)
``rhea_ess_typical.lib`` the same at TT (0.70 V, 25 C)
``rhea_ess_fast.lib``    the same at FF (0.77 V, 0 C)
``rhea_ess.v``           netlist without fillers, taps and decaps
``rhea_ess.spef``        parasitics of the final layout
``rhea_ess_slow.spef``   link to ``rhea_ess.spef``, as are the typical and fast ones
``rhea_ess_func.sdc``    constraints of the func mode, and likewise of shift, capture and mbist
======================== ======================================================================

- The macros have no layout in the kit, so their cells in the GDS are empty and must be replaced by the memories' own layout.
- The abstract's signal pins are the database's pin shapes. The supply pins are the parts of the M9 straps that lie under a bump pad of their own rail, taken from the grid's wires and the bump map of these notes. M1 to M8 are obstructed over the whole die, and the rest of the M9 strap metal is an obstruction too. A pad with no strap of its rail under it stops ``make views``.
- Each timing model is written in an OpenROAD session that holds only its own corner's libraries, since with several corners loaded the fast model takes the slow clock-to-output. The SDC's driving cells are left out of that session, because ``write_timing_model`` would add the clock port's driver to every arc. In run 12 that driver, a BUFx2, put 64 to 68 ps into each clock-to-output at SS. The supplies are pg_pins.
- ASAP7 gives one set of extraction rules, so the kit has no RC corners. The SPEF of each corner is a link to the one extraction of the final database, the same parasitics that sign-off reads at every corner.
- Each mode's SDC is written on the final database at SS from the constraints of that mode. Port delays count from the register nearest the mean clock arrival (``-reference_pin``). The macro derates in these files are those of SS (1.665 late, 0.90 early). At FF the constraints use 1.10 late and 0.639 early. These derates replace the 5% on-chip variation on the macros, so each holds the kit flops' widest ratio between corners with 5% on top.

The read-back (``make views_check``) reads each view with the tool that uses it. For flow run 18 it gave:

================== ========================================================================= ==================================================================================
Check              Reads                                                                     Run 18
================== ========================================================================= ==================================================================================
``views_abstract`` the LEF beside the final database                                         386 signal pins equal, 18 supply pin shapes per rail on M9
``views_netlist``  the netlist on the cell and macro LEFs, with each corner's model and SPEF 46,471 cells, 386 ports in all three models, 458 drivers without loads unannotated
``views_sdc``      each mode's SDC on the netlist                                            no warning, one clock per register
``port_budgets``   the SS model against the budgets of the func and shift SDCs               every port within its budget
================== ========================================================================= ==================================================================================

Run 12's abstract could only be written with the bump map moved in x onto that grid's straps (one 1.6 um strap per rail every 50 um). Run 13's grid has 2 um straps of both rails every 3.125 um, and each of its twelve pads covers three straps of its own rail.

Shift and MBIST
~~~~~~~~~~~~~~~

The shift constraints hold ``scan_en`` at 1 at its port, and sign-off reads them so. The shift SDC of the views holds the SE pins of the scan flops at 1 instead. In the kit's ICG model the CLK to GCLK arc that carries the rising edge has no condition, and a falling-only arc has the condition ENA + !ENA * SE. OpenSTA disables the unconditional arc while that condition is held true, so with ``scan_en`` held at the port no register behind a clock gate is clocked. Runs 13, 15 and 18 counted 9,580 unconstrained endpoints in shift for this reason. With the gates left open, the views time shift through each gate's GCLK as sign-off does, and the port delays count from the same register as in func. The gates' ENA and SE checks are timed in shift as well, SE from the ``scan_en`` port with its 4 ns budget. Sign-off makes neither check in shift, where SE is constant.

The mbist SDC is written unchanged and leaves 287 endpoints unconstrained on purpose. ``mbist_active`` blocks the level-3 write (``bw_l3_we``), so case analysis holds the two clock gates of ``u_store.l3_group`` shut, and the scan path through those registers launches nothing while ``scan_en`` is low. Sign-off leaves the same endpoints to the other modes, which time them.

``views_sdc`` fails on an unconstrained endpoint that has no written reason in ``constraints/unconstrained.txt``, and on a reason there that matches no endpoint. Each line gives the mode, ``to`` and a pattern of endpoint names or ``from`` and a pattern of the register that drives the endpoint through buffers and lockup latches, and the reason.

Port budgets
~~~~~~~~~~~~

The budgets in Connection are the time outside the block. Inside, a port has the period less the setup uncertainty (35 ps) and the outside budget. ``port_budgets`` compares that share with the SS model's setup arc at each input and its clock-to-output arc at each output, at the SDC's 10 fF load. Both are moved to the mid-point of the model's shortest and longest clock tree paths, since the budgets count from the mean clock arrival at the registers. ``tdo`` and ``tdo_en`` launch on the falling edge of ``tck``, half a period into the cycle. The worst port of each interface in run 18:

=================================== ============= ======= ========= ===========
Ports                               Clock, period Outside Inside    Used at SS
=================================== ============= ======= ========= ===========
``vox_in_*``                        clk, 1176 ps  590 ps  551 ps    367.5 ps
``ray_in_valid``, ``ray_in_data``   clk, 1176 ps  470 ps  671 ps    432.2 ps
``ray_in_ready``                    clk, 1176 ps  470 ps  671 ps    500.5 ps
``seg_out_valid``, ``seg_out_data`` clk, 1176 ps  470 ps  671 ps    505.6 ps
``seg_out_ready``                   clk, 1176 ps  470 ps  671 ps    448.8 ps
``vox_out_*``                       clk, 1176 ps  530 ps  611 ps    242.5 ps
``scan_in``, ``scan_out``           clk, 10 ns    4 ns    5,965 ps  254.7 ps
``tdi``, ``tms``                    tck, 20 ns    8 ns    11,965 ps 186.2 ps
``tdo``, ``tdo_en``                 tck, 20 ns    8 ns    11,965 ps 10,161.4 ps
=================================== ============= ======= ========= ===========

These shares are within 25 ps of the port slack that sign-off reports, and on the pessimistic side. ``scan_en`` is held by case analysis in both SDCs and so has no arc in the model. ``rst_n`` and ``trst_n`` have no budget, since each is bounded to one ``clk`` period from its pin.

Clock
-----

The insertion delay below is the mean ``clk`` arrival at the registers, from the final database of flow run 18, with
the functional SDC and no driving cell at the pin. The Liberty models carry the shortest and longest clock tree paths
(rising edge, with the SDC's derates, as ``port_budgets`` reads them). The chip's tree should reach the block's ``clk`` pin
earlier than its own registers by the mean insertion, since the port budgets count from there.

====== ============== ======================== ==============================
Corner Mean insertion Model's clock tree paths Macro clock pins from the mean
====== ============== ======================== ==============================
SS     289.0 ps       210.2 to 337.0 ps        -73.3 to -36.0 ps
TT     220.0 ps       163.5 to 258.6 ps        not measured
FF     181.9 ps       136.1 to 224.3 ps        -42.3 to -0.9 ps
====== ============== ======================== ==============================

The macro offsets are read by ``make macro_offsets`` as sign-off reads skew, without derates and against the
registers' mean. The plan clocks every macro 60 +/- 15 ps ahead of that mean at SS. The tree stage meets that on its
estimate, and the final stage swaps the macro buffers' thresholds towards it on the extraction. On run 18's final
extraction nine macros stand 52.8 to 73.3 ps ahead at SS, and lane 1's upper context macro stands 36.0 ps ahead at SS
and 0.9 ps ahead at FF; the record of run 18 gives every macro. The offsets
end at the macros' clock pins, since the typical-only views give no delay inside the macro, so they are estimates.
The mean ``tck`` insertion is 104.9 ps at SS and 65.9 ps at FF.

Resets
------

At power-up, ``rst_n`` must stay asserted for at least three ``clk`` cycles after ``trst_n`` is asserted, since the ``test_mode`` synchronizer has no reset of its own. After that the two resets may be asserted alone or together, in any order and in any cycle. Their minimum lengths, and what each one clears, are given in the Resets section of the Rhea-ESS interface document.

Power
-----

The block's power was measured in three states at TT (0.7 V, 25 C) on the final netlist of flow run 18 with its
extracted parasitics (run 13 gave the same figures to 0.1 mW). Each figure comes from simulated activity on every pin of the netlist.

========================= ========== ========= ================ ==========================================
State                     Total      Macros    Leakage          Source
========================= ========== ========= ================ ==========================================
Workload peak             67.3 mW    45.7 mW   1.4 mW (2.1%)    sign-off ``power``, second workload phase
MBIST march               39.5 mW    33.4 mW   1.4 mW (3.6%)    ``make test_power``, 3,000 clk cycles
Scan shift, 100 MHz       9.9 mW     5.1 mW    1.4 mW (14.0%)   ``make test_power``, second and third loads
========================= ========== ========= ================ ==========================================

- The peak is the workload's second phase, in which both lanes traverse under a full voxel stream.
- The MBIST window runs from 1,000 to 4,000 clk cycles after ``mbist_req`` rises, at 1.176 ns, inside the march.
- The shift window covers the scan protocol's second and third chain loads at 10 ns. Its scan flops toggle 0.50 times
  per shift cycle, as ATPG patterns do on average, so no correction was applied.
- All macro figures come from the macros' typical-only Liberty views and are estimates. They stand well above the
  specification's own estimate of 12 mW for the ten macros (1.5 mW a 256x128 bank and 1.0 mW a smaller macro), so the
  totals and the IR drop that follows from them are on the high side. Without the macros the cells draw 21.6 mW at
  the peak, 6.1 mW in MBIST and 4.9 mW in shift.

Scan test
---------

The scan protocol is the STIL file ``rhea_ess.stil`` (IEEE 1450, STIL 1.0), which ``make views`` writes beside the final netlist from the scan chain report of the same build. It holds the 16 chains with their pins, lengths and inversions and every scan cell in shift order, the test setup, the ``load_unload`` and capture procedures with their timing, and a chain test. Lockup latches are listed as annotations, since they add no shift cycle. The TAP codes that the setup uses are those of the TAP section of the interface document.

====================== ================================ ================= =========== ==================================
Phase                  ``clk``                          ``rst_n``         ``scan_en`` TAP
====================== ================================ ================= =========== ==================================
``test_setup``         one pulse per 20 ns              low, then high    low         ``trst_n`` low, then SCAN_MODE = 1
``load_unload``        one pulse per 10 ns shift cycle  high              high        Run-Test/Idle, ``tck`` stopped
``capture``            one pulse                        high              low         Run-Test/Idle, ``tck`` stopped
``capture_at_speed``   two pulses 1.176 ns apart        high              low         Run-Test/Idle, ``tck`` stopped
====================== ================================ ================= =========== ==================================

- The setup holds both resets for four ``clk`` cycles, loads SCAN_MODE with 1, and gives ``test_mode`` four more ``clk`` cycles to cross before the first shift.
- In ``test_mode`` the ``rst_n`` pin drives the reset of every scanned flop directly, so it stays high in shift and capture unless a pattern tests the reset.
- ``scan_en`` also enables every clock gate. Each procedure changes it in a 10 ns cycle without a clock pulse, so it never has to settle at speed.
- ``capture`` is for stuck-at patterns. ``capture_at_speed`` launches on its first pulse and captures on the second, one functional period later, as the capture mode's constraints time it.
- In a shift cycle the inputs change at 0 ns, ``scan_out`` is strobed at 5 ns and ``clk`` rises at 6 ns, which keeps within the 4 ns port budgets above.
- The chain test flushes ``0011`` through every chain, loads a bit sequence of its own into each chain, and unloads it with a second flush.

To leave ``test_mode``, load SCAN_MODE with 0 or reset the TAP, then reset the block with ``rst_n``. The TAP, the two stages of the reset synchronizer and the ``test_mode`` synchronizer are not on the chains.

Before hand-off the protocol is played on the final netlist (check ``scan_shift``). After each load of the chain test, every listed cell is compared with the value that the protocol puts there.

Memory test
-----------

The MBIST protocol is the SVF file ``rhea_ess_mbist.svf``, which ``make views`` also writes beside the final netlist, with one fail bit for each macro of that netlist. It is written for the block alone (HIR, TIR, HDR and TDR of 0), so at chip level they must be set for the other devices on the TAP chain. It resets the TAP with ``trst_n``, reads IDCODE, writes run = 1 to MBIST_CTRL, waits 2,400 ``tck`` cycles in Run-Test/Idle and reads MBIST_STATUS, expecting done and no fail bit. Codes, lengths and fields are those of the TAP section of the interface document, and its MBIST section gives the macro of each fail bit.

The tester must:

- keep ``clk`` running at 850 MHz from before ``trst_n`` is released until MBIST_STATUS has been read. The specification bounds a run at 40,000 ``clk`` cycles, which is 2,353 ``tck`` cycles at 50 MHz, and seven more carry done into MBIST_STATUS. The 2,400 cycles of RUNTEST cover both only at full clock rate, so a slower ``clk`` needs a longer RUNTEST.
- keep ``rst_n`` asserted at power-up for at least three ``clk`` cycles after ``trst_n`` is asserted, since the ``test_mode`` synchronizer has no reset of its own, and hold it high from before run is written until MBIST_STATUS has been read. A ``rst_n`` during the march restarts it. One during the result transfer reports the run aborted (bit 1), and the run must then be repeated.
- hold ``ray_in_valid`` low, since the run waits for empty lanes and an idle front end. The voxel stream may continue, because the pass-through is not interrupted.

On the final netlists of flow runs 13 and 15, done rises 5,129 ``clk`` cycles after the Update-DR that writes run (check ``mbist_netlist``, which also plants a fault in two macros and expects exactly their two fail bits).

The run clears every volume slot and the rendered volume. Send a new volume and a swap before rays are traced again.

Spare cells
-----------

The layout carries 29 groups of spare cells, so that a later fix can be made in metal alone. ``flow/spares.tcl`` places them after global placement and spreads them evenly over the standard-cell area: the west and east columns beside the macro row and the south band, including the strips between the lane register files and the macro row. No group lies on a macro, in a macro's 2 um halo or in the two 12 um pin channels, which are left to the hold buffers of the macro pins. The stage finds the macros, halos, channels and blockages in the database, gives one group to each hexagon of 24 um pitch on the 14,437 um2 of standard-cell area that remains, and spreads the groups with Lloyd's iterations. Neighbouring groups then stand 18.8 to 24.9 um apart, and no point of the standard-cell area is more than 21.4 um from a group.

Each group holds 13 cells of the primary threshold (LVT):

=========== ===== ============================= ==========
Cell        Count Inputs                        dont_touch
=========== ===== ============================= ==========
``INVx2``   2     low tie                       yes
``NAND2x1`` 2     low tie                       yes
``NOR2x1``  2     high tie                      yes
``AOI22x1`` 1     low tie                       yes
``OAI22x1`` 1     high tie                      yes
``BUFx4``   1     low tie                       yes
``TIELOx1`` 1     drives ``spare_<group>_low``  yes
``TIEHIx1`` 1     drives ``spare_<group>_high`` yes
``SDFHx1``  2     D on the low tie              no
=========== ===== ============================= ==========

- Instances are named ``spare_<group>_<cell>``, where the cell is ``inv_0``, ``inv_1``, ``nand_0``, ``nand_1``, ``nor_0``, ``nor_1``, ``aoi``, ``oai``, ``buf``, ``tielo``, ``tiehi``, ``flop_0`` or ``flop_1``. Groups are numbered from the south-west corner, band by band.
- Gate outputs are left open. Each gate's inputs are tied so that its series transistors are off, which keeps the leakage low.
- The gates, the tie cells and the tie nets are dont_touch, so no repair removes, resizes or buffers them. The flops are not, since the tree builder must connect their clock pins, so repair may size them like any other flop.
- The flop is the scan flop that the registers use (``SDFHx1_ASAP7_75t_L``). It is clocked from ``clk`` ahead of every clock gate and has SE on ``scan_en``. The chain stitch takes it like any other scan cell, in placement order, so in shift it carries chain data and in capture it loads 0.
- The tree stage builds the register tree without the spare flops and then puts each one on the leaf of the nearest flop that no clock gate drives. As sinks of the tree builder, the 58 spare flops gave the register tree a third level, and the tree stage ended at 179.0 ps of skew against 80.9 ps without spares. Built without them, the tree is as deep as before and ends at 84.5 ps, with the spare flops at 354 to 409 ps in a span of 330 to 414 ps (SS, placement parasitics).
- The 377 spare cells are 0.89% of the 42,223 cells of the placed design, and their 48.6 um2 is 0.79% of its 6,120 um2 of cell area. The outline is unchanged (200.0 x 133.9 um, 26,786 um2).

With the spare flops the placed design has 16 chains of 434 or 435 flops, 568 lockup latches (577 without spares) and no link over 38.0 um. These figures come from placement, and the final database's figures come with the next full run.

The final stage writes ``spares.tsv`` beside the final database, with one line a spare cell: its group, the group's place (the mean of its cells' centres), the instance, the cell, the cell's centre in um and whether it is dont_touch. The placement stage writes the same map into its reports folder. The tree, routing and ECO stages move cells by a few sites, so a fix must read the final map.

A metal-only fix uses the spares as follows:

- It takes gates from the groups nearest the logic that it changes. A gate is taken off dont_touch and its inputs are disconnected from the tie net and wired to the fix's nets. Inputs that the fix does not need stay on a tie, so a NAND2 used as an inverter takes its second input from the high tie.
- A changed constant, such as an IDCODE bit, is taken from a group's TIEHI or TIELO.
- A spare flop is used by changing its D alone, from the low tie to the new logic, and the fix reads its QN. Its clock, SE, SI and place in its chain stay, so the chains, their lockup latches and the scan protocol stay as they are. The flop has no reset, so a register that needs one gates its D with the reset.
- Every changed net is routed in M1 to M7. No cell is added, moved or resized, and M8, M9 and the V7 and V8 cuts do not change.

Revision
--------

Release 1.2.1 is release 1.2 with ECO 2, and release 1.3 is release 1.2.1 with ECO 1. Both ECOs are made in metal alone, so the three have the same pins, outline and cell placement. Release 1.2.1 keeps release 1.2's IDCODE. The chip's test program or boot code tells release 1.3 from the others by reading IDCODE over the TAP. After ``trst_n`` or Test-Logic-Reset the instruction register holds IDCODE, so 32 cycles of Shift-DR give the register, least significant bit first. Bits 31:28 are the version, 1 on releases 1.2 and 1.2.1 (``0x1E55_0C3B``) and 2 on release 1.3 (``0x2E55_0C3B``). On a chain of several devices the other devices' registers are shifted past as for any 1149.1 read.

Releases 1.2 and 1.2.1 always leave bit 31 of volume-complete and volume-skipped records at 0, so software that relies on the lost flag should check for version 2 first. The MBIST protocol that ``make views`` writes expects the IDCODE of the RTL that the build was made from.
