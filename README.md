# Rhea-ESS

Rhea-ESS is the occupancy-octree builder and empty-space skipper of a 4D ultrasound rendering chip. It sits between the scan converter and the ray caster. The 256-cube, 8-bit volumes stream through it unchanged, with each 16-cube brick's minimum and maximum added on the brick's last beat, while it builds a min-max pyramid of the volume in four SRAM banks, a pair of smaller macros and flops. Ray descriptors are answered with the occupied bricks along each ray, front to back, by two traversal lanes of 24 rays each. A 1149.1 TAP controls full scan and an at-speed March C- MBIST over all ten macros.

The block is one flat ASAP7 level, `rhea_ess`, at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Final layout of flow run 12](runs/layout.png)

**Status: not signed off.** Flow run 12 is the second full pass, built after the RTL freeze: placement with stitched chains, the clock trees, clean detailed routing, the ECO, the GDS and the hand-off views. Its `signoff run`, complete in every check, meets setup and hold in every mode at SS and FF, slew, clock-pin slew and the DRC deck. It misses static IR drop on both rails (VSS 7.27% and VDD 3.05% against 2.4%) and clock skew (106.2 ps against 80 ps). Its verdict line, `SIGNOFF FAIL rhea_ess (not signed off): 22 passed; failed: ir, drc, slack, clocks, electrical; open: goals`, also counts four checks that failed only on pending rows of run 11 that run 12 no longer needed; with those rows taken out, `signoff run --only slack,electrical,clocks,drc` on the same build passed all four. The misses are listed under Open items and in signoff/pending.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 48,000 (ceiling 96,000) | 42,541 after synthesis, two lanes | flow run 10, b7b4c82 |
| Placed setup slack, func, SS | WNS no worse than -0.059 ns | +0.152 ns, TNS 0 | flow run 4, a3bc799 |
| Worst S4 path at placement, SS | inside the 1.176 ns stage | +0.165 ns slack | flow run 4, a3bc799 |
| Volume build | at most 2,100,000 cycles | 2,097,161 | sign-off `bench`, flow run 12 |
| Voxel pass-through | fixed, at most 4 cycles | 4 | sign-off `bench`, flow run 12 |
| Step loop, lone ray | fixed, at most 6 cycles | 6 | sign-off `bench`, flow run 12 |
| Lane visits, one lane | at least 950 per 1,000 cycles | 998 | sign-off `bench`, flow run 12 |
| Visits and records, both lanes, peak | recorded | 1,708 and 554 per 1,000 cycles | sign-off `bench`, flow run 12 |
| Line and branch coverage | at least 90% | 99.8% and 99.8%, no exclusion; the MBIST state decoder's default arm is not reached | sign-off `coverage`, 65411f3 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 95% (19 of 20); the same five survivors as before | sign-off `mutants`, flow run 12 |
| Gate-level bench on the final netlist | passes | 12 of 12 items | sign-off `gatesim`, flow run 12 |
| MBIST on the netlist | under 40,000 cycles | 5,680 from Update-DR to done read back, every macro passes, a planted fault fails its macro alone | own check `mbist_netlist`, flow run 12 |
| Scan chains | 16 within one flop, links at most 40 um | 430 to 431 flops, longest link 38.0 um, 1,426 lockup latches | own check `scan_chains`, flow run 12 |
| Scan shift through every chain | passes | 16 chains of up to 431 flops, 495 shifts at 10 ns | own check `scan_shift`, flow run 12 |
| Control outputs after reset, four-state | none unknown | none in 1,630 clk samples | own check `x_after_reset`, flow run 12 |
| Clock skew over flops | 80 ps | 106.2 ps (pending); 74.9 ps at SS after the tree; 86.6 ps in run 11 | sign-off `goals`, flow run 12 |
| Clock-pin slew at TT | 60 ps | 37.3 ps at worst (298.3 ps in run 11) | sign-off `clocks`, flow run 12 |
| Hold buffers | under 8% of cell area | 2.61%, 2,414 buffers | own check `hold_buffers`, flow run 12 |
| SLVT share | at most 25% of cells | 17.52% | own check `slvt_share`, flow run 12 |
| Routing | no marker, M1 to M7 | clean, 408,010 um of wire | sign-off `routing`, flow run 12 |
| DRC | no class beyond a stock block's | none in the 59 of 294 windows that the deck drew; 22,868 markers in 17 rules that stock blocks break too | sign-off `drc`, flow run 12 |
| Setup in every mode at SS | no negative slack | +3.0 ps in func, capture and mbist; shift +286.0 ps | sign-off `slack`, flow run 12 |
| Hold in every mode at FF | no negative slack | +5.0 ps | sign-off `slack`, flow run 12 |
| Slew at SS | 0.32 ns | no pin over | sign-off `electrical`, flow run 12 |
| LVS, equivalence, crossings | pass | pass | sign-off `lvs`, `equiv`, `rtl`, `crossings`, flow run 12 |
| Power, workload's second phase, TT | recorded | 66.4 mW | sign-off `power`, flow run 12 |
| Static IR drop | 2.4% at the workload's peak | VSS 7.27%, VDD 3.05% (pending); 6.44% and 2.31% in run 11 | sign-off `ir`, flow run 12 |

Figures from the flow rest on the macros' typical-only timing views, derated as the plan describes, and are estimates. The coverage figure of 65411f3 comes from `make ci` on a clean checkout; the RTL and bench have not changed since. Flow run 12 was built from commits 6721c88 and 60798b6, and its sign-off run read signoff/pending as it stood at 60798b6; the rows that it found nothing under were then removed (see the record of run 12).

## RTL freeze and outline

The RTL is frozen at b7b4c82, the last commit that changed rtl/. The full passes of flow runs 11 and 12 called for no RTL change.

The frozen netlist measures 5,548.9 um2 of standard cells and 8,146.0 um2 of macros (floorplan of flow runs 10 and 11). At 54% starting utilization and an aspect of 3:2 that gives this outline:

| | Width | Height | Area |
|---|---|---|---|
| Core | 195.696 um | 129.600 um | 25,362.2 um2 |
| Die (2.16 um margins) | 200.016 um | 133.920 um | 26,786.1 um2 |

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow.

- `make ci` is the test command, and `.ci/run` calls it. It runs `signoff run signoff/rhea_ess.toml --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan check with its bad cases, and the scan chain check on the placed database. On a clean checkout of 9ee6219, with an empty HOME, it passed in 16 minutes (950 s).
- `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`, `make eco` and `make final` build each stage under `build/flow/` (or `FLOW_BUILD=`). A stage is rebuilt when the content of its inputs changes, and each stage saves its database.
- `make views` writes the hand-off views beside the final database: GDS, LEF, Liberty at each corner (one session a corner), the netlist, the SPEF and an SDC for each mode.
- `make checks` runs the project's own checks on the final build, and `make checks_cases` shows each of them failing on a bad input.
- `make signoff` rebuilds every stage from a clean checkout to GDS, writes the views and runs `signoff run signoff/rhea_ess.toml` and `make checks`.
- `make picture` draws runs/layout.png from the final database.

## Documents

- doc/plan.rst: the specification, with units, memories, pipeline, clocks, floorplan and budgets.
- doc/interface.rst: what is seen at the ports and in the TAP registers.
- doc/unit_interfaces.rst: the signals between units.
- doc/integration.rst: connection, scan and memory test.
- doc/design_review.rst: the review findings and what covers each.
- runs/runs.rst: every run of the flow and a record of each that decided something.
- runs/signoff.csv: the figures of flow run 12's sign-off run, written by `signoff run --record`.
- runs/worst_paths.txt: the worst setup and hold path of each mode in flow run 12, cut from its sign-off reports by `make worst_paths RUN=12`.

## Open items

Each miss of flow run 12 stands in signoff/pending with its figure.

- Static IR drop misses on both rails: VSS 7.27% (50.9 mV) at lane 1's context macro `u_ctx_hi` and VDD 3.05% (21.4 mV) at lane 0's, both near the south edge, against 2.4%. VSS has no bump row south of y = 34 um, and in run 11 the largest VSS branch currents (6.5 to 9.8 mA) ran north on the 1.6 um M9 straps into that row. Run 11 read 6.44% and 2.31% before the M5-M8 via stacks were cut from 20 rows to seven for M6.W.2; how much of the rise that cut makes was not separated. The next grid would put several M9 straps under each bump column; that has not been built.
- Clock skew is 106.2 ps at sign-off against 80 ps (86.6 ps in run 11), while the clock stage estimated 74.9 ps. The 18 latest sinks, 410 to 435 ps at SS, hang from 10 of the buffers that split the builder's gated leaves; the skew trim had already moved each of them up one level. The earliest flops, in `u_builder.group2`, see 329.0 ps.
- Two macros are not clocked early as the plan intends (-60 ps): after the tree, bank 2 stands at -19.3 ps and bank 3 at +26.1 ps of the registers' mean at SS, while the other twelve macro clock pins stand 47 to 64 ps ahead. The cause was not traced; hold and setup are met at sign-off.
- The ECO's `repair_design` warns that the nets it adds have no parasitics (EST-0027), and its hold repair runs in the same session. Setup is repaired there by sizing only, which keeps the extracted parasitics; run 12 met setup after it, but a larger ECO would need an estimate for its new nets.
- The DRC deck draws 59 of the die's 294 windows; the rest are not judged by any run so far.
- Four survivors of the general mutant draw (17, 18, 26 and 32) change nothing at the ports under any input that the specification allows, by reasoning on the RTL. That was not proved. One survivor of the control draw (94) shows only if an MBIST run of one or two cycles ends at the last group close of a full volume, when a spurious volume-complete record could follow. No test reaches it yet.
- signoff/pending was cut to run 12's misses after its sign-off run, which had read the rows of run 11. The rows for setup, slew, clock-pin slew and the two DRC rules were removed, and a partial run with the new file passed those four checks; no complete run has read the new file yet.
