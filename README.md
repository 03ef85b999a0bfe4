# Rhea-ESS

Rhea-ESS is the occupancy-octree builder and empty-space skipper of a 4D ultrasound rendering chip. It sits between the scan converter and the ray caster. The 256-cube, 8-bit volumes stream through it unchanged, with each 16-cube brick's minimum and maximum added on the brick's last beat, while it builds a min-max pyramid of the volume in four SRAM banks, a pair of smaller macros and flops. Ray descriptors are answered with the occupied bricks along each ray, front to back, by two traversal lanes of 24 rays each. A 1149.1 TAP controls full scan and an at-speed March C- MBIST over all ten macros.

The block is one flat ASAP7 level, `rhea_ess`, at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Final layout of flow run 13](runs/layout.png)

**Status: not signed off.** Flow run 13 rebuilt the power grid for the chip's 50 um bump array, the clock tree and the scan stitch, and reached GDS and the hand-off views. Its complete `signoff run` passed 27 checks and failed one: `SIGNOFF FAIL rhea_ess (not signed off): 27 passed; failed: electrical`. Static IR drop (1.72% and 1.82% against 2.4%) and clock skew (68.3 ps against 80 ps) now pass, with setup (+14.1 ps) and hold (+5.3 ps) in every mode at SS and FF, routing and the DRC deck. The miss is slew: 9 pins up to 22 ps over the 0.32 ns limit at SS. Its row was added to signoff/pending while the run was going, after the run had read the file, so the verdict counts it as a failure and not as open.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 48,000 (ceiling 96,000) | 42,541 after synthesis, two lanes | flow run 10, b7b4c82 |
| Outline | die area at most 26,787 um2 | 26,786.1 um2 (200.016 x 133.920 um) | floorplan of flow runs 10 to 13 |
| Volume build | at most 2,100,000 cycles | 2,097,161 | sign-off `bench`, flow run 13 |
| Voxel pass-through | fixed, at most 4 cycles | 4 | sign-off `bench`, flow run 13 |
| Step loop, lone ray | fixed, at most 6 cycles | 6 | sign-off `bench`, flow run 13 |
| Lane visits, one lane | at least 950 per 1,000 cycles | 998 | sign-off `bench`, flow run 13 |
| Line and branch coverage | at least 90% | 99.78% of lines and 99.78% of branches; the MBIST state decoder's default arm is not reached | sign-off `coverage`, flow run 13 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 100% (20 of 20); survivor 94 is killed by `mbist_close`, and of the four general survivors 26 and 32 are proved equivalent by `make mutant_proofs` | sign-off `mutants`, flow run 13 |
| Gate-level bench on the final netlist | passes | 14 of 14 items | sign-off `gatesim`, flow run 13 |
| MBIST on the netlist, played from the SVF protocol | under 40,000 cycles | 5,129 clk cycles from the run bit's Update-DR to done; every macro passes, and faults planted in lane 0 and lane 1's upper context macros fail those two alone | own check `mbist_netlist`, flow run 13 |
| Scan shift, played from the STIL protocol | passes | 13,804 output compares and 20,667 scan cell states in 3 loads as the protocol gives | own check `scan_shift`, flow run 13 |
| Scan chains | 16 within one flop, links at most 40 um | 430 to 431 flops, longest link 38.0 um, 578 lockup latches (131 at a tree branch, 434 at a clock gate, 13 between cells of one group; 1,426 in run 12) | own checks `scan_chains`, `lockup_causes`, flow run 13 |
| Control outputs after reset, four-state | none unknown | none in 1,630 clk samples | own check `x_after_reset`, flow run 13 |
| Hand-off views read back, port budgets | every view read, every port within its budget | every view read back; the tightest port, `seg_out_valid`, uses 509.5 of its 671 ps | own check `views_check`, flow run 13 |
| Clock skew over flops, SS | 80 ps | 68.3 ps (run 12: 106.2 ps); 67.5 ps at FF on the routed extraction before the final trim | sign-off `goals`, flow run 13 |
| Macro clock pins, SS | 60 +/- 15 ps ahead of the registers' mean | -45.5 to -70.4 ps after the tree on its estimate; -3.8 to -67.7 ps on the final extraction, six of ten outside the window (open) | tree stage and sign-off timing, flow run 13 |
| Clock-pin slew at TT | 60 ps | 50.5 ps at worst | sign-off `clocks`, flow run 13 |
| Hold buffers | under 8% of cell area | 3.30%, 3,005 buffers | own check `hold_buffers`, flow run 13 |
| SLVT share | at most 25% of cells | 17.55% | own check `slvt_share`, flow run 13 |
| Routing | no marker, M1 to M7 | clean, 428,791 um of wire | sign-off `routing`, flow run 13 |
| DRC | no class beyond a stock block's | none in the 59 of 294 windows that the deck drew; 25,665 markers in 17 rules that stock blocks break too | sign-off `drc`, flow run 13 |
| Setup in every mode at SS | no negative slack | +14.1 ps in func, capture and mbist (run 12: +3.0); shift +266.5 ps | sign-off `slack`, flow run 13 |
| Hold in every mode at FF | no negative slack | +5.3 ps (run 12: +5.0) | sign-off `slack`, flow run 13 |
| Slew at SS | 0.32 ns | 9 pins over at SS, worst 0.3415 ns, 6 at TT (pending) | sign-off `electrical`, flow run 13 |
| LVS, equivalence, crossings | pass | pass | sign-off `lvs`, `equiv`, `rtl`, `crossings`, flow run 13 |
| Power, workload's second phase, TT | recorded | 67.3 mW (run 12: 66.4 mW) | sign-off `power`, flow run 13 |
| Static IR drop | 2.4% at the workload's peak | VDD 1.72% (12.0 mV), VSS 1.82% (12.7 mV) (run 12: 3.05% and 7.27%) | sign-off `ir`, flow run 13 |

Figures from the flow rest on the macros' typical-only timing views, derated as the plan describes, and are estimates. Flow run 13 was built from the commits that its record names (runs/run13.rst); its sign-off run read signoff/pending as it stands at its start, which held no row.

## RTL freeze and outline

The RTL is frozen at b7b4c82, the last commit that changed rtl/. The full passes of flow runs 11 to 13 called for no RTL change; run 13's worst setup path, the return select of the plan's budget section, met setup by 14.1 ps, so the select register was not duplicated.

The frozen netlist measures 5,548.9 um2 of standard cells and 8,146.0 um2 of macros (floorplan of flow runs 10 and 11). At 54% starting utilization and an aspect of 3:2 that gives this outline:

| | Width | Height | Area |
|---|---|---|---|
| Core | 195.696 um | 129.600 um | 25,362.2 um2 |
| Die (2.16 um margins) | 200.016 um | 133.920 um | 26,786.1 um2 |

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow.

- `make ci` is the test command, and `.ci/run` calls it. It runs `signoff run signoff/rhea_ess.toml --only lock,design,bench,mutants,coverage`, the mutant proofs, the flow through placement, `signoff run --early` on the placed database, the floorplan check with its bad cases, and the scan chain check on the placed database. On a clean checkout of 13005f3, with an empty HOME, `.ci/run` passed in 24 minutes (1,416 s) while a sign-off run shared the machine.
- `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`, `make eco` and `make final` build each stage under `build/flow/` (or `FLOW_BUILD=`). A stage is rebuilt when the content of its inputs changes, and each stage saves its database.
- `make views` writes the hand-off views beside the final database: GDS, LEF (supply pins on M9 under the bump pads), Liberty at each corner (one session a corner), the netlist, the SPEF of each corner, an SDC for each mode, the STIL scan protocol and the SVF MBIST protocol.
- `make checks` runs the project's own checks on the final build: the scan shift played from the STIL file, the MBIST played from the SVF file, unknown outputs after reset, SLVT share, hold buffers, scan chains, lockup latches by cause, clock slew, and the read-back of every view with the port budgets. `make checks_cases` shows each of them failing on a bad input.
- `make mutant_proofs` proves two mutant survivors equivalent (see Open items) and fails on two mutants that the bench catches.
- `IR_DB=... IR_POWER=... IR_OUT=... openroad -exit scripts/ir_grid.tcl` is the flow's own static IR analysis, fed from the bump map (`IR_REGRID=1` rebuilds this flow's grid on a finished layout first, `IR_SHORTED` takes layers out of the resistance). `scripts/grid_tracks.tcl` gives the grid's share of the M5 to M7 tracks.
- `make signoff` rebuilds every stage from a clean checkout to GDS, writes the views and runs `signoff run signoff/rhea_ess.toml` and `make checks`.
- `make picture` draws runs/layout.png from the final database.

## Documents

- doc/plan.rst: the specification, with units, memories, pipeline, clocks, floorplan and budgets.
- doc/interface.rst: what is seen at the ports and in the TAP registers.
- doc/unit_interfaces.rst: the signals between units.
- doc/integration.rst: connection, supplies and bump map, views and their read-back, port budgets, clock, resets, power, and the scan and MBIST protocols.
- doc/design_review.rst: the review findings and what covers each.
- runs/runs.rst: every run of the flow and a record of each that decided something.
- runs/signoff.csv: the figures of flow run 13's sign-off run, written by `signoff run --record`.
- runs/worst_paths.txt: the worst setup and hold path of each mode in flow run 13, cut from its sign-off reports by `make worst_paths RUN=13`.

## Open items

signoff/pending holds the slew miss of flow run 13.

- Slew: 9 pins end up to 22 ps over the 0.32 ns limit at SS (6 at TT), on two nets behind a BUFx5 and an INVx3. The ECO's slew repair had no margin against the extraction that follows its own route; it now keeps 10%, which no flow run has used yet.
- Macro clock offsets: the tree stage met 60 +/- 15 ps ahead of the registers' mean at every macro clock pin on its estimate, as the stage now requires, but on the final extraction the pins stand -4.8 to -67.7 ps at SS and six of the ten miss the window (run 13's record gives each macro at SS and FF). The steering is judged on the tree's estimate, not on routed parasitics. Setup and hold are met in every mode at SS and FF all the same.
- The ECO's detailed route stalled at 463 router markers in run 13, all against the clock tree's non-default rule or on nets that it had just added; sign-off's routing check and the DRC deck found nothing on the final database. The ECO now reroutes the nets that markers name without that rule and stops on any marker left, which a copy of run 13's database took to zero; no flow run has used it yet.
- Mutants: survivor 94 of the control draw is killed by the bench run `mbist_close`, and survivors 26 and 32 of the general draw are proved equivalent by `make mutant_proofs`. Survivor 18 stays unproved: its induction needs an invariant on queue occupancy, whose own proof did not finish within 30 minutes. Survivor 17 stays unproved: it changes which slot a ray takes while the lane is idle, and no proof that tracks that permutation was written.
- The bench's runs take 39 to 47 s together, over the 40 s that sign-off asks for, since `mbist_close` builds a full volume.
- The DRC deck draws 59 of the die's 294 windows; the rest are not judged by any run so far.
- The STIL file has not been read by an ATPG tool, since none is installed, and its capture procedures are parsed but not simulated.
- Power in MBIST and in shift was not measured.
- Release 1.0 (one `make signoff` from a clean checkout of a release commit) has not been run.
