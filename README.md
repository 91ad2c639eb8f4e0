# ERFT-AUT

ERFT-AUT is the 8-lane Galois automorphism unit of an FHE accelerator. It permutes an RNS limb of 65,536 residues of 64 bits, moving slot i to slot g*i + (g-1)/2 mod N for an odd g, in two passes of 8,192 beats of 512 bits. Each pass is a lane permutation (a five-level Benes network), an 8x8 tile transpose through eight 128x64 SRAMs with skewed addressing, and a second lane permutation. The block is implemented flat as `erft_aut` on ASAP7 with M8 and M9 removed, at 943 ps (1.06 GHz). Release 1.2 adds the PROGRESS register, put into release 1.1's routed layout by a placement ECO. Release 1.3 adds `erft_aut_1200`, a grade of the same block at 833 ps (1.20 GHz), built from RTL in the same outline and pins. Release 1.4 is that grade rebuilt with spare cells in its base layers, so that a later fix can be made in metal alone, with STATUS.busy in step with STATUS.queue_level and the enable's reset bound set to one clk_core period.

<img src="runs/excerpts/028_final_small.png" width="300" alt="Routed erft_aut_1200 release 1.4: two rows of four SRAMs at the centre, entry logic west, exit logic east">

The picture is release 1.4's final layout, drawn by flow/scripts/layout_image.py from run 028's final DEF: the SRAM field at the centre, the entry logic on the west side and the exit logic on the east. runs/excerpts/final_small.png is release 1.2's final layout from run 018. runs/excerpts/018_eco_cells.png, drawn by the same script with --new-since, shows the cells that the ECO added: the count in the channel between banks 2 and 3 of the north row, the read and write decode under the AXI4-Lite pins on the north edge, and hold buffers.

## Release 1.4: spare cells, STATUS.busy and the enable's reset bound

Release 1.4 is the 1,200 MHz grade rebuilt from RTL with 34 groups of spare cells in its base layers, so that a fix of control or status logic after tape-out needs new metal only, and with two mends of release 1.3: STATUS.busy is formed from the same core cycle as STATUS.queue_level, and the SDC bounds rst_cfg_n by one clk_core period on its path to the enable synchronizer. Its ports, pin shapes and order, outline, SRAM field, clocks, modes and locked limits are release 1.3's, and signoff's frozen check holds it to release 1.3's final database (ports, pins, pin order, outline). The mainline flow builds it into build/erft_aut_1200_spares, and signoff/erft_aut_1200_spares.toml signs it off with the locked erft_aut_1200 limits.

Its figures come from run 028: `make -j3` in a fresh clone of commit 89735b1 with an empty build folder, which built release 1.4 from RTL to GDS, ran the sign-off, the own checks and the views, and rebuilt releases 1.1, 1.2 and 1.3 with their recorded final DEF hashes; and `make -j3` again in that clone at 3a66ccd, whose commits after 89735b1 change documents, records, signoff/pending and make targets that build nothing, so that every stage was kept and the sign-off, own checks and release check ran again (exit 0). The sign-off ended with SIGNOFF OPEN: 28 checks passed, and the routing check stands open as a tool row in signoff/pending. The block is not signed off: only SIGNOFF PASS is.

| Target | Specification | Release 1.3 (run 022) | Release 1.4 (run 028) |
|---|---|---|---|
| clk_core setup at SS | 833 ps, 28 ps uncertainty, 5% derate | +9.2 ps | +3.4 ps, cmd_desc[23] to the command queue's staged check; +24.5 ps at the output ports |
| Hold at SS, TT and FF | 8 ps uncertainty; the ECO aims at 8 ps | +6.0, +3.3, +0.3 ps | +14.6, +12.0, +9.1 ps, in func and shift |
| rst_cfg_n to the enable synchronizer | one clk_core period (release 1.4's SDC) | 218.1 ps, 593.2 ps of slack (timed in run 028 by tools/reset_enable_path.tcl; its SDC bounds it by 1,666 ps) | 239.7 ps, 572.6 ps of slack |
| Slew, capacitance | Liberty's limits | 0 pins over | 0 pins over |
| Clock-pin slew | at most 60 ps | 45.8 ps at TT | 40.7 ps at TT |
| Port registers near the mean arrival | within 41.65 ps | 27.1 ps | 29.8 ps at SS |
| Power at TT | 2.27 mW for each SRAM | 42.97 mW | 43.63 mW |
| Static IR drop | at most 2.5% per rail | 1.48% VDD, 2.12% VSS | 1.43% VDD, 2.11% VSS |
| SLVT share | at most 32% of cells | 4.3% | 5.4% (1,703 of 31,340 cells) |
| Cells placed, utilization | a figure | 29,676, 56.4% | 31,340 with 476 spares, 57.6% |
| SRAM clock lead (hold by skew) | at least 50 ps at FF | 59.6 ps | 60.9 ps (tools/clock_figures.tcl) |
| clk_core insertion and skew | none | 357.1 ps mean and 77.9 ps skew at SS (own script) | 353.8 ps mean and 86.6 ps skew at SS, 215.1 and 60.4 ps at FF (own script) |
| Limb cycles | at most 16,418 | 16,416 | 16,416 |
| Spares | about 40 groups within 20 um | none | 34 groups, 476 cells, reach 18.1 um |
| Drop-in | release 1.3's ports, pins, pin order, outline | | frozen passed, 0 changes |
| Equivalence | final = synthesis = RTL | equiv and rtl passed | equiv and rtl passed |
| DRC | no class of error beyond a stock block's | pass, all windows with cells drawn | pass on all 136 windows that hold cells: the default draw and 23 seeds (runs/excerpts/028_drc.txt) |
| Router violations | none | 0 | 0 after the route and ECO stages; route_drc 0 markers on the final layout |
| Coverage, mutants | 90%; 85% and 70% | 100%; 30 of 30 and 20 of 20 | 100% of lines and branches; 30 of 30 and 20 of 20 on the default draw and seeds 1 and 3, 29 of 30 and 20 of 20 on seed 2 |
| Scan | every flop in a chain | 5,177 flops in 8 chains | 5,244 flops (68 spares) in 8 chains, shifted in simulation |
| Views | read back within a stated tolerance | SDC equal, Liberty within 2.0 ps | written and read back, bad views failing as they must |

runs/excerpts/028_final_small.png is release 1.4's final layout, and runs/excerpts/028_spares.png draws its spare cells in red over the cell outlines, both by flow/scripts/layout_image.py from run 028's final DEF. runs/excerpts/028_signoff.txt holds the sign-off summary and its worst paths.

STATUS. busy is the command queue's level register ORed with the count of descriptors in flight, as they stand after the same clk_core edge, where it was a register loaded with the level before the edge. A STATUS read with queue_level non-zero now has busy 1: with a command taken on clk_core edge t into an idle unit, a read accepted on t + 1 gives 0x00 and from t + 2 on 0x11. The locked bench checks every STATUS read for it, and its queue run reads STATUS one to three clk_core edges after such a command; it fails on release 1.3's RTL and passes on release 1.4's.

Enable bound. constraints/erft_aut_common.sdc bounds the path from rst_cfg_n through the cfg reset synchronizer's clear and the AND with CTRL.enable to the enable synchronizer's first stage by one clk_core period, with its reason beside it, so the first stage takes the low enable on the first or second clk_core edge after the assertion and no descriptor starts after the third. The other rst_cfg_n paths keep the clk_cfg bound. `make reset_enable_path` times that path at SS on the final layouts of releases 1.1 to 1.4 under each one's own SDC.

Spares. The spares serve fixes of the command queue's checks, the request unit's row sequencing, the route unit's offset arithmetic, the register file's fields and flags, the output stage's skid buffer, count and completion, and the tile buffer's read addressing in the channels (doc/plan.rst, Release 1.4: spare cells; review rows E1 to E7).

- A group is 14 cells: 2 scan flops (SDFHx2), 2 NAND2x2, 2 NOR2x2, AOI22x1, OAI22x1, XOR2x2, 2 INVx2, BUFx3, and a TIEHI and a TIELO that hold every input. The flops' D is on the TIELO, every gate output is open, and each flop is on an ungated clock leaf (clk_cfg beside the register file, clk_core elsewhere) and in a scan chain.
- 34 groups, 476 cells, 70.9 um2: two rows of six in the north strip, a column of eight in the east strip, a 20 um lattice in the west and south strips, and one group at mid-height in each channel. Those of the control units' strips and the channels are SLVT, the rest LVT. One group stands within about 5 um of the PROGRESS count and one beside the command queue's ready register.
- flow/spares/groups.csv gives the groups, flow/scripts/spares.tcl places and fixes them after the power grid, and flow/spares/map.csv, written by tools/spare_map.tcl from run 028's final layout (its first line names the DEF's hash), gives each spare's master, place, orientation, clock, Vt and the worst setup slack at SS within 20 um.
- The spare check (flow/checks/spare_check.tcl, `make spare_check`, in `make checks` and CI) fails unless every spare is where the map says, unresized, tied, with open outputs, and each flop on a clock leaf and in a chain. On run 028's layout it printed 34 groups, 476 cells and a reach of 18.1 um (the farthest cell from a group), and it fails on a moved spare, a loaded output, a flop off its chain and a missing map.

Metal-only trial. `make metal_trial` (flow/scripts/metal_eco.tcl, outside CI and the release build) moves u_cmd_queue.ready_reg onto spare_N10_dff0 and two NOR2 and a buffer of its logic onto the group's spares, on a copy of the final database, and routes only the changed nets again over the others' wires. On run 028's layout, in the clone at 3a66ccd, it changed 11 nets and routed 13 in three attempts. signoff's frozen check with base_layers, ports, pins, pin order and outline gave 0 changes, with 0 cells added, removed, resized or moved; equiv and rtl passed, pairing the spare flop with ready_reg as a copy of it; route_drc found 0 markers and the GDS layer check passed (runs/excerpts/028_metal_trial.txt). base_layers compares cells by master and place (a renamed spare read 0 changes on run 024's layout), so a metal fix renames nothing. The trial is not released.

Release 1.3 is built from its release commit: `make release_13` writes commit 0cbfacf to build/release_1.3/src with git archive and runs that commit's own Makefile there. releases/final_def.sha256 holds the final DEF hashes of releases 1.1, 1.2 and 1.3, which run 028 gave, and of release 1.4 (8a1df491..., from run 028's layout). `make release_check` in run 028's clone at e8cd825, which rebuilt nothing, gave OK for all four. Run 029, `make -j3` in a fresh clone of release 1.4's commit 8759ce0 with an empty build folder, built release 1.4 again from RTL with the same final DEF hash, and gave OK for all four.

How to build each release from this checkout:

- Release 1.4: `make` builds it and signs it off, writes its views and rebuilds releases 1.1, 1.2 and 1.3 for `release_check`; `make gds`, `make signoff` and `make views` build parts of it.
- Release 1.3: `make release_13` builds it to GDS from its commit. Its own Makefile and sign-off configuration are in build/release_1.3/src, and were not run there for sign-off.
- Release 1.2 (and 1.1 under it): `make release_defs`, with `make release_signoff` and `make release_views` for its sign-off and views.

Closed in run 028: every sign-off check but the routing tool row, setup at the output ports included (+24.5 ps at SS, where the placement's fanout bound of 32 splits the output select net); hold at FF +9.1 ps against the ECO's aim of 8 ps; the frozen drop-in check against release 1.3; equiv and rtl; DRC on every window that holds cells; every own check on the final layout with its bad-input cases; the views written and read back; and the hashes of releases 1.1 to 1.3, with release 1.4's recorded. Release 1.4 is commit 8759ce0 (tag v1.4), which differs from 89735b1, where the layout was built, in documents, records, signoff/pending, the release hash list and make targets that build nothing.

Open:

- The routing tool row, as in releases 1.1 to 1.3 (DRT-0233, signoff 1.6d, tried again in runs 028 and 029). route_drc, the stand-in, read 0 markers.
- Setup at SS has 3.4 ps of margin, on the command path (cmd_desc[23] to the queue's staged check); release 1.3 had 9.2 ps, on dout_ready to the PROGRESS count. The ECO's hold repair set it. For 1 ps of hold at FF on cmd_desc[23] to error_event[2], it put an HB4xp67 on the port's net ahead of the input buffer that also feeds the staged check, which added 79.4 ps at SS to that path (+89.7 ps before the ECO, +3.4 ps after; `make eco_path_trace`, run 029, runs/excerpts/029_eco_path_trace.txt). The same repair with a setup margin of 20 ps, tried on a copy of the layout, left +15.0 ps of setup with the same hold (run 031, not kept). The layout stays as built.
- The spare check's coverage figures on run 028's layout: within 20 um of the farthest register of the route unit stands 1 group (3 spare flops), of the output stage 2 groups (2 flops) and of the tile buffer 1 group (2 flops), where a fix of 8 flops wants 4 groups. These are data registers at the field's edges.
- Mutants on release 1.4's RTL (run 028): 30 of 30 and 20 of 20 on the default draw and seeds 1 and 3, 29 of 30 and 20 of 20 on seed 2. Seed 2's survivor, number 27 here and 28 on release 1.3's RTL, is the copy of the ADDR_DONE constant that selects DONE's bits 31:16, which shows only past 65,535 completions. Release 1.1's mutant 22 survives on release 1.1's bench, as before.

## Release 1.3: the 1,200 MHz grade

Release 1.3 is commit 0cbfacf, tag v1.3. Its figures come from run 022: `make -j3` in a fresh clone of that commit, with an empty build folder, which built the grade from RTL to GDS, signed it off, ran the own checks and wrote the views, and rebuilt releases 1.1 and 1.2 beside it with their recorded final DEF hashes (exit 0, 152 minutes). The commits after 0cbfacf add `make drc_draws`, make the release check's bad-input case wait for both DEFs, and change documents and records; the grade's sources, constraints and stages are as at the tag.

The grade, `erft_aut_1200`, runs clk_core at 833 ps and clk_cfg at 1,666 ps at SS, for clusters of the faster bin. It is a drop-in for release 1.2: the same function (PROGRESS included), ports, pin shapes and pin order, outline and eight SRAMs, with its own synthesis, placement, clock tree and routing (doc/plan.rst, The 1,200 MHz grade; review rows G1 to G5). At its commit the mainline rtl/, tb/, model/, constraints/ and flow/ built it into build/erft_aut_1200, and signoff/erft_aut_1200.toml signed it off with the locked limits. It is now built from that commit by `make release_13`. The sign-off ended with SIGNOFF OPEN: 28 checks passed, and the routing check stands open as a tool row in signoff/pending. The block is not signed off: only SIGNOFF PASS is.

| Target | Specification | Measured (run 022) |
|---|---|---|
| clk_core setup at SS | 833 ps, 28 ps uncertainty, 5% derate | +9.2 ps (signoff), dout_ready to the PROGRESS count |
| Hold at SS, TT and FF | 8 ps uncertainty | +6.0, +3.3, +0.3 ps in func and shift (signoff) |
| Slew, capacitance | Liberty's limits | 0 pins over at any corner or mode |
| Clock-pin slew | at most 60 ps | 45.8 ps at TT |
| SRAM clock lead (hold by skew) | at least 50 ps at FF | 59.6 ps at FF on the final layout (tools/clock_figures.tcl) |
| clk_core insertion and skew | none | 357.1 ps mean and 77.9 ps skew at SS, 218.7 and 54.1 ps at FF (tools/clock_figures.tcl) |
| Port budgets | din 354, cmd 442, dout 376, AXI4-Lite 751 ps outside | met; port registers within 27.1 ps of the mean arrival (limit 41.65 ps) |
| First-beat latency, limb | at most 16 cycles; 16,418 cycles | 15 cycles (pipeline of release 1.2); 16,416 cycles |
| Power | 2.27 mW for each SRAM | 42.97 mW at TT on the workload |
| Static IR drop | at most 2.5% per rail | 1.48% VDD, 2.12% VSS |
| SLVT share | at most 32% of cells | 4.3% (1,285 of 29,676 cells) |
| Cells | at most 51,000 (locked limit) | 25,504 synthesized, 23,793 logic cells, 29,676 placed |
| Utilization | a figure | 48.32% at floorplan, 56.4% on the final layout |
| Drop-in | ports, pins, pin order, outline of release 1.2 | frozen passed with 0 changes against release 1.2's final database |
| Equivalence | final = synthesis = RTL | equiv and rtl passed |
| DRC | no class of error beyond a stock block's | every window that holds cells drawn and passing: the default draw and 20 seeds (runs/022) |
| Router violations | none | 0 after the route and ECO stages; route_drc 0 markers on the final layout |
| Coverage, mutants | 90%; 85% and 70% | 100% of 322 lines and 161 branches; 30 of 30 and 20 of 20 on the default draw and seeds 1 and 3, 29 of 30 and 20 of 20 on seed 2 (runs/019) |
| Scan | every flop in a chain | 5,177 flops in 8 chains, shifted in simulation |
| Views | read back within a stated tolerance | SDC equal to the constraints; Liberty within 2.0 ps of the flat block (+0.2 to +1.5 ps over the 48 port checks) |

runs/excerpts/021_final_small.png is the final layout, drawn by flow/scripts/layout_image.py from run 021's database, whose final DEF run 022 repeated byte for byte.

Closed in run 022: every sign-off check but the routing tool row, IR drop included; the frozen drop-in check; the own checks on the final layout with their bad-input cases; the views written and read back; releases 1.1's and 1.2's final DEFs rebuilt in the same make with their recorded hashes; DRC drawn on every window of the grade's layout that holds cells, and on all 17 windows that hold release 1.2's ECO cells.

Open:

- Hold at FF is +0.3 ps in sign-off, where the ECO's repair aims at 8 ps. The ECO routes a slow clock leaf of bank 0's capture clock again after its repair has timed hold on the old wires, and the launch at g_bank[0].capture[36] comes 9.6 ps earlier (runs/023). A delay cell on each endpoint that the repair left under its margin did not reach that path, and was dropped. A fix needs hold timed after the clock nets have their new routes.
- The routing tool row, as in releases 1.1 and 1.2. signoff 1.6d, tried again in run 022, stops with DRT-0233.
- Seed 2's mutant 28 survives on the grade's RTL, as on release 1.2's: it moves DONE's bits 31:16, which shows only past 65,535 completions.

Defects found after the release, mended in release 1.4 (release 1.3 stays as built):

- STATUS.busy lags STATUS.queue_level by one clk_core cycle. ERFT-AUT interface, Registers: STATUS bit 0 busy is "a descriptor is queued or in flight", and bits 6:4 queue_level are "descriptors waiting", and in this grade both fields count an accepted descriptor one clk_core cycle after its transfer. With a command taken on clk_core edge t into an idle unit with the enable low, a STATUS read accepted on edge t + 1 gives 0x00, on t + 2 gives 0x10 (queue_level 1 with busy 0) and from t + 3 on 0x11. After a core reset, with a command that waited through it taken on the first edge after, the read gives 0x12. Software that polls STATUS for busy 0 can take a unit with a queued descriptor for idle for one read. busy is a register loaded with the queue level from before the edge. The locked bench now fails on this RTL.
- The enable's reset bound. ERFT-AUT interface, Resets, rst_cfg_n: "The core sees the enable low within three clk_core cycles of the assertion, so no further descriptor starts until CTRL.enable is written again." Release 1.3's SDC bounds every path from rst_cfg_n by one clk_cfg period (1,666 ps, two core periods), which allows a start on the fourth clk_core edge after the assertion, and its comment claims the three cycles. On release 1.3's final layout at SS, the path from rst_cfg_n to the enable synchronizer's first stage arrives at 218.1 ps, 593.2 ps inside one clk_core period (`make reset_enable_path`, run 028), so the layout holds the rule, though its constraints do not require it.

## Release 1.2 targets and results

The figures are release 1.2's, from run 018: `make` in a fresh clone at commit fc1e2a7, the release commit (tag v1.2). Run 017 holds the trials that led to it. The sign-off ended with SIGNOFF OPEN: 28 checks passed, and the routing check stands open as a tool row in signoff/pending (see Release 1.1). The block is not signed off: only SIGNOFF PASS is. Release 1.1's figures are in runs/016.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS | 943 ps, 28 ps uncertainty, 5% derate | +20.5 ps (signoff), on dout_ready to the PROGRESS count; +21.5 ps in the flow's own extraction | 018 |
| Hold at SS, TT and FF | 8 ps uncertainty | +8.1 ps SS, +12.7 ps TT, +8.0 ps FF, in func and shift (signoff); +8.1 and +8.0 ps at SS and FF in the flow's own extraction, where the ECO aims at 8 | 018 |
| Slew, capacitance | Liberty's limits | 0 pins over at any corner or mode | 018 |
| Clock-pin slew | at most 60 ps | 48.0 ps at TT | 018 |
| SRAM clock lead (hold by skew) | at least 50 ps at FF | 63.6 ps FF, 97.0 ps SS at the clock-tree stage (estimate, typical-only SRAM view) | 015 (the clock tree of 016 and 018) |
| Port registers near the mean arrival | within 47.2 ps (signoff) | 29.8 ps at SS | 018 |
| Global-route overflow | none | 0 on M2 to M7 | 016 |
| Router violations | none | 0 after release 1.1's route and ECO stages, and after the PROGRESS ECO, which routed 235 of 30,600 nets again; 0 markers from the router's checker on the final layout (route_drc, 886 s) | 018 |
| First-beat latency | at most 17 cycles | 15 cycles | bench, every run |
| One limb, both passes | at most 16,418 cycles | 16,416 cycles | bench test=workload |
| Power | with 2 mW for each SRAM | 37.77 mW at TT on the workload, 16.1 mW of it in the SRAMs | 018 |
| Static IR drop | at most 2.5% per rail | 1.32% VDD (9.2 mV), 1.95% VSS (13.7 mV) | 018 |
| Utilization | 48% at floorplan | 48.05% at floorplan, 56.0% on the final layout | 016, 018 |
| Outline | 1.2 aspect; die area fixed at RTL freeze | core 98.172 x 117.720 um (aspect 1.1991), die 12,508.1 um2, unchanged by the ECO | 018 |
| SLVT share | at most 32% of cells | 4.5% (1,338 of 29,437 cells) | 018 |
| Layers | M1 to M7 | no shape on V7, M8, V8 or M9 in the GDS | 018 |
| DRC | no class of error beyond a stock block's | pass on the default draw of windows | 018 |
| LVS | as the kit allows | pass (metal traced to the cells' pins; the kit has no LVS deck) | 018 |
| Coverage | 90% of lines and branches | 100% (315 lines) and 100% (159 branches) | 018 |
| Mutants | 85% of all, 70% of control | 30 of 30 and 20 of 20 (default draw and seeds 1 and 3); 29 of 30 and 20 of 20 on seed 2 | 018 (default draw), 017 (seeds) |
| Cells | at most 51,000 (locked limit) | 25,440 synthesized, 23,734 logic cells; 29,437 placed at the end | 018 |
| Scan | every flop in a chain, every scan input timed | 5,122 flops in 8 chains, shifted in simulation; 0 of 5,122 scan inputs without a hold check in func or shift | 018 |
| Hand-off views | read back within a stated tolerance | SDC equal to the constraints; Liberty within 2.0 ps of the flat block (-0.2 to +1.5 ps against it over the 48 port checks) | 018 |

## Releases

A tag is not kept in every clone, so each release is named by its commit too.

| Release | Tag | Commit | Run | Content |
|---|---|---|---|---|
| 1.0 | v1.0 | 8a9d6c2 | 012 | first signed-off layout (SIGNOFF OPEN, routing tool row); the ECO stage routed every signal wire again |
| 1.1 | v1.1 | 1d9e3da | 016 | the ECO stage routes only the nets that its repair changed |
| 1.2 | v1.2 | fc1e2a7 | 018 (017 for the trials) | the PROGRESS register, put into release 1.1's layout by a placement ECO |
| 1.3 | v1.3 | 0cbfacf | 022 (019 to 021 and 023 for the trials) | the 1,200 MHz grade erft_aut_1200, built from RTL in release 1.2's outline and pins |
| 1.4 | v1.4 | 8759ce0 | 028, and 029 at the commit itself (024 to 027 for the candidate and trials) | the grade with spare cells in its base layers, STATUS.busy in step with STATUS.queue_level, and the enable's reset bound of one clk_core period |

## Release 1.2

Release 1.2 adds PROGRESS at 0x10, which counts the output beats of the oldest descriptor not yet completed, so that the cluster's driver can tell a slow job from a stalled one (doc/interface.rst, Completion and progress, and review rows P0 to P5 in doc/design_review.rst). The change came after RTL freeze, and it went into release 1.1's routed database by a placement ECO, since the block has no spare cells (doc/plan.rst, Release 1.2).

- releases/1.1 builds release 1.1 and then release 1.2 (`make release_defs`, or `make -f releases/1.1/Makefile` for its sign-off and views). Release 1.1's final DEF has SHA-256 0ad78c539a2233d0888f0a4881286a16df152ddf035e6e0c0af639eede5c31eb (runs 016, 018 and 020) and release 1.2's fc324d5a84b9463f120eb5192d9c808214ecba8d4e560a77b9c3e6a4be5aa597 (runs 018 and 020), both in releases/final_def.sha256.
- The RTL and bench change are releases/1.1/eco/progress/rtl.patch and bench.patch, applied to a copy under build/progress/src. The ECO's sign-off configuration, signoff/erft_aut_progress.toml, reads that copy and has a [frozen] table against release 1.1's final database.
- The change alone, releases/1.1/eco/progress/aut_progress_patch.sv, synthesized to 128 cells. Its patch.tcl splices it in by register and port names, places it in free sites with every start cell locked, puts its 16 flops on ungated clk_core leaves and into the nearest clk_core chain, and release 1.1's ECO stage repairs hold and routes the changed nets over the others' wires.

| Frozen figure (signoff) | Value |
|---|---|
| cells_added | 159 (128 of the change, 31 hold buffers) |
| cells_removed | 0 |
| cells_resized | 0 |
| cells_moved | 0 |
| nets_rerouted | 235 of 30,600 |

The frozen check passed on ports, pins, pin order, outline and placement with no exception. equiv proved the final netlist equal to the synthesis of the whole changed RTL, and rtl proved it equal to the changed RTL. The change's worst paths are +24.5 ps setup at SS (dout_ready to the count) and +12.5 ps hold at FF (the count's scan path) in the flow's extraction (runs/018).

Closed: every sign-off check of release 1.2 apart from the routing tool row, the frozen check, equivalence with the changed synthesis and RTL, every own check on the final layout with its bad-input case, the views read back, and hold at FF +8.0 ps against the 8 ps aimed at.

Open:

- Routing, as in release 1.1 (below). The stand-in, flow/checks/route_drc.tcl, gave 0 markers on release 1.2's final layout. On run 017's fourth trial it found 18 that the ECO's check of each splice had passed over, where held M2 wires ended beside new cells. The ECO's check now counts markers that name a new cell, for release 1.2 alone, since release 1.1's stage keeps the rule that rebuilt its layout.
- Mutant 28 of seed 2 survives. It moves DONE's bits 31:16 to the ERROR word, which shows only once DONE passes 65,535, about 5.4e8 cycles of traffic, far beyond the bench's 40 s (runs/017).
- Release 1.1's survivor, mutant 22 of seed 2, moves DONE's bits 31:7 and shows from 128 completions. Release 1.2's bench reaches 139 and fails on that change in its bits 15:7 (runs/017), but release 1.1's bench (releases/1.1/tb) does not, so the mutant still survives there.
- The bench allows any bits of PROGRESS, and zeros, on a read accepted on the edge after which rst_core_n was asserted, where the interface gives the count itself. That check is looser than the specification.
- DRC over the whole die. On release 1.2's layout the default draw and seeds 305, 307, 310, 311 and 340 drew and passed all 17 windows that hold the ECO's cells, and 98 of the die's 143 windows in all (runs/022). The other windows were not drawn on this layout; run 016's draws checked 141 of the 143 on release 1.1's, before the ECO rerouted 235 nets.
- Setup at SS fell from +32.5 ps to +20.5 ps in sign-off, on the new path from dout_ready to the count, whose cells lie about 60 um from the port.

Defects found after the release (release 1.2 stays as built):

- STATUS.busy lags STATUS.queue_level by one clk_core cycle. ERFT-AUT interface, Registers: STATUS bit 0 busy is "a descriptor is queued or in flight", and bits 6:4 queue_level are "descriptors waiting". With a command taken on clk_core edge t into an idle unit with the enable low, a STATUS read accepted on edge t + 1 gives 0x10 (queue_level 1 with busy 0), and from t + 2 on 0x11. Software that polls STATUS for busy 0 can take a unit with a queued descriptor for idle for one read. busy is a register loaded with the queue level from before the edge (releases/1.1/rtl/aut_request.sv). Release 1.4's bench, built against this RTL by `make old_release_bench` (run 030), fails its queue run at 0.943 ns on that read alone: "STATUS read on edge 99495 gave 00000010, queue_level without busy". Release 1.4 mends it.
- The enable's reset bound. ERFT-AUT interface, Resets, rst_cfg_n: "The core sees the enable low within three clk_core cycles of the assertion, so no further descriptor starts until CTRL.enable is written again." The SDC (releases/1.1/constraints) bounds every path from rst_cfg_n by one clk_cfg period (1,886 ps, two core periods), which allows a start on the fourth clk_core edge after the assertion. On release 1.2's final layout at SS, the path from rst_cfg_n to the enable synchronizer's first stage arrives at 265.1 ps, 658.1 ps inside one clk_core period of 943 ps (`make reset_enable_path`, run 028), so the layout holds the rule, though its constraints do not require it.

## Release 1.1

Release 1.1 is the block as run 016 built it: the RTL, testbench, reference model, constraints and flow now kept in releases/1.1, the routed layout in build/erft_aut/final (final.gds, final.odb, final.def, final.spef), and the hand-off views in build/erft_aut/views (abstract LEF, netlists with and without supplies, Liberty for SS, TT and FF with an early view each, SPEF, and plain SDC for func and shift). doc/integration.rst says what the chip and the cluster must provide around it. The tag v1.1 marks the release commit, 1d9e3da, which differs from run 016's commit fb7ef74 in the views' Liberty session (commit 2276ae8, with which run 016 wrote its views), in one gcell-grid procedure shared by the ECO check and the router's DRC check (commit d8ecef7, which gave the same markers on run 015's first splice and 0 on run 016's final layout), and in documents and run records. A `make` at the tag runs the ECO stage again, since its check's script changed. Release 1.0 (tag v1.0, commit 8a9d6c2, run 012) routed every signal wire again in its ECO stage. In 1.1 the ECO stage keeps the routed wires: a scratch session routes only the nets that the repair changed, and the clock nets with a pin over 57 ps, while it holds every other net's wires, and the router's checker reads each result (runs/014 to 016). The sessions after the route read the SDC after the routed parasitics, so that the port budgets' reference register is picked on the routed wires, as in sign-off (run 015).

Closed: every sign-off check apart from the routing tool row, every own check on the final layout with its bad-input case, the views read back, the outline fixed at RTL freeze, timing of every scan input in shift, and the incremental ECO (834 of 30,441 nets routed again, 0 router violations, hold at FF +7.2 ps in the flow's extraction and +7.6 ps in sign-off against the 8 ps aimed at).

Open, in release 1.2 too:

- Routing (signoff/pending, tool row). signoff's routing check stops with DRT-0233 (V9 does not have any vias) on the seven-metal technology LEF; signoff 1.6d, tried again in runs 015 and 016, stops the same way. The specification's setup removes M8, M9, V7 and V8 and changes nothing else, so V9 and Pad stay above M7 with no via left to M7. The same LEF crashes the detailed router in track assignment, so the route and ECO stages route on a run-time copy without V9 and Pad. The stand-in is flow/checks/route_drc.tcl, the router's own checker on the final layout read into that copy: 0 markers in run 016. It checks the die as one tile on one thread, about 13 minutes, since its default tiling reports false markers along the tile edges (145 on run 008's layout with the 570 nm grid, a different 127 with a 600 nm grid, 0 as one tile). The other parts of the routing check (opens, shorts, wires inside the die) passed.
- DRC over the whole die. The default draw and run 013's 23 seeds of signoff's drc, all passing, covered 141 of the die's 143 windows of run 016's layout. Windows (5,4), x 46.6 to 55.9 um and y 37.6 to 47.0 um, and (7,11), x 65.2 to 74.5 um and y 103.3 to 112.6 um, were drawn by none of them, so the deck has not run on them.
- The stages up to the route read the SDC before their parasitics, so placement, the clock tree and the global route judge the input ports against a reference register picked on estimated or no wires; the ECO stage and later judge them as sign-off does (run 015). The grade's global-route stage reads the SDC again on its estimated wires.
- The route stage lays leaf clock nets on the signal layers (M2 and up), though the clock layers are set to M4 to M7: 607 of 746 clock nets had global-route guides mostly on M1 to M3 in run 014's trial. One leaf net, on M2 and M3 alone, read 72.3 ps at SS at its pins after the route stage in runs 015 and 016, and the ECO stage routes such nets again. The grade's work found the cause: this OpenROAD's global router gives the clock layers only to clock nets with no register clock pin (grt::GlobalRouter::isNonLeafClock), so every leaf net takes the signal layers, and it has no layer range for one net (doc/plan.rst, The 1,200 MHz grade).
- The ECO stage's branch for a pin left without access (DRT-1231) has never run and has no bad-input case.
- One mutant of seed 2 survives, bit 0 of the DONE register's address constant (run 010). Every read of every run returns the model's word with it on, and signoff's proof ran out of time without a verdict.
- The Liberty views read 0.2 to 1.5 ps more slack than the flat block at the ports in run 016, and from 0.2 ps less to 1.5 ps more in run 018, within the 2.0 ps tolerance, and the reset bounds and scan ports are not judged in them. Their session reads the SDC before the parasitics: with the SPEF read first, the clock-to-output arcs at the two lightest loads took the value at the SDC's own 4 fF load, and the check failed at SS on output hold by 0.7 to 1.1 ps over its tolerance (run 016). Why the order changes those arcs was not found.

Defects found after the release (release 1.1 stays as built), the same two as in release 1.2, with the rules quoted there: a STATUS read accepted on the clk_core edge after a command is taken into an idle unit gives 0x10, queue_level 1 with busy 0, and 0x11 from the edge after (release 1.4's bench on this RTL, `make old_release_bench`, run 030, fails its queue run on that read, and on the PROGRESS reads that release 1.1 lacks); and the SDC's clk_cfg bound on rst_cfg_n (1,886 ps) allows a start on the fourth clk_core edge after the assertion. On release 1.1's final layout at SS the path from rst_cfg_n to the enable synchronizer's first stage arrives at 264.5 ps, 658.7 ps inside one clk_core period of 943 ps (`make reset_enable_path`, run 028), so the layout holds the three-cycle rule, though its constraints do not require it.

## Outline and RTL freeze

RTL freeze is declared at commit 01fbe18, the last change to rtl/ and tools/. Release 1.1's RTL, now in releases/1.1/rtl, has not changed since. A later RTL change needs a reason from a report, a review row or a failing test, and CI runs coverage on every change. Release 1.2 changes the RTL after freeze for one reason: the cluster's driver polls each unit to tell a slow job from a stalled one, and DONE moves only once in 8,192 beats or more (review row P0). The change is releases/1.1/eco/progress/rtl.patch, from commit e8c58d2, applied to a copy of release 1.1's sources.

The grade's rtl/ starts from release 1.2's function (the patch folded in, commit 051cff8) and has one change of its own, in aut_cmd_queue (commit 2cac729, review row G2). Its report is runs/excerpts/019_retime.txt: on release 1.2's layout under the grade's clocks, cmd_desc and cmd_valid to the queue fail setup at SS on 88 endpoints, by up to 20.7 ps, on a path that was already all SLVT at 943 ps. The check stays on the handshake edge and the checked word enters the queue on the next edge. The locked bench passes with it (runs/019), and signoff's equiv and rtl judge the grade's layout against its own synthesis and RTL in the grade's sign-off run.

The outline was sized for 48% starting utilization (cells, taps and the eight SRAMs over the core) at an aspect of 1.2 (doc/plan.rst, Size), and is now fixed as numbers in flow/pnr.mk, which the floorplan check holds:

| | Width | Height | Area |
|---|---|---|---|
| Die | 102.492 um | 122.040 um | 12,508.1 um2 |
| Core | 98.172 um | 117.720 um | 11,556.8 um2 |

The core's height is 1.1991 times its width. The utilization measured on it is 48.05% at the floorplan (3,227.1 um2 of cells, 78.4 um2 of taps, 2,247.2 um2 of SRAM) and 55.9% on the final layout of run 016.

## Targets of the Makefile

| Target | What it does |
|---|---|
| `make` | `signoff`, `views` and `release_check` |
| `make signoff` | release 1.4 to GDS, `signoff run signoff/erft_aut_1200_spares.toml --record` with every check, and the own checks on its final layout with their bad-input cases; fails on SIGNOFF FAIL or ERROR or on any own check. Its frozen check reads release 1.3's final database, which `release_13` builds |
| `make views` | release 1.4's abstract LEF, netlists with and without supplies, Liberty for SS, TT and FF (each corner in its own session, with an early view), the SPEF and plain SDC of both modes, in build/erft_aut_1200_spares/views; then reads every view back and runs the bad-view cases |
| `make synth`, `floorplan`, `pdn`, `spares`, `place`, `cts`, `grt`, `route`, `eco`, `gds` | one stage of release 1.4 and those before it; a stage runs again only when the checksums of its inputs or its settings change |
| `make release_check` | rebuilds releases 1.1 and 1.2 from releases/1.1 and release 1.3 from its commit, builds release 1.4 to GDS, and checks the four final DEFs against releases/final_def.sha256, after a changed list has been seen to fail |
| `make release_13` | release 1.3 from commit 0cbfacf (git archive into build/release_1.3/src), with that commit's own Makefile, into build/release_1.3 |
| `make spare_check`, `spare_check_cases`, `spare_map`, `spare_image` | the spare check on `CHECKS_ODB` against flow/spares/map.csv, with its bad layouts; the map written from the final layout; the final layout's picture with the spares drawn over it |
| `make metal_trial` | the metal-only trial on a copy of release 1.4's final database, judged by signoff's frozen (base_layers), equiv and rtl, route_drc and the GDS layer check |
| `make release_signoff`, `release_views` | release 1.2's sign-off and views, as release 1.2 built them (`make -f releases/1.1/Makefile signoff_base` and `views_base` serve release 1.1) |
| `make retime_release` | release 1.2's final layout timed under the grade's constraints at SS and FF, with the failing endpoints counted by class of path |
| `make reset_enable_path` | the path from rst_cfg_n to the enable synchronizer's first stage on the final layouts of releases 1.1 to 1.4, timed at SS under each one's own SDC against one clk_core period (tools/reset_enable_path.tcl); builds nothing |
| `make old_release_bench` | release 1.4's bench built by Verilator against the RTL of releases 1.1 and 1.2 (with tests/cases/icg_cell_model.sv for the clock gate cell) and run once with its queue run's plusargs at 0.943 ns; prints each run's ERROR lines and verdict, and fails when a build or a run gives no verdict; builds no layout |
| `make eco_path_trace` | the worst setup path at SS and the three worst hold paths at FF from one input port (TRACE_FROM, cmd_desc[23] by default) on release 1.4's routed layout before the ECO and on its final layout, with the ten worst setup endpoints of each, each corner in a session of its own (tools/eco_path_trace.tcl); builds nothing, and fails on a port that does not exist |
| `make clock_figures`, `ir_estimate` | insertion delay, skew and SRAM clock lead on the final layout, one corner a session (tools/clock_figures.tcl); the static IR estimate at TT on the placed database (flow/scripts/ir_estimate.tcl) |
| `make drc_draws` | signoff's drc check for each seed of `DRC_SEEDS`, each in its own folder, and the windows that hold cells and that no draw checked, with the whole sign-off's default draw (tools/drc_windows.py); fails on a failing draw or a window left |
| `make checks` | scan shift through every chain, scan-input timing in func and shift, four-state reset, GDS layers, SLVT share, the floorplan check, the router's DRC check and the spare check, on `CHECKS_ODB` (release 1.4's placed design by default) |
| `make ci` | the test command below |

`build/` may be a link to a cache folder; a stage whose inputs are unchanged is not run again. From a clean checkout, release 1.2's `make` took 129 minutes in run 018.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the grade, with release 1.2's function, one module per file; rtl/models/ holds the SRAM macro's behavioural model |
| tb/ | self-checking top-level testbench and scratchpad model (release 1.2's bench, locked) |
| model/ | reference model of both passes, self-checked against the direct map |
| constraints/ | the grade's SDC for the func and shift modes |
| flow/ | release 1.4's platform setup, ORFS synthesis settings, own Tcl stages (floorplan to ECO, final, views), the project's own checks, and flow/spares/ with the spare groups and the generated spare map |
| releases/1.1/ | release 1.1's sources, bench, model, design JSON, SDC, stage settings, scripts and checks, with release 1.2's ECO (releases/1.1/eco/progress), as they built both releases; never edited for the grade. releases/final_def.sha256 holds their final DEFs' hashes |
| signoff/ | sign-off configurations of releases 1.1, 1.2 and 1.4 and of the metal-only trial, locked limits, pending items (release 1.3's is in its commit) |
| doc/ | plan, interface, integration notes, design review |
| runs/ | run table, run records, report excerpts and pictures |
| tools/ | generator of the Benes route table, the map of the windows that signoff's drc drew, the re-timing of a layout by class of path, clock figures, the generator of the spare map, and the timing of the reset-to-enable path |
| tests/cases/ | bad inputs for the project's own checks |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and `patch`. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Test command

```
make ci
```

This runs, for releases 1.1 and 1.2, the reference model's self-check and `signoff run --only lock,design,bench,coverage,mutants` (signoff/erft_aut.toml and signoff/erft_aut_progress.toml, from releases/1.1). For release 1.4 it runs the same function checks (signoff/erft_aut_1200_spares.toml), the flow through placement with the floorplan check and its cases, the stage guards' bad-input cases, the project's own checks (scan shift, four-state reset, SLVT share and figures, the spare check) and the bad-input cases of every own check, and `signoff run --early` on the placed database. `.ci/run` installs what is missing and calls it. The clock-path slew script that the specification asks for when the SDC sets a clock-path transition is not written, since neither SDC sets one.
