# Rhea-ESS

Rhea-ESS is the occupancy-octree builder and empty-space skipper of a 4D ultrasound rendering chip. It sits between the scan converter and the ray caster. The 256-cube, 8-bit volumes stream through it unchanged, with each 16-cube brick's minimum and maximum added on the brick's last beat, while it builds a min-max pyramid of the volume in four SRAM banks, a pair of smaller macros and flops. Ray descriptors are answered with the occupied bricks along each ray, front to back, by two traversal lanes of 24 rays each. A 1149.1 TAP controls full scan and an at-speed March C- MBIST over all ten macros.

The block is one flat ASAP7 level, `rhea_ess`, at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Final layout of flow run 26, release 1.2.1](runs/layout.png)

**Status: release 1.2.1 is signed off.** Release 1.2.1 is release 1.2 with ECO 2 laid in metal on its final database: a swap sees a first beat still in the voxel pipeline, the `clk` domain's reset is asserted at a clock edge, and the macro derates carry on-chip variation. Its release run, flow run 26, gave SIGNOFF PASS with sign-off's release bars, and every own check passed after it: setup +9.5 ps and hold +1.6 ps in every mode with the new derates, clock skew 70.7 ps, IR drop 1.70%, no cell added, moved or resized. The targets table below is run 26's.

## Release 1.2.1

Release 1.2.1 is commit 2e9e987, release 1.2 with ECO 2 (`eco/eco2/`, `eco/eco2.tcl`). The repository's `rtl/`, `tb/`, `model/` and `constraints/` stay as release 1.2 has them, so that make rebuilds its database; `make eco2` applies ECO 2's patches to a copy of them in `build/eco2/` and lays the change on release 1.2's final database with spare cells. Flow run 26 (runs/run26.rst) rebuilt release 1.2's final database from a fresh clone (equal to run 25's stage by stage), laid ECO 2 on it from a fresh clone of 74e3f03, and ran `make eco2_signoff` in that clone checked out at 2e9e987, on 2026-12-29 from 09:33 to 11:22: `signoff run signoff/rhea_ess_eco2.toml --release -j 14` and the project's checks on the ECO's build. Its verdict:

    SIGNOFF PASS rhea_ess: 30 passed; not applicable: antenna, rebuilt, levels, faults

The commits after 2e9e987 change no input of any stage or check: they hold documents and run records, make `make signoff` run release 1.2.1's sign-off alone, and add `make eco2_bench_cases` to `make ci`. Flow run 27 (runs/run27.rst) was one `make signoff NUM_CORES=12` from a fresh clone of ac92f17 into an empty build folder, on 2026-12-29 from 15:22 to 20:45 (sign-off 18:37 to 20:20), status 0: release 1.2's final database and ECO 2's came out equal byte for byte to run 26's, sign-off gave the same verdict with the same figures, and ECO 2's own checks passed.

What it mends (doc/design_review.rst, rows R28 to R30):

- Swap and pending volume (R28, case S4): a swap's wait also counts a first beat in the ingress register and the reducer's second and third stages, after its acceptance, after the wait for earlier rays and after an idle abandonment. ECO 2's bench `swap_pending` plays the two failing cases to the idle limit and sweeps the swap's release from two edges before the first beat to three after; `make eco2_bench_cases` shows it failing on release 1.2's RTL and passing on release 1.2.1's, and sign-off's `bench` and `gatesim` pass it on release 1.2.1's RTL and netlist.
- Reset between clock edges (R29): `reset_sync` samples `rst_n` on assertion as on release, so `ray_in_ready` and `seg_out_valid` change only at clock edges. The reset check (`x_after_reset`) asserts `rst_n` 1 ns after an edge under traffic; `make eco2_checks_cases` shows it failing on release 1.2's netlist.
- Macro derates (R30): 1.665 late at SS and 0.639 early at FF, the widest ratios of the kit flops' clock-to-QN tables to TT with 5% on top. They cost no margin: the worst macro path, bank 3's read to lane 0's `s5_occupied[7]`, stands at +28.2 ps on release 1.2's layout.
- The layout: four spare gates (NOR2, NAND2 and INV of their groups and an OAI22 40 um from its target) and their groups' ties, 17 nets rerouted (15 by the ECO, 2 by its marker repair) under a rule of three spacings on M4 to M7, no cell added, moved or resized, no router marker between nets. A trial at the default spacing laid the new `first_ahead` net on the M6 track beside bank 3's read net and took setup to +1.3 ps (runs/run26.rst). The ECO stage took 31 minutes at 12 threads.

Open in release 1.2.1:

- runs/signoff.csv holds release 1.1's figures except those of the checks that `make eco2_signoff_record RECORD_ONLY=lock,size,structure,bench,placement,slack,corners,exceptions,clocks,constrained,sdc,goals` renewed from the ECO's build (commit 2e9e987; among them setup, hold, exceptions and excepted endpoints), since ECO 2 changed the endpoints under exceptions (9,420 against 9,428) and the record check asks for the same count. Release 1.2's own sign-off run (`make release_signoff`, no longer a part of `make signoff`) would find 9,420 in this record against its 9,428 and fail `record`; it has not run on this record.
- Hold +1.6 ps is release 1.2's margin, and setup +9.5 ps is 0.5 ps under release 1.2's, on another path (traced under Release 1.2 and in runs/run26.rst).
- ECO 1 (release 1.3) is prepared in `eco/` and follows ECO 2: its patches apply after ECO 2's, and `make eco1` lays it on the database that ECO 2 writes. It has not run at any commit.

## Release 1.2

Release 1.2 is commit 0bd204f, signed off before ECO 2. Its release run, flow run 25, was one `make signoff NUM_CORES=12` from a fresh clone of that commit into an empty build folder, on 2026-12-28 from 04:34 to 08:12: every stage to GDS, the hand-off views, `signoff run signoff/rhea_ess.toml --release -j 14` (06:29 to 07:56) and `make checks`, which passed. Its verdict:

    SIGNOFF PASS rhea_ess: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

runs/run25.rst is its record, with the trials on run 24's databases that found the changes. Release 1.2 keeps the frozen RTL and closes, on that run:

- Spare cells: 29 groups of 13 cells (0.91% of cells, 0.81% of cell area) placed after global placement, their flops stitched into the chains (16 chains of 434 to 435 flops, longest link 38.0 um, 581 lockup latches) and a spare map at the final stage (doc/integration.rst, Spare cells).
- Macro clock pins: all 14 stand 52.2 to 69.8 ps ahead of the registers' mean at SS (27.3 to 44.2 ps at FF), by `make macro_offsets` as sign-off reads skew, and `make checks` fails on a pin outside 60 +/- 15 ps (`macro_clock`). The tree stage takes no macro tap whose wire would cross a macro both ways round: in run 24 `u_pair_lo`'s tap crossed banks 0 and 1 and the pin stood 33.7 ps ahead.
- Clock skew (R26): 68.3, 69.1 and 70.7 ps at SS, TT and FF against the 80 ps goal. Run 24's 88.2 ps was FF's, set by lockup latches' falling edges on a wire-heavy branch. The tree stage puts each leaf parent at its loads, the ECO trims thresholds and macro buffers ahead of its repairs and moves late lockup latches to earlier leaves of their group, and the final stage trims at all three corners above the ECO's hold and setup.
- Router markers (R21): the route's marker stage took 86 markers between nets to 4 and 0 in two rounds (26 minutes). The ECO's route ended at no marker by the router's count, and its check and one repair round took 3 markers between nets to 0; the ECO stage took 25 minutes at 12 threads, within its 30-minute bound. A marker left after three rounds stops the flow.
- Hand-off SDCs: `views_sdc` found no unconstrained endpoint in func, shift and capture, and 281 in MBIST, each with its written reason.

Open in release 1.2:

- Setup +10.0 ps (release 1.1: +26.9 ps). The worst path, `u_store.source_s4[3]` to lane 1's `s5_occupied[7]`, stood at -36.5 ps on the clean route's extraction: its nets cross the banks' block twice, and the route laid them longer than run 24's (99.0 ps of wire and 309 ps of slew at one pin), which the global route's estimate (+17.2 ps) did not show. The ECO's sizing repair brought it to +10.0 ps.
- Hold +1.6 ps (release 1.1: +6.2 ps), from `scan_in[6]` to lane 1's `ready_queue[31]/SI`, whose input delay counts from the register nearest the mean arrival. The ECO read the SDC before its trim moved that register and the capture flop's leaf, so its repair ended at +4.9 ps on a reading that a fresh session puts at -4.7 ps. A trial on run 25's clean route with the SDC read again after the trim (not committed, since make must rebuild release 1.2) ended the final stage at +3.8 ps on the flow's own reading (runs/run25.rst).
- Run 25's `--release` run compared its figures with release 1.1's record (runs/signoff.csv) and passed within the record's tolerance.

## Release 1.1

Release 1.1 is commit a80a365. Its release run, flow run 19, was one `make signoff NUM_CORES=12` from a fresh clone of that commit into an empty folder beside the locked limits, with nothing taken from an earlier build: synthesis, every stage to GDS, the ECO, the hand-off views, the complete sign-off run (`signoff run signoff/rhea_ess.toml --record -j 14`) and `make checks`, on 2026-12-26 and 27 from 20:11 to 01:35 (5 h 24 min; sign-off 1 h 43 min at `-j 14`). Its verdict:

    SIGNOFF PASS rhea_ess: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- The layout repeats flow run 18's: the tree stage's and the final databases are equal to run 18's byte for byte, and so are the netlists, the LEF, the STIL and SVF protocols and the scan chain report. Run 18 had the same stages from a856cd3 and its sign-off run from b0edb5a, started by hand; run 19 is the first release whose one `make signoff` passed. runs/run19.rst is its record.
- Closed by release 1.1: slew, hold at +6.2 ps (release 1.0: +4.8 ps), and a `make signoff` from a clean checkout with SIGNOFF PASS.
- Open: lane 1's upper context macro clock pin at 36.0 ps ahead of the registers' mean at SS against the plan's 60 +/- 15 ps, the ECO's 482 router markers and its 108 minutes, and the items under Open items.
- Commits after the release change no input of any stage: 24272d1 (power in MBIST and shift measured on run 18's netlist, two more DRC draws) and the records of this run.

Release 1.0 (commit e3a47ac, flow run 15, runs/run15.rst) failed `electrical` alone, on slew at six pins. The commits between the releases added `make macro_offsets` and `make test_power`, the macro clock trim in the final stage, a 7% faster bench, the proofs of mutants 17 and 18, the ECO's slew buffers on its extraction and its 6 ps hold margin; flow run 18 (runs/run18.rst) built them first.

## Targets and results

Figures are from flow run 26, release 1.2.1 (ECO 2 on release 1.2's database), unless the row says otherwise; run 27 repeated its sign-off figures and own checks. The own checks' figures are from `make eco2_checks` on the ECO's build.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cells | about 48,000 (ceiling 96,000) | 42,773 after synthesis of release 1.2.1's RTL, the reference for equivalence; the layout keeps release 1.2's 42,531 and its spare cells | sign-off figure `synth_cells` |
| Outline | die area at most 26,787 um2 | 26,786.1 um2 (200.016 x 133.920 um) | sign-off `goals` |
| Volume build | at most 2,100,000 cycles | 2,097,161 | sign-off `bench` |
| Voxel pass-through | fixed, at most 4 cycles | 4 | sign-off `bench` |
| Step loop, lone ray | fixed, at most 6 cycles | 6 | sign-off `bench` |
| Lane visits, one lane | at least 950 per 1,000 cycles | 998 | sign-off `bench` |
| Line and branch coverage | at least 90% | 99.78% of lines and 99.78% of branches; the MBIST state decoder's default arm is not reached | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 90.0% (27 of 30) and 100% (20 of 20) on release 1.2.1's RTL; its three survivors (18, 19 and 27: the clock gate's test pin, the queue tail and `newest`) are proved equivalent by `make eco2_mutant_proofs`, which sign-off does not count. Release 1.2's draw: 86.7%, with 17, 18, 26 and 32 proved by `make mutant_proofs` | sign-off `mutants` |
| Gate-level bench on the final netlist | passes | 16 of 16 items, `swap_pending` among them | sign-off `gatesim` |
| MBIST on the netlist, played from the SVF protocol | under 40,000 cycles | 5,129 clk cycles from the run bit's Update-DR to done; every macro passes, and faults planted in lane 0 and lane 1's upper context macros fail those two alone | own check `mbist_netlist` |
| Scan shift, played from the STIL protocol | passes | 13,938 output compares and 20,841 scan cell states in 3 loads as the protocol gives | own check `scan_shift` |
| Scan chains | 16 within one flop, links at most 40 um | 434 to 435 flops with the spare flops, longest link 38.0 um, 581 lockup latches (12 between cells of one clock group; 578 in release 1.1, 1,426 in run 12) | own checks `scan_chains`, `lockup_causes` |
| Control outputs after reset, four-state | none unknown, and none changing between clock edges | none unknown in 1,664 clk samples after both resets; `ray_in_ready` and `seg_out_valid` change only at clock edges with `rst_n` asserted 1 ns after an edge under traffic (release 1.2's netlist fails it) | own check `x_after_reset`, `make eco2_checks_cases` |
| Hand-off views read back, port budgets | every view read, every port within its budget | every view read back; the tightest port, `seg_out_valid`, uses 490.4 of its 671 ps; no endpoint unconstrained without a written reason (one in func, shift and capture, the reset synchronizer's first flop, and 282 in MBIST, with theirs) | own checks `views_check`, `views_sdc` |
| Hold buffers | under 8% of cell area | 3.38% of the cell area | own check `hold_buffers` |
| SLVT share | at most 25% of cells | 17.42% | own check `slvt_share` |
| Clock skew over registers | 80 ps (sign-off reads the worst corner) | 70.7 ps, the clock tree of release 1.2 unchanged (run 25: 70.7 ps at FF, 69.1 ps at TT, 68.3 ps at SS) | sign-off `goals`, `frozen` |
| Macro clock pins, SS | 60 +/- 15 ps ahead of the registers' mean | -69.8 to -52.2 ps on the final extraction, all 14 pins inside; -44.2 to -27.3 ps at FF | own check `macro_clock`, `make macro_offsets` |
| Clock-pin slew at TT | 60 ps | 39.8 ps at worst | sign-off `clocks` |
| Routing | no marker, M1 to M7 | clean, 428,658 um of wire and 584,760 vias; 17 nets rerouted by ECO 2 | sign-off `routing`, `frozen` |
| DRC | no class beyond a stock block's | none in the windows that the deck drew; 25,919 markers in rules that stock blocks break too | sign-off `drc` |
| Setup in every mode at SS | no negative slack | +9.5 ps in func, capture and mbist with the macro derates of R30 (release 1.2: +10.0 ps; release 1.1: +26.9 ps, loss traced under Release 1.2); shift +256.6 ps | sign-off `slack` |
| Hold in every mode at FF | no negative slack | +1.6 ps in mbist, +2.1 ps in func and capture, +2.3 ps in shift (release 1.1: +6.2 ps, loss traced under Release 1.2) | sign-off `slack` |
| Slew | 0.32 ns | none over in any mode or corner, worst 0.290 ns at SS | sign-off `electrical` |
| LVS, equivalence, crossings | pass | pass | sign-off `lvs`, `equiv`, `rtl`, `crossings` |
| Power, workload's second phase, TT | recorded | 66.8 mW, 45.7 mW of it in the macros' Liberty views (release 1.1: 67.3 mW) | sign-off `power` |
| Power in MBIST and in shift, TT | recorded | 39.5 mW and 9.9 mW on release 1.1's netlist (run 18, e61b783); not measured on runs 25 and 26 | `make test_power` |
| Static IR drop | 2.4% at the workload's peak | VDD 1.70% (11.9 mV), VSS 1.44% (10.1 mV) (release 1.1: 1.91% and 1.81%) | sign-off `ir` |

Figures from the flow rest on the macros' typical-only timing views, derated as the plan describes, and are estimates. Run 26's sign-off read signoff/pending with no row.

## RTL freeze and outline

The RTL is frozen at b7b4c82, the last commit that changed rtl/; release 1.2.1 changes it only by ECO 2's patches, which make applies to a copy. The full passes of flow runs 11 to 25 called for no RTL change. The worst setup path of run 19, the return select of the plan's budget section (`u_store.source_s4[2]` to lane 0's `s5_occupied[7]`), met setup by 26.9 ps, so the select register was not duplicated; in run 25 the same select, to lane 1's `s5_occupied[7]`, meets it by 10.0 ps.

The frozen netlist measures 5,548.9 um2 of standard cells and 8,146.0 um2 of macros (floorplan of flow runs 10 and 11). At 54% starting utilization and an aspect of 3:2 that gives this outline:

| | Width | Height | Area |
|---|---|---|---|
| Core | 195.696 um | 129.600 um | 25,362.2 um2 |
| Die (2.16 um margins) | 200.016 um | 133.920 um | 26,786.1 um2 |

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow.

- `make ci` is the test command, and `.ci/run` calls it. It runs `signoff run signoff/rhea_ess.toml --only lock,design,bench,mutants,coverage` and the same checks of `signoff/rhea_ess_eco2.toml` on ECO 2's patched copy, ECO 2's bench `swap_pending` on release 1.2's RTL, where it must fail, and on the patched RTL (`make eco2_bench_cases`), the mutant proofs of both, the flow through placement, `signoff run --early` on the placed database, the floorplan check with its bad cases, the scan chain check on the placed database, and the route check's reading of marker reports with its bad cases (`make route_check_cases`). `.ci/run` passed on a clean checkout of 2e9e987 in 32 minutes (1,908 s); with `make eco2_bench_cases` added, `.ci/run` with an empty HOME and `NUM_CORES=3` (through MAKEFLAGS) passed on a clean clone of b7fe867 in 48 minutes (2,850 s) beside run 27's 12-thread flow.
- `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`, `make clean_route`, `make eco` and `make final` build each stage under `build/flow/` (or `FLOW_BUILD=`). A stage is rebuilt when the content of its inputs changes, and each stage saves its database. `make clean_route` runs the router's own check of the whole block (flow/route_check.tcl) on a copy of the routed database, routes again the nets that its markers between nets name, and stops on such a marker left after three rounds; the ECO stage ends with the same check and repair.
- `make views` writes the hand-off views beside the final database: GDS, LEF (supply pins on M9 under the bump pads), Liberty at each corner (one session a corner), the netlist, the SPEF of each corner, an SDC for each mode, the STIL scan protocol and the SVF MBIST protocol.
- `make checks` runs the project's own checks on the final build: the scan shift played from the STIL file, the MBIST played from the SVF file, unknown outputs after reset, SLVT share, hold buffers, scan chains, lockup latches by cause, clock slew, each macro clock pin's offset at SS, and the read-back of every view with the port budgets and a written reason for every unconstrained endpoint. `make checks_cases` shows each of them failing on a bad input.
- `make mutant_proofs` proves the four mutant survivors of the general draw equivalent (17, 18, 26 and 32, see Open items) and fails on six bad inputs: three mutants that the bench catches and three broken copies of the lane, the S4 and S5 logic and the MBIST march.
- `make test_power` measures power at TT in MBIST and in scan shift from the netlist benches' activity, and `make test_power_cases` shows it failing on a dump of the wrong scope and on a window past the march.
- `make macro_offsets` gives each macro clock pin's offset from the registers' mean at SS and FF on the final extraction, read as sign-off reads skew.
- `IR_DB=... IR_POWER=... IR_OUT=... openroad -exit scripts/ir_grid.tcl` is the flow's own static IR analysis, fed from the bump map (`IR_REGRID=1` rebuilds this flow's grid on a finished layout first, `IR_SHORTED` takes layers out of the resistance). `scripts/grid_tracks.tcl` gives the grid's share of the M5 to M7 tracks.
- `make signoff` signs off release 1.2.1 from a clean checkout: it rebuilds every stage of release 1.2 to its final database, lays ECO 2 on it and runs `make eco2_signoff` (below), and fails if sign-off or any own check fails. The release bars include sign-off's `record` check, so runs/signoff.csv must hold the figures of a build of the same sources: `make signoff_record` and `make eco2_signoff_record` run `signoff run --record` on the build as it stands (`RECORD_ONLY=CHECKS` for some checks' figures). `make release_signoff` runs `signoff run signoff/rhea_ess.toml --release -j 14` and `make checks` on release 1.2's build; since release 1.2 and ECO 2 share the design's name and so the record, it passes `record` only with release 1.2's record, runs/signoff.csv at 0bd204f. Run 26 ran the parts of `make signoff` from separate clones (runs/run26.rst), and run 27 ran it as one command.
- `make picture` draws runs/layout.png from the final database (`FLOW_BUILD=build/eco2` for ECO 2's).
- `make eco2_sources` and `make eco2_synth` apply ECO 2's patches of `eco/eco2/` to a copy of the sources in `build/eco2/` and synthesise the reference netlist. `make eco2` lays ECO 2 on release 1.2's final database (`ECO2_BASE=`, by default `build/flow`): `eco/eco2.tcl` rewires spare cells and routes the changed nets, the router's checker reads the whole block and `eco/eco_repair.tcl` routes the nets of markers between nets again with every cell kept, and `eco/eco_final.tcl` writes the netlist, DEF, SPEF and GDS. `make eco2_views` and `make eco2_checks` write the ECO's hand-off views and play the project's checks on them, `make eco2_signoff` runs `signoff run signoff/rhea_ess_eco2.toml --release -j 14` and those checks, `make eco2_checks_cases` shows the reset check failing on release 1.2's netlist, `make eco2_bench_cases` shows the bench's run `swap_pending` failing on release 1.2's RTL and passing on the patched RTL, and `make eco_repair_cases` shows the ECO's marker repair stopping on a cell that it would move. `make eco2_mutant_proofs` proves the three survivors of ECO 2's mutant draw on the patched copy. The plan's section "ECO 2 in metal" gives the change.
- `make eco1_sources` and `make eco1_synth` apply ECO 2's and then ECO 1's patches to a copy of the sources in `build/eco1/` and synthesise the reference netlist. `make eco1` runs ECO 1 on the final database that ECO 2 writes and streams its GDS, and `make eco1_views` and `make eco1_checks` write the ECO's hand-off views and play the project's checks on them. Its sign-off configuration is `signoff/rhea_ess_eco1.toml` (plan, "ECO 1 in metal"). ECO 1 has not run at any commit.

## Documents

- doc/plan.rst: the specification, with units, memories, pipeline, clocks, floorplan and budgets.
- doc/interface.rst: what is seen at the ports and in the TAP registers.
- doc/unit_interfaces.rst: the signals between units.
- doc/integration.rst: connection, supplies and bump map, views and their read-back, port budgets, clock, resets, power, and the scan and MBIST protocols.
- doc/design_review.rst: the review findings and what covers each.
- runs/runs.rst: every run of the flow and a record of each that decided something.
- runs/signoff.csv: the figures that sign-off's `record` check compares with, written by `signoff run --record`: flow run 19's (release 1.1), and flow run 26's (release 1.2.1) for the checks that its partial record run renewed (2e9e987).
- runs/worst_paths.txt: the worst setup and hold path of each mode in flow run 26, cut from its sign-off reports by scripts/worst_paths.py (`make worst_paths RUN=26 FLOW_BUILD=build/eco2`).

## Open items

signoff/pending holds no row, and release 1.2.1 is signed off. These items are the plan's own targets or weaknesses that sign-off does not judge, and what was not run.

- Margins of release 1.2: setup +10.0 ps and hold +1.6 ps, under release 1.1's +26.9 and +6.2 ps, traced under Release 1.2 and in runs/run25.rst. The SDC read again after the ECO's trim is tried on run 25's clean route and not in the flow.
- The ECO's route: in run 25 its route ended at no marker by the router's count and the full check's 3 markers between nets went in one repair round; the stage took 25 minutes at 12 threads. Markers within one net (702 in run 25), between two vias that the net's own wire joins, are counted and not repaired; sign-off's routing check and DRC deck pass them.
- Mutants: sign-off still counts four survivors of the general draw, since it does not read the project's proofs. `make mutant_proofs` proves 18, 26 and 32 equivalent, and 17 (lane 1's clock gate held open by an inverted test enable) in three parts: the lane against its copy up to a swap of slots 0 and 1 (k-induction, depth 3), the S4 and S5 logic alike from any state, and the MBIST engine's protocol at lane 1 (PDR). The proof of 17 assumes a reset before use (without one, lane 1's `disp_ready` can differ from power-up), models the clock gate as an enable, and rests on two facts read from the RTL but not proved: the node store answers lane 1 the same for the same valid requests, and the block reads the lane's request fields only with `nreq_valid` and its segment data only with `seg_push`.
- Bench time: sign-off notes that the bench's runs took 48 s together in run 19 (55 s in run 18), over the 40 s above which it calls gatesim and mutants slow, on a machine that ran other checks beside them.
- The DRC deck draws 59 of the die's 294 windows a run. On run 18's GDS the sign-off draw and two more (`signoff run --only drc --seed 2` and `--seed 3`, 26,216 and 28,111 markers in stock rules) passed, as `--seed 2` and `--seed 3` did on run 13's GDS. The draws may overlap, and no run has covered every window.
- The STIL file has not been read by an ATPG tool, since none is installed, and its capture procedures are parsed but not simulated.
