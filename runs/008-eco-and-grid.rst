008 Grid fix and ECO stage: whole sign-off with only the tool row open
=====================================================================

The flow from the netlist to GDS with the power grid of commit fcb9fd2 and the ECO stage of commit a3c01cd, in its own work folder, at 6 threads for the stages and 8 for detailed routing. ``make all`` then ran the whole signoff with ``--record``, the project's own checks on the final layout, their bad-input cases and the hand-off views. The signoff summary is in excerpts/008_signoff_whole.txt, the worst paths in excerpts/008_worst_paths.txt, the ECO's figures in excerpts/008_eco.txt and the global route's overflow table in excerpts/008_grt_overflow.txt, with its M6 map over the SRAM field in excerpts/008_grt_congestion.png.

Stages
------

Placement and the clock tree came out as in runs 002 and 003, since the grid change touches neither: 25,896 placed cells, WNS +29.1 ps; after the tree, setup +7.7 ps at SS, hold +3.5 ps at FF, and the SRAM clocks 99.4 ps ahead at SS and 62.9 ps at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - global route
     - overflow 0 on M2 to M7, wire length 266,366 um, setup +3.6 ps, hold +5.0 ps; 269 cells from repair, with slew repaired in the first round
   * - detailed route
     - 0 router violations, 926 s
   * - ECO, before
     - setup +14.4 ps at SS; hold +8.4 ps SS, +6.6 ps TT, -2.4 ps FF on 3 endpoints; 49 pins over the slew limit
   * - ECO, repair and route
     - 3 slew buffers and 371 hold buffers (margin 8 ps); every signal wire removed and the block routed again: 11,762 violations after the first pass, 0 after the seventh, 940 s
   * - ECO, after
     - setup +21.9 ps at SS; hold +15.9 ps SS, +10.2 ps TT, +1.1 ps FF; 0 slew misses
   * - final extraction
     - setup +17.6 ps at SS; hold +12.4 ps SS, +1.2 ps FF

The hold margin of 8 ps was met before the second route and shrank to 1.1 ps at FF on the new wires.

Sign-off
--------

Verdict: SIGNOFF FAIL, with 25 checks passed. The only fails were the hold and slew rows in signoff/pending, under which nothing failed any more. Those rows were removed in commit 8aabab3, which leaves the routing tool row as the one open item.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (run 007)
     - After (run 008)
   * - ir
     - VDD 3.36%, VSS 2.85%
     - VDD 1.32% (9.23 mV), VSS 1.96% (13.7 mV), against 2.5%
   * - slack
     - hold -1.2 ps at FF
     - setup +37.0 ps at SS; hold +12.4 ps SS, +7.9 ps TT, +1.2 ps FF, the same in shift
   * - electrical
     - 29 to 38 pins over 0.32 ns
     - 0 pins over
   * - structure, crossings
     - fail
     - pass
   * - parasitics
     - stale pending row
     - pass
   * - routing
     - tool row (DRT-0233)
     - tool row (DRT-0233)
   * - power
     - 37.64 mW
     - 37.70 mW, of which 16.1 mW is the eight SRAMs at 2 mW and 7.3 mW the clock
   * - drc
     - pass
     - pass on 36 of 143 windows; 26,363 markers in the 15 rules that stock blocks break too
   * - clocks
     - pass
     - clock-pin slew 56.0 ps at TT (at most 60), port-register skew 28.1 ps at SS (at most 47.2)

Lock, size, structure, grid, design, macros, equivalence, parasitics, placement, corners, crossings, bench, coverage (100% of lines and branches), LVS, power, exceptions, clocks, constrained, SDC, IR, DRC, RTL, mutants and gate-level simulation (24 of 24) passed.

Own checks
----------

The scan shift simulation of the final netlist passed on all eight chains (5,106 flops, 1,465 shift cycles, the SRAM model's collision check on). The four-state reset simulation found no unknown control output after reset, and the GDS has no shape on V7, M8, V8 or M9. The SLVT share is 4.4% (1,300 of 29,242 cells), and the utilization is 55.8% of the core on the final layout, against 48.05% at the floorplan.

The floorplan check failed on the final layout, on every chain: it traced scan_in through BUF and INV cells only, and the repairs had put HB delay cells on the scan inputs. Commit d4c3574 lets the trace follow HB cells, and the check then passes on the final layout with all 5,106 flops in eight chains. The bad-input cases of every own check failed as they must.
