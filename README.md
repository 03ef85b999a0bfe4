# Rhea-ESS

Rhea-ESS is the occupancy-octree builder and empty-space skipper of a 4D ultrasound rendering chip. It sits between the scan converter and the ray caster. The 256-cube, 8-bit volumes stream through it unchanged, with each 16-cube brick's minimum and maximum added on the brick's last beat, while it builds a min-max pyramid of the volume in four SRAM banks, a pair of smaller macros and flops. Ray descriptors are answered with the occupied bricks along each ray, front to back, by two traversal lanes of 24 rays each. A 1149.1 TAP controls full scan and an at-speed March C- MBIST over all ten macros.

The block is one flat ASAP7 level, `rhea_ess`, at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Final layout of flow run 15, release 1.0](runs/layout.png)

**Status: not signed off.** Release 1.0, commit e3a47ac, was built and judged from a clean checkout by one `make signoff` (flow run 15). Its complete `signoff run` passed 26 checks and failed one, slew, on the six far loads of one net, by up to 20.6 ps at SS. IR drop, clock skew, setup and hold in every mode at SS and FF, routing, the DRC deck, LVS, equivalence, the gate-level bench, coverage and mutants pass, and so do all of the project's own checks.

## Release 1.0

Release 1.0 is commit e3a47ac. Its release run, flow run 15, was one `make signoff NUM_CORES=12` from a fresh clone of that commit into an empty folder, from synthesis to the views, the complete sign-off run and the project's own checks, on 2026-12-26 from 08:05 to 12:55, 4 h 50 min in all (sign-off 1 h 38 min at `-j 14`). Its verdict:

    SIGNOFF FAIL rhea_ess (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- Closed by the release run: static IR drop (VDD 1.72%, VSS 1.81% against 2.4%), clock skew (65.8 ps against 80 ps at SS), setup (+26.5 ps) and hold (+4.8 ps) in every mode, clean routing and DRC deck with 486 router markers left by the ECO, and the test protocols and hand-off views built by `make views` and shown by their simulations and read-back on the final netlist (`make checks`: scan shift from the STIL file, MBIST from the SVF file in 5,129 clk cycles with faults in two macros failing their bits alone, views read back within every port budget).
- Open after the release run: slew on six pins (signoff/pending), three macro clock pins outside 60 +/- 15 ps at SS, hold at +4.8 ps against run 12's +5.0 ps, mutant 17, and the items under Open items. runs/run15.rst is the release run's record.
- `lock` was N/A because the clone lay outside the folder that holds the locked limits; `signoff lock` in the working repository passed on the same `signoff/` files.
- Two files of the release build, the ECO's log and its route log, were rewritten during the sign-off run by a stray `make picture` from the working repository, whose newer stage keys took the release build's ECO as stale. It was stopped within the ECO's route, before it wrote a database; both logs were restored from the run's own console output, and the ECO's stage key was put back with its time. The sign-off run does not read these logs; the own check `hold_buffers`, which counts the hold repairs they log, read the restored ECO log.

Commits after the release, none of them in release 1.0 and none yet in a complete flow run: 950ed92 (`make macro_offsets`), e61b783 (`make test_power`), 15f7595 (macro clock trim in the final stage, run 16), c01773a (bench 7% faster), fcfcd5b (mutant 18 proved), 748dc45 (ECO buffers the loads that the extraction reads as slow, run 17).

## Targets and results

Figures are from the release run, flow run 15, built from e3a47ac, unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cells | about 48,000 (ceiling 96,000) | 42,531 after synthesis, two lanes | sign-off figure `synth_cells` |
| Outline | die area at most 26,787 um2 | 26,786.1 um2 (200.016 x 133.920 um) | sign-off `goals` |
| Volume build | at most 2,100,000 cycles | 2,097,161 | sign-off `bench` |
| Voxel pass-through | fixed, at most 4 cycles | 4 | sign-off `bench` |
| Step loop, lone ray | fixed, at most 6 cycles | 6 | sign-off `bench` |
| Lane visits, one lane | at least 950 per 1,000 cycles | 998 | sign-off `bench` |
| Line and branch coverage | at least 90% | 99.78% of lines and 99.78% of branches; the MBIST state decoder's default arm is not reached | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 100% (20 of 20); survivor 94 is killed by `mbist_close`; the four general survivors (17, 18, 26, 32) are proved equivalent by `make mutant_proofs`, 18 and 17 after the release | sign-off `mutants` |
| Gate-level bench on the final netlist | passes | 14 of 14 items | sign-off `gatesim` |
| MBIST on the netlist, played from the SVF protocol | under 40,000 cycles | 5,129 clk cycles from the run bit's Update-DR to done; every macro passes, and faults planted in lane 0 and lane 1's upper context macros fail those two alone | own check `mbist_netlist` |
| Scan shift, played from the STIL protocol | passes | 13,804 output compares and 20,667 scan cell states in 3 loads as the protocol gives | own check `scan_shift` |
| Scan chains | 16 within one flop, links at most 40 um | 430 to 431 flops, longest link 38.0 um, 578 lockup latches (131 at a tree branch, 434 at a clock gate, 13 between cells of one group; 1,426 in run 12) | own checks `scan_chains`, `lockup_causes` |
| Control outputs after reset, four-state | none unknown | none in 1,630 clk samples | own check `x_after_reset` |
| Hand-off views read back, port budgets | every view read, every port within its budget | every view read back; the tightest port, `seg_out_valid`, uses 508.9 of its 671 ps | own check `views_check` |
| Hold buffers | under 8% of cell area | 3.30%, 3,005 buffers | own check `hold_buffers` |
| SLVT share | at most 25% of cells | 17.56% | own check `slvt_share` |
| Clock skew over flops | 80 ps at SS | 65.8 ps at SS (run 13: 68.3 ps); 61.9 ps at FF on the same extraction | sign-off `goals`; FF by `make macro_offsets` |
| Macro clock pins, SS | 60 +/- 15 ps ahead of the registers' mean | -82.6 to -21.5 ps on the final extraction, three of ten macros outside the window (open); -73.3 to -35.3 ps with one outside after the final stage's macro trim of 15f7595 (run 16) | `make macro_offsets` |
| Clock-pin slew at TT | 60 ps | 50.5 ps at worst | sign-off `clocks` |
| Routing | no marker, M1 to M7 | clean, 428,201 um of wire and 582,336 vias | sign-off `routing` |
| DRC | no class beyond a stock block's | none in the 59 of 294 windows that the deck drew; 25,677 markers in rules that stock blocks break too | sign-off `drc` |
| Setup in every mode at SS | no negative slack | +26.5 ps in func, capture and mbist (run 13: +14.1); shift +265.3 ps | sign-off `slack` |
| Hold in every mode at FF | no negative slack | +4.8 ps (run 13: +5.3, run 12: +5.0) | sign-off `slack` |
| Slew | 0.32 ns | 6 pins over at SS, worst 0.3406 ns, 6 at TT, none at FF (failed, pending since the release) | sign-off `electrical` |
| LVS, equivalence, crossings | pass | pass | sign-off `lvs`, `equiv`, `rtl`, `crossings` |
| Power, workload's second phase, TT | recorded | 67.3 mW, of which 45.7 mW in the macros' Liberty views | sign-off `power` |
| Power in MBIST and in shift, TT | recorded | 39.5 mW and 9.9 mW | `make test_power` on run 13's final netlist, e61b783 |
| Static IR drop | 2.4% at the workload's peak | VDD 1.72% (12.0 mV), VSS 1.81% (12.7 mV) | sign-off `ir` |

Figures from the flow rest on the macros' typical-only timing views, derated as the plan describes, and are estimates. The release run read signoff/pending as committed in e3a47ac, with no row.

## RTL freeze and outline

The RTL is frozen at b7b4c82, the last commit that changed rtl/. The full passes of flow runs 11 to 15 called for no RTL change. The worst setup path of the release run, the return select of the plan's budget section (`u_store.source_s4[2]` to lane 0's `s5_occupied[7]`), met setup by 26.5 ps, so the select register was not duplicated.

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
- `make mutant_proofs` proves the four mutant survivors of the general draw equivalent (17, 18, 26 and 32, see Open items) and fails on six bad inputs: three mutants that the bench catches and three broken copies of the lane, the S4 and S5 logic and the MBIST march.
- `make test_power` measures power at TT in MBIST and in scan shift from the netlist benches' activity, and `make test_power_cases` shows it failing on a dump of the wrong scope and on a window past the march.
- `make macro_offsets` gives each macro clock pin's offset from the registers' mean at SS and FF on the final extraction, read as sign-off reads skew.
- `IR_DB=... IR_POWER=... IR_OUT=... openroad -exit scripts/ir_grid.tcl` is the flow's own static IR analysis, fed from the bump map (`IR_REGRID=1` rebuilds this flow's grid on a finished layout first, `IR_SHORTED` takes layers out of the resistance). `scripts/grid_tracks.tcl` gives the grid's share of the M5 to M7 tracks.
- `make signoff` rebuilds every stage from a clean checkout to GDS, writes the views, runs `signoff run signoff/rhea_ess.toml --record -j 14` and then `make checks` whatever the verdict, and fails if either fails.
- `make picture` draws runs/layout.png from the final database.

## Documents

- doc/plan.rst: the specification, with units, memories, pipeline, clocks, floorplan and budgets.
- doc/interface.rst: what is seen at the ports and in the TAP registers.
- doc/unit_interfaces.rst: the signals between units.
- doc/integration.rst: connection, supplies and bump map, views and their read-back, port budgets, clock, resets, power, and the scan and MBIST protocols.
- doc/design_review.rst: the review findings and what covers each.
- runs/runs.rst: every run of the flow and a record of each that decided something.
- runs/signoff.csv: the figures of the release run's sign-off (flow run 15), written by `signoff run --record`.
- runs/worst_paths.txt: the worst setup and hold path of each mode in flow run 15, cut from its sign-off reports by scripts/worst_paths.py (`make worst_paths RUN=15`).

## Open items

signoff/pending holds the slew miss of the release run.

- Slew: six pins read up to 20.6 ps over the 0.32 ns limit at SS in the release run (run 13: nine, up to 21.5 ps). All six are the far loads of net7434, 114 um from its BUFx5. The ECO's `repair_design` prices each net on its own wire estimate, so neither run 13's repair nor the release's repair with 10% of margin touched that net, while the extraction read 342 ps there before the ECO. 748dc45 buffers every load that the extraction still reads over 288 ps after `repair_design`; run 17 ran it from the release's routed database and buffered six nets, net7434 among them, but was stopped in its route, so the fix has no routed result yet.
- Macro clock offsets: three macros miss 60 +/- 15 ps ahead of the registers' mean at SS on the release's extraction (lane 1's upper context macro at -21.5 ps, bank 3 at -82.6 ps, bank 1 at -44.8 ps), read by `make macro_offsets` as sign-off reads skew. The final stage of 15f7595 trims the macro buffers' thresholds and left only lane 1's upper context macro outside (-35.3 ps) on the release's ECO database (run 16). That macro's buffer taps a tree net 141 um away, whose wire the extraction reads 26 ps slower than the tree's estimate; a shorter reach in the tree stage is not yet tried. Setup and hold are met in every mode all the same.
- Hold margin: the release reads +4.8 ps of hold at FF against +5.0 ps in run 12 and +5.3 ps in run 13, after the ECO's slew repair. The macro trim of run 16 read +5.2 ps in the flow's own report.
- The ECO's detailed route stops with DRT-1231 at the scan enable pin of `u_builder.group1[2]` in runs 13 to 17, and its retry stalls at 486 router markers, which sign-off's routing check and DRC deck pass. The third route, which takes the marker nets without the tree's non-default rule, did not change the count in the release run. The ECO takes about 90 minutes.
- Mutants: sign-off still counts four survivors of the general draw, since it does not read the project's proofs. `make mutant_proofs` proves 18, 26 and 32 equivalent, and 17 (lane 1's clock gate held open by an inverted test enable) in three parts: the lane against its copy up to a swap of slots 0 and 1 (k-induction, depth 3), the S4 and S5 logic alike from any state, and the MBIST engine's protocol at lane 1 (PDR). The proof of 17 assumes a reset before use (without one, lane 1's `disp_ready` can differ from power-up), models the clock gate as an enable, and rests on two facts read from the RTL but not proved: the node store answers lane 1 the same for the same valid requests, and the block reads the lane's request fields only with `nreq_valid` and its segment data only with `seg_push`.
- Bench time: sign-off noted that the release's runs took 41 s together, over its 40 s. c01773a cut the runs' time by 7% with every run's trace unchanged (33.7 to 29.1 s in sign-off's logs on a shared machine); no complete sign-off run has used it yet.
- The DRC deck drew 59 of the die's 294 windows in the release run. Two further draws on run 13's GDS (`--seed 2` and `--seed 3`), whose layout equals the release's up to the ECO, passed; the windows that they share were not counted.
- The STIL file has not been read by an ATPG tool, since none is installed, and its capture procedures are parsed but not simulated.
- Power in MBIST and in shift was measured on run 13's final netlist, not on the release's.
- The locked limits were not compared by the release run, since its clone lay outside the folder that holds them (`lock` N/A); `signoff lock` in the working repository passed on the same files.
