006 First sign-off of the routed layout: layout and timing groups
=================================================================

`signoff run signoff/erft_aut.toml --only timing` and `--only placement,macros,grid,routing,antenna` on the final database and GDS of run 005 (commit 4f5089f). The function, logic and deck groups, power and IR were not run in this session. The summary lines are in excerpts/006_signoff_partial.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - placement, grid, macros
     - pass
     - die 12,508 um2, core 11,557 um2, cell area 4,106.7 um2
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - routing
     - error
     - DRT-0233, V9 does not have any vias
   * - corners, clocks, sdc, exceptions, constrained
     - pass
     - clock-pin slew and port registers within their limits in both modes at every corner
   * - slack
     - fail
     - setup +26.5 ps; hold -6.6 ps at FF (17 endpoints), -5.0 ps at TT (3)
   * - electrical
     - fail
     - 153 pins over 0.32 ns at SS, worst 0.374 ns
   * - parasitics
     - fail
     - 230 nets without parasitics, all clock_delay nets

Diagnosis, in order of the next work:

- The routing check runs the router's checker on the platform's technology LEF, which keeps V9 and Pad once M8 and M9 are removed, and it stops where the route stage's own router crashed (run 005). It stands in signoff/pending as a tool row, with the route stage's 0 violations as the stand-in.
- The clock_delay nets join the chains of delay buffers that the clock-tree stage inserts to balance the gated branches. Three of them, read in the final database, each join one buffer's output to the next buffer's input and do have wires. The likely cause is a connection so short, between buffers placed side by side, that extraction gives it no segment. This is not confirmed, and it must be settled first, because an open clock net would make every timing figure wrong.
- The slew misses and the hold misses at FF call for a repair after routing, which is the ECO stage still to be written.
