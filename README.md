# ERFT-AUT

ERFT-AUT is the 8-lane Galois automorphism unit of an FHE accelerator. It permutes an RNS limb of 65,536 residues of 64 bits, moving slot i to slot g*i + (g-1)/2 mod N for an odd g, in two passes of 8,192 beats of 512 bits. Each pass is a lane permutation (a five-level Benes network), an 8x8 tile transpose through eight 128x64 SRAMs with skewed addressing, and a second lane permutation. The block is implemented flat as `erft_aut` on ASAP7 with M8 and M9 removed, at 943 ps (1.06 GHz).

<img src="runs/excerpts/final_small.png" width="300" alt="Routed erft_aut: two rows of four SRAMs at the centre, entry logic west, exit logic east">

The picture is the final layout of run 016 (commit fb7ef74): the SRAM field at the centre, the entry logic on the west side and the exit logic on the east.

## Targets and results

The figures come from run 016: `make signoff` and `make views` at commit fb7ef74, in the clone of run 015, which was made clean at commit f1189ea and pulled to fb7ef74 after the route stage; the stages up to the route were taken from run 015 unchanged, since their inputs had not changed. The views were written again at commit 2276ae8, whose Liberty session reads the SDC before the parasitics as release 1.0's did, since the views check failed at SS with the other order (runs/016). Its flow and layout are those of release 1.1. The sign-off ended with SIGNOFF OPEN: 27 checks passed, and the routing check stands open as a tool row in signoff/pending (see Release 1.1). The block is not signed off: only SIGNOFF PASS is.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS | 943 ps, 28 ps uncertainty, 5% derate | +32.5 ps (signoff); +32.2 ps in the flow's own extraction | 016 |
| Hold at SS, TT and FF | 8 ps uncertainty | +7.9 ps SS, +12.1 ps TT, +7.6 ps FF, in func and shift (signoff); +7.9, +12.7 and +7.2 ps in the flow's own extraction, where the ECO aims at 8 | 016 |
| Slew, capacitance | Liberty's limits | 0 pins over at any corner or mode | 016 |
| Clock-pin slew | at most 60 ps | 48.0 ps at TT | 016 |
| SRAM clock lead (hold by skew) | at least 50 ps at FF | 63.6 ps FF, 97.0 ps SS at the clock-tree stage (estimate, typical-only SRAM view) | 015 (the clock tree of 016) |
| Port registers near the mean arrival | within 47.2 ps (signoff) | 29.9 ps at SS | 016 |
| Global-route overflow | none | 0 on M2 to M7 | 016 |
| Router violations | none | 0 after the route stage, and after the ECO stage, which routed 834 of 30,441 nets again; 0 markers from the router's checker on the final layout | 016 |
| First-beat latency | at most 17 cycles | 15 cycles | bench, every run |
| One limb, both passes | at most 16,418 cycles | 16,416 cycles | bench test=workload |
| Power | with 2 mW for each SRAM | 37.72 mW at TT on the workload, 16.1 mW of it in the SRAMs | 016 |
| Static IR drop | at most 2.5% per rail | 1.32% VDD (9.2 mV), 1.95% VSS (13.7 mV) | 016 |
| Utilization | 48% at floorplan | 48.05% at floorplan, 55.9% on the final layout | 016 |
| Outline | 1.2 aspect; die area fixed at RTL freeze | core 98.172 x 117.720 um (aspect 1.1991), die 12,508.1 um2 | 016 |
| SLVT share | at most 32% of cells | 4.4% (1,300 of 29,278 cells) | 016 |
| Layers | M1 to M7 | no shape on V7, M8, V8 or M9 in the GDS | 016 |
| DRC | no class of error beyond a stock block's | pass on the default 36 windows, and on 141 of the 143 windows over 24 draws | 016 |
| LVS | as the kit allows | pass (metal traced to the cells' pins; the kit has no LVS deck) | 016 |
| Coverage | 90% of lines and branches | 100% (309 lines) and 100% (155 branches) | 016 |
| Mutants | 85% of all, 70% of control | 30 of 30 and 20 of 20 (default draw); 29 to 30 of 30 on seeds 1 to 3 | 016, 010 |
| Cells | at most 51,000 (locked limit) | 25,323 synthesized, 23,614 logic cells; 29,278 placed at the end | 016 |
| Scan | every flop in a chain, every scan input timed | 5,106 flops in 8 chains, shifted in simulation; 0 of 5,106 scan inputs without a hold check in func or shift | 016 |
| Hand-off views | read back within a stated tolerance | SDC equal to the constraints; Liberty within 2.0 ps of the flat block (0.2 to 1.5 ps more slack at every corner) | 016 |

## Release 1.1

Release 1.1 is the block as run 016 built it: the RTL, testbench, reference model, constraints and flow of this repository, the routed layout in build/erft_aut/final (final.gds, final.odb, final.def, final.spef), and the hand-off views in build/erft_aut/views (abstract LEF, netlists with and without supplies, Liberty for SS, TT and FF with an early view each, SPEF, and plain SDC for func and shift). doc/integration.rst says what the chip and the cluster must provide around it. The tag v1.1 marks the release commit, which differs from run 016's commit fb7ef74 in the views' Liberty session (commit 2276ae8, with which run 016 wrote its views), in one gcell-grid procedure shared by the ECO check and the router's DRC check (commit d8ecef7, which gave the same markers on run 015's first splice and 0 on run 016's final layout), and in documents and run records. A `make` at the tag runs the ECO stage again, since its check's script changed. Release 1.0 (tag v1.0, run 012) routed every signal wire again in its ECO stage. In 1.1 the ECO stage keeps the routed wires: a scratch session routes only the nets that the repair changed, and the clock nets with a pin over 57 ps, while it holds every other net's wires, and the router's checker reads each result (runs/014 to 016). The sessions after the route read the SDC after the routed parasitics, so that the port budgets' reference register is picked on the routed wires, as in sign-off (run 015).

Closed: every sign-off check apart from the routing tool row, every own check on the final layout with its bad-input case, the views read back, the outline fixed at RTL freeze, timing of every scan input in shift, and the incremental ECO (834 of 30,441 nets routed again, 0 router violations, hold at FF +7.2 ps in the flow's extraction and +7.6 ps in sign-off against the 8 ps aimed at).

Open:

- Routing (signoff/pending, tool row). signoff's routing check stops with DRT-0233 (V9 does not have any vias) on the seven-metal technology LEF; signoff 1.6d, tried again in runs 015 and 016, stops the same way. The specification's setup removes M8, M9, V7 and V8 and changes nothing else, so V9 and Pad stay above M7 with no via left to M7. The same LEF crashes the detailed router in track assignment, so the route and ECO stages route on a run-time copy without V9 and Pad. The stand-in is flow/checks/route_drc.tcl, the router's own checker on the final layout read into that copy: 0 markers in run 016. It checks the die as one tile on one thread, about 13 minutes, since its default tiling reports false markers along the tile edges (145 on run 008's layout with the 570 nm grid, a different 127 with a 600 nm grid, 0 as one tile). The other parts of the routing check (opens, shorts, wires inside the die) passed.
- DRC over the whole die. The default draw and run 013's 23 seeds of signoff's drc, all passing, covered 141 of the die's 143 windows of run 016's layout. Windows (5,4), x 46.6 to 55.9 um and y 37.6 to 47.0 um, and (7,11), x 65.2 to 74.5 um and y 103.3 to 112.6 um, were drawn by none of them, so the deck has not run on them.
- The stages up to the route read the SDC before their parasitics, so placement, the clock tree and the global route judge the input ports against a reference register picked on estimated or no wires; the ECO stage and later judge them as sign-off does (run 015).
- The route stage lays leaf clock nets on the signal layers (M2 and up), though the clock layers are set to M4 to M7: 607 of 746 clock nets had global-route guides mostly on M1 to M3 in run 014's trial. One leaf net, on M2 and M3 alone, read 72.3 ps at SS at its pins after the route stage in runs 015 and 016, and the ECO stage routes such nets again. The cause in the global router was not found.
- The ECO stage's branch for a pin left without access (DRT-1231) has never run and has no bad-input case.
- One mutant of seed 2 survives, bit 0 of the DONE register's address constant (run 010). Every read of every run returns the model's word with it on, and signoff's proof ran out of time without a verdict.
- The Liberty views read 0.2 to 1.5 ps more slack than the flat block at the ports, within the 2.0 ps tolerance, and the reset bounds and scan ports are not judged in them. Their session reads the SDC before the parasitics: with the SPEF read first, the clock-to-output arcs at the two lightest loads took the value at the SDC's own 4 fF load, and the check failed at SS on output hold by 0.7 to 1.1 ps over its tolerance (run 016). Why the order changes those arcs was not found.

## Outline and RTL freeze

RTL freeze is declared at commit 01fbe18, the last change to rtl/ and tools/. No later run called for an RTL change. A later RTL change needs a reason from a report, a review row or a failing test, and CI runs coverage on every change.

The outline was sized for 48% starting utilization (cells, taps and the eight SRAMs over the core) at an aspect of 1.2 (doc/plan.rst, Size), and is now fixed as numbers in flow/pnr.mk, which the floorplan check holds:

| | Width | Height | Area |
|---|---|---|---|
| Die | 102.492 um | 122.040 um | 12,508.1 um2 |
| Core | 98.172 um | 117.720 um | 11,556.8 um2 |

The core's height is 1.1991 times its width. The utilization measured on it is 48.05% at the floorplan (3,227.1 um2 of cells, 78.4 um2 of taps, 2,247.2 um2 of SRAM) and 55.9% on the final layout of run 016.

## Targets of the Makefile

| Target | What it does |
|---|---|
| `make` | `signoff` and `views` |
| `make signoff` | the block to GDS, `signoff run --record` with every check, and the own checks on the final layout with their bad-input cases; fails on SIGNOFF FAIL or ERROR or on any own check |
| `make views` | abstract LEF, netlists with and without supplies, Liberty for SS, TT and FF (each corner in its own session, with an early view), the SPEF and plain SDC of both modes, in build/erft_aut/views; then reads every view back and runs the bad-view cases |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `gds` | one stage and those before it; a stage runs again only when the checksums of its inputs or its settings change |
| `make checks` | scan shift through every chain, scan-input timing in func and shift, four-state reset, GDS layers, SLVT share, the floorplan check and the router's DRC check, on `CHECKS_ODB` (the placed design by default) |
| `make ci` | the test command below |

From a clean checkout, `make` takes about 95 minutes on this machine, from the steps of runs 015 and 016: 26 to the routed DEF, 26 for the ECO stage with four route attempts, 4 for the final stage and the GDS, 10 for the whole signoff run, 16 for the own checks and 14 for the views. Run 012's `make`, whose ECO stage routed every wire again, took 74. `build/` may be a link to a cache folder; a stage whose inputs are unchanged is not run again.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the SRAM macro's behavioural model |
| tb/ | self-checking top-level testbench and scratchpad model |
| model/ | reference model of both passes, self-checked against the direct map |
| constraints/ | SDC for the func and shift modes |
| flow/ | platform setup, ORFS synthesis settings, own Tcl stages (floorplan to ECO, final, views) and the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | plan, interface, integration notes, design review |
| runs/ | run table, run records, report excerpts and pictures |
| tools/ | generator of the Benes route table, and the map of the windows that signoff's drc drew |
| tests/cases/ | bad inputs for the project's own checks |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Test command

```
make ci
```

This runs the reference model's self-check, `signoff run signoff/erft_aut.toml --only lock,design,bench,coverage,mutants`, the flow through placement with the floorplan check, the stage guards' bad-input cases, the project's own checks (scan shift, four-state reset, SLVT share and figures) and the bad-input cases of every own check, and `signoff run --early` on the placed database. `.ci/run` installs what is missing and calls it. It took 7.5 minutes on this machine at commit c7a5265. The clock-path slew script that the specification asks for when the SDC sets a clock-path transition is not written, since neither SDC sets one.
