# ERFT-AUT

ERFT-AUT is the 8-lane Galois automorphism unit of an FHE accelerator. It permutes an RNS limb of 65,536 residues of 64 bits, moving slot i to slot g*i + (g-1)/2 mod N for an odd g, in two passes of 8,192 beats of 512 bits. Each pass is a lane permutation (a five-level Benes network), an 8x8 tile transpose through eight 128x64 SRAMs with skewed addressing, and a second lane permutation. The block is implemented flat as `erft_aut` on ASAP7 with M8 and M9 removed, at 943 ps (1.06 GHz).

<img src="runs/excerpts/place_small.png" width="300" alt="Placed erft_aut: two rows of four SRAMs at the centre, entry logic west, exit logic east">

The picture is the placed design of run 002 (commit d71364a).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS | 943 ps, 28 ps uncertainty, 5% derate | WNS +29.1 ps, ideal clocks, placed | 002 |
| Hold at SS and FF | 8 ps uncertainty | not timed yet | |
| First-beat latency | at most 17 cycles | 15 cycles | bench, 01fbe18 |
| One limb, both passes | at most 16,418 cycles | 16,416 cycles | bench test=workload |
| Utilization at floorplan | 48% | 48.05% | 002 |
| Outline aspect | 1.2 | 1.1991 (core 98.172 x 117.720 um) | 002 |
| SLVT share | at most 32% of cells | 11.8% at synthesis | 001 |
| Layers | M1 to M7 | tech LEF without M8, M9, V7, V8; no route yet | 002 |
| Static IR drop | at most 2.5% per rail | not run | |
| DRC, LVS | no class of error beyond a stock block's | not run | |
| Cells | planned 46,000 (specification estimate) | 25,413 synthesized, 25,278 placed | 001, 002 |

## Status

Closed: the RTL of every unit, the reference model, the testbench (eleven runs, all passing under `signoff run --only design,bench`), mutants and coverage, the func and shift constraints, the seven-metal platform, synthesis, floorplan, power grid and placement with scan stitched.

Open: clock trees, routing, GDS, the whole sign-off run and the project's own sign-off scripts are not run yet, so the block is not signed off. RTL freeze is not declared.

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

This runs the reference model's self-check, `signoff run signoff/erft_aut.toml --only lock,design,bench,mutants`, the flow through placement with the floorplan check and its bad-input cases, and `signoff run --early` on the placed database. `.ci/run` installs what is missing and calls it.
