009 make signoff from a clean checkout
======================================

A fresh clone of commit 8aabab3 in a folder of its own, with an empty build folder, ran ``make signoff`` at 6 threads for the stages, 8 for detailed routing and 8 for signoff. It started at 03:20 and had the GDS at 04:03, after synthesis (23 s), floorplan, grid, placement (2 min), clock tree (4 min), global route (2.5 min), detailed route (15 min), ECO (17 min) and the final stage.

Every stage figure equals run 008's: global route 266,366 um with overflow 0, 0 router violations after the route and after the ECO, 374 cells from the ECO, and after the final extraction setup +17.6 ps at SS and hold +1.2 ps at FF. The final layout is the same as run 008's at the same thread counts.

Sign-off
--------

``signoff run signoff/erft_aut.toml --record``, every check:

    SIGNOFF OPEN erft_aut (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the routing tool row (DRT-0233 on the seven-metal LEF). The figures equal run 008's: setup +37.0 ps, hold +1.2 ps at FF, 37.70 mW, IR drop 1.32% on VDD and 1.96% on VSS, DRC clean on 36 of 143 windows, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20, gate-level simulation 24 of 24.

Own checks
----------

At 8aabab3 the scan shift simulation, the four-state reset simulation, the GDS layer check and the SLVT share passed, and the floorplan check failed on every scan chain: the fix that traces chains through HB delay cells (commit d4c3574) came after that commit. The clone was then brought to commit ac7e49a, which adds that fix and the floorplan check's bad-input cases to ``make signoff``, and ``make signoff`` ran again. No stage ran again, since no stage's inputs had changed; the signoff run and every own check ran in full. Its outcome is below.

The second ``make signoff`` (summary in excerpts/009_make_signoff.txt) gave the same SIGNOFF OPEN verdict with 27 checks passed and the routing tool row open, and every own check passed on the final layout:

- scan shift: 8 chains, 5,106 flops, 1,465 shift cycles, no wrong bit and no SRAM collision;
- four-state reset: no unknown control output in 77 samples after both resets;
- GDS layers: no shape on V7, M8, V8 or M9;
- SLVT share 4.4% (1,300 of 29,242 cells), utilization 55.8% of the core;
- floorplan check: utilization at floorplan 48.05%, core 98.172 x 117.720 um (aspect 1.1991), SRAM orientations and placement, pin sides, eight chains with all 5,106 flops, each on one clock and none ending on a synchronizer.

Each own check then failed on its bad input as it must: scan shift with scan_en low, the reset simulation with a lost reset, the GDS check on a shape on M8, on a truncated GDS and on a missing one, the SLVT share at 42%, the floorplan check on an SRAM turned to R90 and on a port moved off its edge. The target ended with exit status 0.
