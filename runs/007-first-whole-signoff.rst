007 First whole sign-off
========================

``signoff run signoff/erft_aut.toml`` with every check, both modes and SS, TT and FF, on a routed block built with the clock-tree and global-route stages of commit cb21bcb (clock-tree nets named apart from their buffers, slew repair in the first global-route round). The ECO stage of that commit did not run on this layout: final.tcl read the route stage's DEF. The flow's own extraction read setup +14.6 ps at SS and hold -1.2 ps at FF on 3 endpoints. The run took 10 minutes on 8 cores. The summary lines are in excerpts/007_signoff_whole.txt.

Verdict: SIGNOFF FAIL, 21 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl
     - pass
     - 23,614 cells of the 92,000 that the limits allow; gate-level simulation 24 of 24
   * - placement, grid, macros, corners, clocks, sdc, exceptions, constrained
     - pass
     -
   * - drc
     - pass
     - the deck ran on 36 of the die's 143 windows; 18,494 markers lie in 15 rules that stock blocks break too, and are not judged
   * - lvs
     - pass
     - metal and vias traced to the cells' pins; the kit has no LVS deck
   * - power
     - pass
     - 37.64 mW with 2 mW for each SRAM
   * - ir
     - fail
     - 3.36% on VDD (23.5 mV) and 2.85% on VSS (20.0 mV), against 2.5%
   * - slack
     - open
     - setup +34.2 ps; hold -1.2 ps at FF, 4 endpoints in func and 3 in shift
   * - electrical
     - open
     - slew: 29 pins over 0.32 ns at SS and TT, 38 at FF, worst 0.3465 ns at FF on _23037_/B
   * - parasitics
     - fail
     - nothing fails under the pending row any more: the clock-tree nets now have parasitics
   * - routing
     - open
     - tool row: the checker stops with DRT-0233 (V9 does not have any vias)
   * - structure
     - fail
     - axil_bresp[0] and axil_rresp[0] are constant and were not listed
   * - crossings
     - fail
     - 47 crossings with no entry, nearly all between clk_core and clk_cfg
   * - record
     - error
     - runs/signoff.csv had no row

Diagnosis and fixes, all in commit fcb9fd2 unless named:

- IR drop. The drop by distance from the nearest bump has a median of 6 to 9 mV and a 99th percentile of 9 mV on VDD and 14 mV on VSS, so the grid above M5 is sound and the misses are local. The worst VDD pins all lie on the rail at y = 22.95 um, the last row under the SRAM field, between x = 46.4 and 49.8 um, where clock buffers for the SRAM write gates cluster. The current file shows via stacks from M2 to M5 at y = 22.41 um and below, and none on that rail: the SRAM grid's halo of 1.08 um above and below removed the core grid's M5 over a row that the placement halo of 0.54 um leaves open. The worst VSS pins lie on rows beside the field's west edge (x = 15 to 17 um), whose nearest VSS strap on M5 stands at x = 13.26 um. Fix: the SRAM grid's halo equals the placement halo, and the core grid's M5 straps stand every 2.7 um per net instead of 5.4.
- Slew and hold: the ECO stage of commit cb21bcb was tried on this routed database. Its repair added or changed 340 cells (hold margin 8 ps at SS, TT and FF, slew margin 10%). A detailed route over the kept wires, with only the changed nets unrouted, read 838,443 violations in its first pass and stopped in the fourth with DRT-0255 (no path for a net at the die's west edge). The stage now removes every signal wire and routes the block again from a new global route.
- Crossings: clk_cfg is divided by two from clk_core's source, so the configuration declares the two clocks related, and lists the two reset synchronizers for func. Structure: the two response bits are listed with their reason. Both checks pass on this layout with those entries (``--only crossings,structure``).
- The parasitics row is removed from signoff/pending, and the whole run is recorded with ``--record``.
