025 Release 1.4 candidate: make in a fresh clone of 5c32f6a
============================================================

``make -j3`` ran in a fresh clone of commit 5c32f6a with an empty build folder, at 6 threads and the router at 8, from 13:50 to about 15:50, while runs 024 and 026 and a CI run shared the machine. CI at 5c32f6a stopped on the SLVT bad-input case (OpenDB refuses to swap a dont_touch spare, ODB-0368), so that case was copied from ee42e19 into the clone before the make reached it. Nothing else in the clone differed from the commit. The make built release 1.4 from RTL to GDS, signed it off, ran the own checks, wrote the views, and rebuilt releases 1.1, 1.2 and 1.3. It is not the release, since sign-off failed on setup.

Releases 1.1 to 1.3
-------------------

``sha256sum --check --strict releases/final_def.sha256`` gave OK for release 1.1's, release 1.2's and release 1.3's final DEFs, the last built by ``make release_13`` from commit 0cbfacf. The changed list failed on release 1.1's hash, as it must. Release 1.3's ECO in this clone gave the figures of run 022 (setup +8.6 ps at SS, hold +0.3 ps at FF).

Release 1.4
-----------

The clock pass of the ECO found no clock pin over 57 ps, so the repair pass timed the routed clock nets as they are. Before the ECO, setup at SS read -4.9 ps on 4 output ports and hold at FF +0.7 ps. The repair pass put one buffer on the output select net for slew (net623, 121 loads, 293 ps at its farthest pin against the library's 320 ps, inside the repair's 10% margin), and its setup repair then found no violation (RSZ-0098), since the new buffer's nets were timed on wire-load estimates. Hold repair put in 910 buffers at a margin of 10 ps. The route took four attempts.

The extraction after the ECO read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (release 1.3)
     - Run 025
   * - Setup at SS
     - +9.2 ps
     - -28.2 ps, u_out_stage.skid_count[1] to dout_data[11], 46 of 595 endpoints
   * - Hold at SS, TT, FF (signoff)
     - +6.0, +3.3, +0.3 ps
     - +9.6, +14.9, +9.6 ps
   * - Worst clock pin (flow)
     - 48.7 ps
     - 53.8 ps
   * - Power at TT
     - 42.97 mW
     - 43.62 mW
   * - IR drop, VDD and VSS
     - 1.48%, 2.12%
     - 1.82%, 2.13%
   * - Placed cells, cell area, utilization
     - 29,676; 4,187.5 um2; 56.4%
     - 30,994 (476 spares); 4,346.9 um2; 57.7%
   * - SLVT share (own check)
     - 4.3%
     - 5.3%
   * - clk_core skew and latency (signoff)
     - 
     - 53.9 ps, 361.5 ps
   * - Limb cycles
     - 16,416
     - 16,416

The buffer (wire1, BUFx24) stands beside net623's driver and drives 119 of its loads, so the far pins kept their slew and the output paths gained a buffer's delay. The same buffer appeared in run 024. Hold at FF now meets the ECO's aim of 8 ps.

signoff ended with SIGNOFF FAIL: 26 checks passed, slack failed on the output setup above, routing stood open on its tool row, and lock was not applicable, since the clone has no lock folder beside it. frozen passed against release 1.3's final database with 0 changes to ports, pins, pin order and outline. drc, ir, power, gatesim, equiv, rtl, bench, coverage and mutants passed. excerpts/025_signoff.txt holds the summary.

Every own check passed on the final layout: scan shift through the 8 chains (5,245 flops), scan-input timing in func and shift, the four-state reset, GDS layers, SLVT share, the floorplan check, the spare check (34 groups, 476 cells, reach 18.2 um) and route_drc (0 markers). Every bad-input case failed as it must. ``make views`` wrote the abstract, netlists, Liberty for SS, TT and FF, SPEF and both SDCs and read them back, and its bad views failed as they must.

What it decided
---------------

The ECO repairs slew and capacitance only where the extraction misses the library's limits, so it no longer buffers a net on wire-load estimates for a miss that is not there (run 026). The row that signoff wrote to the clone's runs/signoff.csv was not kept, since the run is not a release.
