# Rhea-ESS

Rhea-ESS is the occupancy-octree builder and empty-space skipper of a 4D ultrasound rendering chip. It sits between the scan converter and the ray caster. The 256-cube, 8-bit volumes stream through it unchanged, with each 16-cube brick's minimum and maximum added on the brick's last beat, while it builds a min-max pyramid of the volume in four SRAM banks, a pair of smaller macros and flops. Ray descriptors are answered with the occupied bricks along each ray, front to back, by two traversal lanes of 24 rays each. A 1149.1 TAP controls full scan and an at-speed March C- MBIST over all ten macros.

The block is one flat ASAP7 level, `rhea_ess`, at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Final layout of flow run 11](runs/layout.png)

**Status: not signed off.** Flow run 11 is the first full pass: placement with stitched chains, the clock trees, clean detailed routing, the ECO, the GDS and the hand-off views. Its `signoff run` has judged timing in every mode at SS and FF, and the layout, deck, logic and RTL checks. Its gate-level bench runs, mutants, power, IR drop and record were still running at landing, so their results are not reported here. The misses found so far are listed under Open items and in signoff/pending. The RTL is frozen.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 48,000 (ceiling 96,000) | 42,541 after synthesis, two lanes | flow run 10, b7b4c82 |
| Placed setup slack, func, SS | WNS no worse than -0.059 ns | +0.152 ns, TNS 0 | flow run 4, a3bc799 |
| Worst S4 path at placement, SS | inside the 1.176 ns stage | +0.165 ns slack | flow run 4, a3bc799 |
| Volume build | at most 2,100,000 cycles | 2,097,161 | sign-off `bench`, 65411f3 |
| Voxel pass-through | fixed, at most 4 cycles | 4 | sign-off `bench`, 65411f3 |
| Step loop, lone ray | fixed, at most 6 cycles | 6 | sign-off `bench`, 65411f3 |
| Lane visits, one lane | at least 950 per 1,000 cycles | 998 | sign-off `bench`, 65411f3 |
| Visits and records, both lanes, peak | recorded | 1,708 and 554 per 1,000 cycles | sign-off `bench`, 65411f3 |
| Line and branch coverage | at least 90% | 99.8% and 99.8%, no exclusion; the MBIST state decoder's default arm is not reached | sign-off `coverage`, 65411f3 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% and 95% | sign-off `mutants`, 65411f3 |
| MBIST on the netlist | under 40,000 cycles | 5,680 from Update-DR to done read back, every macro passes, a planted fault fails its macro alone | own check `mbist_netlist`, flow run 11 |
| Scan chains | 16 within one flop, links at most 40 um | 430 to 431 flops, longest link 38.8 um, 1,427 lockup latches | own check `scan_chains`, flow run 11 |
| Scan shift through every chain | passes | 16 chains of up to 431 flops, 495 shifts at 10 ns | own check `scan_shift`, flow run 11 |
| Control outputs after reset, four-state | none unknown | none in 1,630 clk samples | own check `x_after_reset`, flow run 11 |
| Clock skew over flops | 80 ps | 86.6 ps (pending); 73.9 ps at SS after the tree | sign-off `goals`, flow run 11 |
| Clock-pin slew at TT | 60 ps | 298.3 ps on 125 of 8,399 pins (pending) | sign-off `clocks`, flow run 11 |
| Hold buffers | under 8% of cell area | 5.34% by name; the check's count fails (pending) | own check `hold_buffers`, flow run 11 |
| SLVT share | at most 25% of cells | 16.6% | own check `slvt_share`, flow run 11 |
| Routing | no marker, M1 to M7 | clean, 427,376 um of wire | sign-off `routing`, flow run 11 |
| DRC | no class beyond a stock block's | M6.W.2 (203) and V7.M7.EN.1 (19) in 59 of 294 windows (pending) | sign-off `drc`, flow run 11 |
| Setup in every mode at SS | no negative slack | -79.9 ps in func, capture and mbist, 6 endpoints (pending); shift +277.7 ps | sign-off `slack`, flow run 11 |
| Hold in every mode at FF | no negative slack | +5.0 ps | sign-off `slack`, flow run 11 |
| Slew at SS | 0.32 ns | 0.355 ns on 8 pins (pending) | sign-off `electrical`, flow run 11 |
| LVS, equivalence, crossings | pass | pass | sign-off `lvs`, `equiv`, `rtl`, `crossings`, flow run 11 |
| Static IR drop | 2.4% at the workload's peak | not reported: the sign-off run of flow run 11 was still in its power check at landing | sign-off `ir`, flow run 11 |

Figures from the flow rest on the macros' typical-only timing views, derated as the plan describes, and are estimates. The sign-off figures of 65411f3 come from `make ci` on a clean checkout.

## RTL freeze and outline

The RTL is frozen at b7b4c82, the last commit that changed rtl/. The full pass of flow run 11 called for no RTL change.

The frozen netlist measures 5,548.9 um2 of standard cells and 8,146.0 um2 of macros (floorplan of flow runs 10 and 11). At 54% starting utilization and an aspect of 3:2 that gives this outline:

| | Width | Height | Area |
|---|---|---|---|
| Core | 195.696 um | 129.600 um | 25,362.2 um2 |
| Die (2.16 um margins) | 200.016 um | 133.920 um | 26,786.1 um2 |

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow.

- `make ci` is the test command, and `.ci/run` calls it. It runs `signoff run signoff/rhea_ess.toml --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan check with its bad cases, and the scan chain check on the placed database. On a clean checkout of 65411f3 it passed in 21 minutes.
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

## Open items

Each miss of flow run 11 stands in signoff/pending with its figure.

- Setup at SS misses by 79.9 ps in func, capture and mbist, on six endpoints of lane 0's stage-5 occupancy register, all launched by the store's stage-4 source register. The capture flops are clocked 99 ps before the launching leaf, and the ECO's repair inserted two wire buffers on the path that its own estimate priced lower than their routed length. The ECO's repair also worked from wire load models (EST-0027), which left 8 pins over the 0.32 ns slew limit at SS.
- Clock-pin slew reaches 298.3 ps at TT against 60 ps, on 125 clock pins. The nets that drive them have not been traced yet.
- Clock skew is 86.6 ps at sign-off against 80 ps, while the clock stage measured 73.9 ps before routing.
- The DRC deck finds two rule classes that stock blocks do not break, in the 59 windows that it drew: M6.W.2 (203 markers) and V7.M7.EN.1 (19, all on the bottom edge of the pair's low half). Both lie in supply shapes or vias that have not been traced yet.
- The hold buffer check fails its own consistency test: the route stage logs 217 hold buffers, but 860 new cells carry the hold buffer names.
- Four survivors of the general mutant draw (17, 18, 26 and 32) change nothing at the ports under any input that the specification allows, by reasoning on the RTL. That was not proved. One survivor of the control draw (94) shows only if an MBIST run of one or two cycles ends at the last group close of a full volume, when a spurious volume-complete record could follow. No test reaches it yet.
- The macros are not clocked early as the plan intends (-60 ps). After the tree they sit from -41 to +56 ps of the registers' mean at SS.
