# ERFT-AUT

ERFT-AUT is the 8-lane Galois automorphism unit of an FHE accelerator. It permutes an RNS limb of 65,536 residues of 64 bits, moving slot i to slot g*i + (g-1)/2 mod N for an odd g, in two passes of 8,192 beats of 512 bits. Each pass is a lane permutation (a five-level Benes network), an 8x8 tile transpose through eight 128x64 SRAMs with skewed addressing, and a second lane permutation. The block is implemented flat as `erft_aut` on ASAP7 with M8 and M9 removed, at 943 ps (1.06 GHz).

<img src="runs/excerpts/final_small.png" width="300" alt="Routed erft_aut: two rows of four SRAMs at the centre, entry logic west, exit logic east">

The picture is the routed block of run 005 (commit 4f5089f): the SRAM field at the centre, the entry logic on the west side and the exit logic on the east.

## Targets and results

Figures come from the runs in runs/ at the commits that the run table names. The block is not signed off: the whole `signoff run` has not been made yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS | 943 ps, 28 ps uncertainty, 5% derate | +26.5 ps in signoff timing; +34.0 ps in the flow's own extraction | 006, 005 |
| Hold at SS and FF | 8 ps uncertainty | -6.6 ps at FF on 17 endpoints, -5.0 ps at TT (signoff); open | 006 |
| Slew | Liberty's limits | 153 pins over 0.32 ns at SS; open | 006 |
| SRAM clock lead (hold by skew) | at least 50 ps at FF | 62.9 ps FF, 99.4 ps SS (estimate, typical-only SRAM view) | 003 |
| Port registers near the mean arrival | within 30 ps | +19.4 ps SS, +15.3 ps FF | 003 |
| Global-route overflow | none | 0 on M2 to M7 | 004 |
| First-beat latency | at most 17 cycles | 15 cycles | bench, every run |
| One limb, both passes | at most 16,418 cycles | 16,416 cycles | bench test=workload |
| Utilization at floorplan | 48% | 48.05% | 002 |
| Outline aspect | 1.2 | 1.1991 (core 98.172 x 117.720 um) | 002 |
| SLVT share | at most 32% of cells | 4.9% placed (1,274 of 25,896 cells) | CI at commit 1987754 |
| Layers | M1 to M7 | no shape on V7, M8, V8 or M9 in the GDS (`make gds_layers`) | 005 |
| Router violations | none | 0 | 005 |
| Static IR drop | at most 2.5% per rail | not run | |
| DRC, LVS | no class of error beyond a stock block's | not run | |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, commit 9c891d6 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | signoff mutants, commit 9c891d6 |
| Cells | planned 46,000 (estimate) | 25,413 synthesized, 25,278 placed | 001, 002 |

## Status

Closed: the RTL of every unit at eight lanes, the reference model, the testbench (twelve runs), mutants and coverage, the func and shift constraints, the seven-metal platform, synthesis, the floorplan, the power grid, placement with eight scan chains, the clock trees and global routing. CI runs all of these through placement, with the floorplan check and the project's own checks on the placed design.

Open:

- The whole sign-off run and `make signoff`. The block is routed with 0 router violations and streamed to GDS (run 005). The layout and timing groups of signoff (run 006) pass placement, grid, macros, clocks, sdc and exceptions, and fail hold at FF and TT, slew, and parasitics on 230 clock_delay nets. These stand in signoff/pending. Static IR drop, DRC, LVS, power, gate-level simulation and equivalence are not run.
- The router crashes in track assignment on the platform's technology LEF, which keeps V9 and Pad above M7 once M8 and M9 are removed. The route stage reads a run-time copy without those two layers.
- Mutant survivors that no test in the interface's terms reaches: the SRAM enable's scan_mode term stuck at 1 (it acts only when scan_mode is 1, which the bench holds at 0 during traffic), and in other draws the DONE read decode and one bit of the request generator's descriptor count.
- The Makefile builds the GDS (`make gds`) but not yet the other hand-off views (LEF, Liberty, netlist, SPEF, SDC), and there is no `make signoff` target yet.
- RTL freeze is not declared.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the SRAM macro's behavioural model |
| tb/ | self-checking top-level testbench and scratchpad model |
| model/ | reference model of both passes, self-checked against the direct map |
| constraints/ | SDC for the func and shift modes |
| flow/ | platform setup, ORFS synthesis settings, own Tcl stages and CI floorplan check |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | plan, interface, integration notes, design review |
| runs/ | run table, run records, report excerpts and pictures |
| tools/ | generator of the Benes route table |
| tests/cases/ | bad inputs for the project's own checks |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Test command

```
make ci
```

This runs the reference model's self-check, `signoff run signoff/erft_aut.toml --only lock,design,bench,mutants`, the flow through placement with the floorplan check, the stage guards' bad-input cases, the project's own checks (scan shift, four-state reset, SLVT share and figures) with their bad-input cases, and `signoff run --early` on the placed database. `.ci/run` installs what is missing and calls it. It took 6.5 minutes on this machine at commit 1987754.
