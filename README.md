# Rhea-ESS

Rhea-ESS is the occupancy-octree builder and empty-space skipper of a 4D ultrasound rendering chip. It sits between the scan converter and the ray caster. The 256-cube, 8-bit volumes stream through it unchanged, with each 16-cube brick's minimum and maximum added on the brick's last beat, while it builds a min-max pyramid of the volume in four SRAM banks, a pair of smaller macros and flops. Ray descriptors are answered with the occupied bricks along each ray, front to back, by two traversal lanes of 24 rays each. A 1149.1 TAP controls full scan and an at-speed March C- MBIST over all ten macros.

The block is one flat ASAP7 level, `rhea_ess`, at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Placed layout](runs/layout.png)

**Status: not signed off.** The design runs from RTL through placement in CI. The first full pass was routed to one DRC marker (flow run 6) but has not yet reached GDS or a complete sign-off run (see Open items).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 48,000 (ceiling 96,000) | 42,638 after synthesis, two lanes | flow run 4, a3bc799 |
| Placed setup slack, func, SS | WNS no worse than -0.059 ns | +0.152 ns, TNS 0 | flow run 4, a3bc799 |
| Worst S4 path at placement, SS | inside the 1.176 ns stage | +0.165 ns slack | flow run 4, a3bc799 |
| Core at 54% starting utilization | 3:2, long side west-east | 195.7 x 129.6 um | flow run 4, a3bc799 |
| Volume build | at most 2,100,000 cycles | 2,097,161 | bench `workload`, 319083f |
| Voxel pass-through | fixed, at most 4 cycles | 4 | bench `workload`, 319083f |
| Step loop, lone ray | fixed, at most 6 cycles | 6 | bench `throughput`, 319083f |
| Lane visits, one lane | at least 950 per 1,000 cycles | 998 | bench `throughput`, 319083f |
| Visits and records, both lanes, peak | recorded | 1,708 and 554 per 1,000 cycles | bench `workload`, 319083f |
| Bench time, six runs on RTL | under 40 s | 31.7 s | sign-off `bench`, 319083f |
| Line and branch coverage | at least 90% | 99.8% and 99.8% | sign-off `coverage`, 319083f |
| Mutants | 85% of 30, 70% of 20 in control | 80% (pending) and 95% | sign-off `mutants`, e96b34e |
| MBIST on the netlist | under 40,000 cycles | 5,680 from Update-DR to done read back | own check `mbist_netlist`, synthesized netlist of b7b4c82 |
| Scan chains | 16 within one flop, links at most 40 um | 430 to 431 flops, longest link 74.7 um (pending) | flow run 6 |
| Clock skew over flops | 80 ps | 130.5 ps at SS (pending); 88.1 ps with the present clock stage, tree alone | flow run 6, tree stage; runs/skew_study.rst |
| Hold buffers | under 8% of cell area | 4.64% after the tree | flow run 6, tree stage |
| SLVT share | at most 25% of cells | 16.9% after the tree | flow run 6, tree stage |
| Routing | no DRC marker | 1 marker, overflow 0 | flow run 6, detailed route |
| Timing in every mode at SS and FF, routed | closed | not yet run | |
| Static IR drop | 2.4% at the workload's peak | not yet run | |

Figures from the flow rest on the macros' typical-only timing views, derated as the plan describes, and are estimates.

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform of the flow.

- `make ci` is the test command. It runs `signoff run signoff/rhea_ess.toml --only lock,design,bench`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its bad cases. `.ci/run` calls it. On a clean checkout of fbf0919 it passed in 24 minutes.
- `make synth`, `make floorplan`, `make pdn`, `make place` build each stage under `build/flow/`. A stage is rebuilt when the content of its inputs changes.
- `make signoff` rebuilds every stage from a clean checkout to GDS and runs `signoff run signoff/rhea_ess.toml` and the project's own checks (`make checks`).

## Documents

- doc/plan.rst: the specification, with units, memories, pipeline, clocks, floorplan and budgets.
- doc/interface.rst: what is seen at the ports and in the TAP registers.
- doc/unit_interfaces.rst: the signals between units.
- doc/integration.rst: connection, scan and memory test.
- doc/design_review.rst: the review findings and what covers each.
- runs/runs.rst: every run of the flow and a record of each that decided something.

## Open items

Each stands in signoff/pending with its figure.

- Mutants: 24 of 30 caught in the general draw, below the bar of 26. Every survivor was traced and changes nothing at the ports.
- Clock skew: 130.5 ps at SS on run 6's tree, against 80 ps. The clock stage now clusters the clock gates within 10 um, which gave 88.1 ps on the placed database.
- Scan links: four links between cells over 40 um, the longest 74.7 um.
- The full pass (routing to GDS, the ECO, the hand-off views and the complete sign-off run in every mode at SS and FF) has not finished. Run 6 lost its routed database in the fill step, which the route stage now survives.
