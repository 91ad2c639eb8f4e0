Runs
====

One row for each run that decided something. WNS, TNS and hold are at SS in ps. Area is the standard-cell area; the eight SRAMs add 2,247 um2 of core in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area um2
     - Record
   * - 001
     - d71364a
     - synthesis
     - +127 (ideal clocks)
     - 0
     - -18 (ideal clocks)
     - 
     - 
     - 25,413
     - 3,234.5
     - 001-first-synthesis.rst
   * - 002
     - d71364a
     - detailed placement
     - +29.1
     - 0
     - not timed
     - 0 (trial global route)
     - 
     - 25,278
     - 3,608
     - 002-first-placement.rst
   * - 003
     - 1987754
     - clock tree
     - +7.7
     - 0
     - +11.5 SS, +3.5 FF
     - 
     - 
     - 
     - 
     - 003-clock-tree.rst
   * - 004
     - 33f4a30
     - global route
     - -16.4
     - -19.9
     - +11.5 SS, +5.0 FF
     - 0
     - 
     - 
     - 
     - 004-global-route.rst
   * - 005
     - 4f5089f
     - detailed route, GDS
     - +34.0
     - 0
     - +0.8 SS, -6.6 FF
     - 0
     - 0 router violations
     - 
     - 
     - 005-detailed-route.rst
   * - 006
     - 4f5089f
     - sign-off, layout and timing groups
     - +26.5
     - 
     - -6.6 FF
     - 
     - routing check did not run
     - 
     - 4,106.7
     - 006-first-signoff-layout-timing.rst
   * - 007
     - cb21bcb
     - whole sign-off (route without the ECO stage)
     - +34.2
     - 0
     - -1.2 FF
     - 
     - drc pass; routing check did not run
     - 23,614
     - 4,085.1
     - 007-first-whole-signoff.rst
   * - 008
     - a3c01cd
     - whole sign-off, own checks, views
     - +37.0
     - 0
     - +12.4 SS, +1.2 FF
     - 0
     - drc pass, 0 router violations; routing check tool row
     - 29,242
     - 4,127.4
     - 008-eco-and-grid.rst
   * - 009
     - 8aabab3, ac7e49a
     - make signoff from a clean checkout
     - +37.0
     - 0
     - +12.4 SS, +1.2 FF
     - 0
     - drc pass, 0 router violations; routing check tool row
     - 29,242
     - 4,127.4
     - 009-clean-make-signoff.rst
   * - 010
     - 7cc9fd5
     - mutants on the default draw and seeds 1 to 3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 010-mutant-tests.rst
   * - 011
     - a36e790, 4d67505
     - incremental ECO trials on run 008's routed database
     - 
     - 
     - 
     - 
     - 4 to 7 router markers left in every trial
     - 
     - 
     - 011-incremental-eco.rst
   * - 012
     - a36e790, 4d67505
     - make (signoff and views) from a clean checkout, release run
     - +37.0
     - 0
     - +12.4 SS, +1.2 FF
     - 0
     - drc pass, 0 router markers; routing check tool row
     - 29,242
     - 4,127.4
     - 012-release-make.rst
   * - 013
     - 4d67505
     - drc on further seeds over run 012's layout
     - 
     - 
     - 
     - 
     - drc pass in 24 draws, 142 of 143 windows
     - 
     - 
     - 013-drc-whole-die.rst
   * - 014
     - 5b0354c
     - incremental ECO on run 012's routed database, then sign-off in the main build folder
     - +32.5
     - 0
     - +3.9 SS, +7.6 FF (final stage)
     - 
     - 0 after the ECO route; signoff drc FAIL (2 M3.S.6), clocks FAIL (69.9 ps)
     - 
     - 
     - 014-incremental-eco-route.rst
   * - 015
     - f1189ea, de15ec8
     - make (signoff and views) from a clean checkout, ECO routing 830 of 30,439 nets
     - +33.2
     - 0
     - +7.9 SS, +5.2 FF
     - 0
     - drc pass, 0 router markers; routing check tool row
     - 29,276
     - 4,130.9
     - 015-incremental-eco-make.rst
   * - 016
     - fb7ef74, 2276ae8 (views)
     - make (signoff and views) in run 015's clone, the ECO stage and later again with the SDC read after the parasitics
     - +32.5
     - 0
     - +7.9 SS, +7.6 FF
     - 0
     - drc pass, 0 router markers; routing check tool row
     - 29,278
     - 4,131.1
     - 016-eco-sign-off-reference.rst
   * - 017
     - 841ec12, fc1e2a7 (working trees)
     - release 1.2 in five trials: PROGRESS ECO on release 1.1's final database (rebuilt, same DEF as run 016); sign-off and own checks of the fourth
     - +24.9
     - 0
     - +8.1 SS, +8.0 FF
     - 
     - fourth trial: drc pass, routing check tool row, route_drc 18 markers; fifth: route_drc 0
     - 29,437
     - 4,150.3
     - 017-progress-eco.rst
   * - 018
     - fc1e2a7 (tag v1.2)
     - release 1.2: make in a fresh clone, release 1.1 rebuilt (same final DEF), the PROGRESS ECO, sign-off, own checks and views
     - +20.5
     - 0
     - +8.1 SS, +8.0 FF
     - 0 (release 1.1's route)
     - drc pass, 0 router markers; routing check tool row
     - 29,437
     - 4,150.3
     - 018-release-1.2-make.rst
   * - 019
     - ce62c4d (working tree)
     - the 1,200 MHz grade: release 1.2 re-timed at 833 ps; the grade from RTL to GDS, sign-off (ir fails on VSS), own checks and views
     - +7.8
     - 0
     - +15.3 SS, +2.7 FF
     - 0
     - drc pass, routing check tool row; ir 2.77% on VSS
     - 29,616
     - 4,181.8
     - 019-grade-first-build.rst
   * - 020
     - 051cff8 (fresh clone)
     - releases 1.1 and 1.2 rebuilt from releases/1.1; both final DEFs equal the recorded hashes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 020-releases-from-frozen-set.rst
   * - 021
     - 5e19857 (fresh clone), bb11dff (ECO and later)
     - the grade with the SRAM grid's one-row halo: make -j3 in a fresh clone with the releases beside it; ECO stopped on two nets left without wires, fixed and run again from the same build folder; sign-off, own checks and views
     - +9.2
     - 0
     - +6.0 SS, +0.3 FF
     - 0
     - drc pass, routing check tool row; ir 2.12% on VSS
     - 29,676
     - 4,187.5
     - 021-grade-grid-fix.rst
   * - 022
     - 0cbfacf (fresh clone), tag v1.3
     - release 1.3: make -j3 to GDS, sign-off, own checks and views of the grade, with releases 1.1 and 1.2 rebuilt beside it; the same final DEF as run 021; DRC drawn on every window with cells
     - +9.2
     - 0
     - +6.0 SS, +0.3 FF
     - 0
     - drc pass on the default draw and 20 seeds, routing check tool row; ir 2.12% on VSS
     - 29,676
     - 4,187.5
     - 022-release-1.3-make.rst
   * - 023
     - 944975a with a trial change to eco.tcl (run 021's build folder)
     - trial: a delay cell on each hold endpoint that the ECO's repair left under its margin; the worst hold at FF is set by a clock net that the ECO routes again, and the change was dropped
     - +8.6
     - 0
     - +6.0 SS, +0.3 FF
     - 0
     - 
     - 
     - 
     - 023-grade-hold-at-ff.rst
   * - 024
     - 696fd61 with the spare stage uncommitted (working checkout)
     - trial: the grade with spare cells to GDS, early sign-off of the spares on the placed netlist, the metal-only trial; the ECO skipped setup repair after its slew repair, and the output ports failed
     - -20.5
     - -304.1
     - +7.9 SS, +5.8 FF
     - 0
     - drc pass, routing check tool row; ir 2.12% on VSS
     - 30,606
     - 4,307.3
     - 024-spares-first-build.rst
   * - 025
     - 5c32f6a (fresh clone), with ee42e19's SLVT case
     - release 1.4 candidate: make -j3 to GDS, sign-off, own checks and views, releases 1.1 to 1.3 rebuilt with their hashes; the ECO's slew buffer on the output select net failed setup at the ports
     - -28.2
     - -545.3
     - +9.6 SS, +9.6 FF
     - 0
     - drc pass, routing check tool row; ir 2.13% on VSS
     - 30,994
     - 4,346.9
     - 025-release-1.4-candidate.rst
   * - 026
     - 454d5b4's ECO on run 025's routed layout (copied build folder)
     - trial: the ECO repairs slew only on misses at the library's limits; the slew buffer is gone, but the output select net's route still fails setup at the ports
     - -14.2
     - -80.0
     - +9.6 SS, +9.6 FF
     - 0
     - 
     - 
     - 
     - 026-eco-slew-within-limits.rst
   * - 027
     - d2b744d with set_max_fanout 32 in place.tcl (run 026's build folder)
     - trial: a fanout bound for the placement repair; the output ports pass setup on the routed layout before the ECO, and the bound went into the flow
     - +9.4 (before the ECO)
     - 0
     - +6.7 SS, -2.9 FF (before the ECO)
     - 0
     - 
     - 27,076 (placed)
     - 
     - 027-placement-fanout-bound.rst
   * - 028
     - 89735b1 (fresh clone), make again at 3a66ccd
     - release 1.4: make -j3 to GDS, sign-off, own checks and views, releases 1.1 to 1.3 rebuilt with their hashes; SIGNOFF OPEN with the routing tool row only
     - +3.4
     - 0
     - +14.6 SS, +9.1 FF
     - 0
     - drc pass (default draw), routing check tool row, route_drc 0; ir 2.11% on VSS
     - 31,340
     - 4,332.8
     - 028-release-1.4.rst
   * - 029
     - 8759ce0 (fresh clone)
     - release 1.4 built again from its commit to GDS, sign-off, own checks and views, releases 1.1 to 1.3 rebuilt; all four final DEF hashes OK; SIGNOFF OPEN with the routing tool row only; the ECO's setup loss traced to one hold cell
     - +3.4
     - 0
     - +14.6 SS, +9.1 FF
     - 0
     - as run 028 (same final DEF)
     - 31,340
     - 4,332.8
     - 029-release-1.4-second-build.rst
   * - 030
     - 8759ce0 with the target copied in
     - release 1.4's bench on the RTL of releases 1.1 and 1.2 (make old_release_bench): both fail the queue run on the STATUS read 0x10
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 030-old-release-bench.rst
   * - 031
     - cf105df with one line of eco.tcl changed (trial, not kept)
     - ECO to GDS on a copy of run 028's routed layout, hold repair with -setup_margin 20; signoff slack, clocks and electrical pass
     - +15.0
     - 0
     - +14.6 SS, +9.1 FF
     - 0
     - route_drc 0
     - 
     - 
     - 031-eco-hold-setup-margin-trial.rst
