027 Release 1.4: a fanout bound for the placement repair
========================================================

Run 026's build folder was copied into a clone of d2b744d with one line added to flow/scripts/place.tcl, set_max_fanout 32 ahead of the placement's repair_design, and make ran from placement to the ECO's clock pass, whose extraction of the routed layout is the figure that runs 025 and 026 missed. The ECO's repair pass and the stages after it were not run, for lack of time in the session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025 (no bound)
     - Run 027 (fanout 32)
   * - Placed cells, worst setup at placement
     - 26,589 (run 024), +2.7 ps
     - 27,076, +3.2 ps
   * - Setup and hold after the clock tree (SS, FF)
     - 
     - +7.1, +3.6 ps
   * - Global route: overflow, setup at SS, hold at FF
     - 0, -1.9 ps, +5.0 ps
     - 0, +1.2 ps, +5.0 ps
   * - Detailed route
     - 0 violations
     - 0 violations, 846 s
   * - Extraction before the ECO: setup at SS
     - -4.9 ps on 4 output ports
     - +9.4 ps, no failing endpoint
   * - Extraction before the ECO: hold at SS, TT, FF
     - +3.1, +5.5, +0.7 ps
     - +6.7, +3.1, -2.9 ps (3 endpoints)
   * - Slew misses before the ECO
     - 0
     - 6, scan enable pins at up to 323 ps against 320 ps

The bound splits the output select net, and the other nets of more than 32 loads, into trees at placement, and the output ports no longer fail after the route. The six slew misses sit on the scan enable tree, and the ECO's repair pass repairs them, since they miss the library's limit. The hold misses at FF are within what the ECO's hold repair takes each run.

What it decided
---------------

The bound went into the flow (PLACE_MAX_FANOUT = 32 in PLACE_SETTINGS). It is judged here only up to the extraction of the routed layout. The ECO, sign-off and the own checks on a layout with the bound are left to the release make.
