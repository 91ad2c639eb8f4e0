# ERFT-AUT

ERFT-AUT is the 8-lane Galois automorphism unit of an FHE accelerator. It permutes an RNS limb of 65,536 residues of 64 bits, moving slot i to slot g*i + (g-1)/2 mod N for an odd g, in two passes of 8,192 beats of 512 bits. Each pass is a lane permutation (a five-level Benes network), an 8x8 tile transpose through eight 128x64 SRAMs with skewed addressing, and a second lane permutation. The block is implemented flat as `erft_aut` on ASAP7 with M8 and M9 removed, at 943 ps (1.06 GHz).

<img src="runs/excerpts/final_small.png" width="300" alt="Routed erft_aut: two rows of four SRAMs at the centre, entry logic west, exit logic east">

The picture is the final layout of run 008 (commit a3c01cd): the SRAM field at the centre, the entry logic on the west side and the exit logic on the east.

## Targets and results

Figures come from the runs in runs/ at the commits that the run table names. `make signoff` from a clean checkout (run 009: layout of commit 8aabab3, sign-off and own checks at commit ac7e49a) ended with SIGNOFF OPEN: 27 checks passed, and the routing check stands open as a tool row in signoff/pending (see Status). Every own check passed, and each failed on its bad input. Run 009's figures equal run 008's, whose runs the table names. The block is not signed off: only SIGNOFF PASS is.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS | 943 ps, 28 ps uncertainty, 5% derate | +37.0 ps (signoff); +17.6 ps in the flow's own extraction | 008 |
| Hold at SS, TT and FF | 8 ps uncertainty | +12.4 ps SS, +7.9 ps TT, +1.2 ps FF, in func and shift (signoff) | 008 |
| Slew, capacitance | Liberty's limits | 0 pins over at any corner or mode | 008 |
| Clock-pin slew | at most 60 ps | 56.0 ps at TT | 008 |
| SRAM clock lead (hold by skew) | at least 50 ps at FF | 62.9 ps FF, 99.4 ps SS (estimate, typical-only SRAM view) | 008 (as 003) |
| Port registers near the mean arrival | within 47.2 ps (signoff) | 28.1 ps at SS, 22.4 ps at FF | 008 |
| Global-route overflow | none | 0 on M2 to M7 | 008 |
| Router violations | none | 0 after detailed routing and after the ECO stage's route | 008 |
| First-beat latency | at most 17 cycles | 15 cycles | bench, every run |
| One limb, both passes | at most 16,418 cycles | 16,416 cycles | bench test=workload |
| Power | with 2 mW for each SRAM | 37.70 mW at TT on the workload, 16.1 mW of it in the SRAMs | 008 |
| Static IR drop | at most 2.5% per rail | 1.32% VDD (9.2 mV), 1.96% VSS (13.7 mV) | 008 |
| Utilization | 48% at floorplan | 48.05% at floorplan, 55.8% on the final layout | 008 |
| Outline aspect | 1.2 | 1.1991 (core 98.172 x 117.720 um) | 008 |
| SLVT share | at most 32% of cells | 4.4% (1,300 of 29,242 cells) | 008 |
| Layers | M1 to M7 | no shape on V7, M8, V8 or M9 in the GDS (`make gds_layers`) | 008 |
| DRC | no class of error beyond a stock block's | pass on 36 of the die's 143 windows | 008 |
| LVS | as the kit allows | pass (metal traced to the cells' pins; the kit has no LVS deck) | 008 |
| Coverage | 90% of lines and branches | 100% (309 lines) and 100% (155 branches) | 008 |
| Mutants | 85% of all, 70% of control | 30 of 30 and 20 of 20 | 008 |
| Cells | planned 46,000 (estimate) | 25,323 synthesized, 23,614 logic cells; 29,242 placed at the end | 001, 008 |

## Outline and RTL freeze

RTL freeze is declared at commit 01fbe18, the last change to rtl/ and tools/. The whole sign-off, the gate-level simulations and the own checks of run 008 called for no RTL change. A later RTL change needs a reason from a report, a review row or a failing test, and CI runs coverage on every change.

The outline comes from 48% starting utilization (cells, taps and the eight SRAMs over the core) at an aspect of 1.2:

| | Width | Height | Area |
|---|---|---|---|
| Die | 102.492 um | 122.040 um | 12,508.1 um2 |
| Core | 98.172 um | 117.720 um | 11,556.8 um2 |

The core's height is 1.1991 times its width. The utilization measured on it is 48.05% at the floorplan (3,227.1 um2 of cells, 78.4 um2 of taps, 2,247.2 um2 of SRAM) and 55.8% on the final layout of run 008.

## Status

Closed: the whole sign-off apart from the routing tool row, with `make signoff` from a clean checkout (run 009). Also closed: the RTL of every unit at eight lanes, the reference model, the testbench (twelve runs), mutants and coverage, the func and shift constraints, the seven-metal platform, synthesis, the floorplan, the power grid, placement with eight scan chains, the clock trees, global and detailed routing, the ECO stage, fill, the GDS and the hand-off views. `make signoff` builds the block to GDS and runs the whole signoff and the project's own checks.

Open:

- signoff's routing check stops with DRT-0233 (V9 does not have any vias) on the seven-metal technology LEF. The specification's setup removes M8, M9, V7 and V8 and changes nothing else, so V9 and Pad stay above M7 with no via left to M7. The same LEF crashes the detailed router in track assignment, so the route and ECO stages route on a run-time copy without V9 and Pad. The item is a 'tool:' row in signoff/pending. The stand-in is the router's own count on that copy, 0 violations after the route stage and after the ECO's route (run 008). The other parts of the routing check (opens, shorts, wires inside the die) passed.
- Hold at FF is +1.2 ps after the ECO stage, which repaired to an 8 ps margin before its new route. A top that times the block flat may read a few ps less.
- Mutant survivors in draws before run 008 (the default draw of that time and seed 2), with no test in the interface's terms: the SRAM enable's scan_mode term stuck at 1 (it acts only when scan_mode is 1, which the bench holds at 0 during traffic), the DONE read decode, and one bit of the request generator's descriptor count. No proof was run on them. The default draw of run 008 caught 30 of 30 and 20 of 20.
- The locked limits give 92,000 cells, twice the specification's estimate of 46,000.

## Targets of the Makefile

| Target | What it does |
|---|---|
| `make` | `signoff` and `views` |
| `make signoff` | the block to GDS, `signoff run --record` with every check, and the own checks on the final layout with their bad-input cases; fails on SIGNOFF FAIL or ERROR or on any own check |
| `make views` | abstract LEF, netlists with and without supplies, a Liberty model for SS, TT and FF each written in its own session, the SPEF and the SDC of both modes, in build/erft_aut/views |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `gds` | one stage and those before it; a stage runs again only when the checksums of its inputs or its settings change |
| `make checks` | scan shift through every chain, four-state reset, GDS layers, SLVT share and the floorplan check, on `CHECKS_ODB` (the placed design by default) |
| `make ci` | the test command below |

From a clean checkout, `make signoff` took 42 minutes to the GDS and 56 minutes in all on this machine (run 009). `build/` may be a link to a cache folder; a stage whose inputs are unchanged is not run again.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the SRAM macro's behavioural model |
| tb/ | self-checking top-level testbench and scratchpad model |
| model/ | reference model of both passes, self-checked against the direct map |
| constraints/ | SDC for the func and shift modes |
| flow/ | platform setup, ORFS synthesis settings, own Tcl stages (floorplan to ECO, final, views) and the floorplan check |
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

This runs the reference model's self-check, `signoff run signoff/erft_aut.toml --only lock,design,bench,coverage,mutants`, the flow through placement with the floorplan check, the stage guards' bad-input cases, the project's own checks (scan shift, four-state reset, SLVT share and figures) with their bad-input cases, and `signoff run --early` on the placed database. `.ci/run` installs what is missing and calls it. It took about 7 minutes on this machine at commit a3c01cd. The clock-path slew script that the specification asks for when the SDC sets a clock-path transition is not written, since neither SDC sets one.
