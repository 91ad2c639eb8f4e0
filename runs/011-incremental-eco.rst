011 Incremental ECO, shift timing below the clock gates, fixed outline
======================================================================

Three changes of the closure work were tried on the flow in /work/main's build folder at 6 threads for the stages and 8 for routing: the outline as fixed numbers, the clock-gate Liberty edit, and a timing ECO that keeps the routed wires. The first two went into the flow (commits a36e790 and c7a5265). The incremental ECO did not end clean, and the ECO stage still routes the block again (commit 4d67505).

Outline
-------

The floorplan now takes the die (0 0 102.492 122.040) and the core (2.160 2.160 100.332 119.880) as settings in flow/pnr.mk and stops if they leave the site, row and track lattice. The floorplan check holds both to the settings, and a die grown by 0.432 um fails it (tests/cases/floorplan_die_grown.tcl). From the same netlist the stage gave the same outline and 48.05% at the floorplan, and the global route gave the same 269 repair cells, overflow 0 and 266,366 um of wire as run 008.

Shift timing below the clock gates
----------------------------------

The kit's Liberty makes the clock arc of every ICG cell conditional on ``(ENA) + (!ENA * SE)``. With SE held at 1 by the shift SDC, OpenSTA passes no clock through the gate. The flow's own sessions used the kit's Liberty, so placement did not check shift endpoints, and the comment said so. Run 008's final database was measured at FF with flow/checks/scan_timing.tcl:

.. list-table::
   :header-rows: 1

   * - Liberty
     - Mode
     - Scan inputs without a hold check
     - Other data pins without one
   * - the kit's
     - func
     - 0 of 5,106
     - 4 (reset removal, cut by the SDC)
   * - the kit's
     - shift
     - 4,178 of 5,106
     - 4,701
   * - the platform copy, condition removed
     - shift
     - 0 of 5,106
     - 5 (the same resets and one synchronizer input)

With the kit's Liberty, ``report_checks -path_delay min`` to the SI pin of a Benes middle register below a gate (``u_exit.g_level[3].g_lane[5].g_middle.middle[40]``) and of a tile-buffer capture register (``u_tile_buffer.g_bank[4].capture[19]``) found no path in shift. With the condition removed, both are timed, at +10.3 and +15.7 ps without parasitics.

signoff's own run-time copy of the SEQ Liberty drops the same ten conditions (its liberty/ folder in runs 007 to 009), so its shift mode has timed these registers all along. Its worst hold at FF in shift, +1.2 ps in runs 008 and 012, is itself a chain step below a clock gate, from ``u_entry.g_level[3].g_lane[4].g_middle.middle[47]`` QN to the SI pin of ``middle[49]``, and func reads the same path and figure. Nothing was left unchecked at sign-off. The flow's func timing has always checked hold at every SI pin, since scan_en held at 0 does not remove the check, so the flow's hold repair covered the chains as well.

The platform setup now removes the condition from its copy of the SEQ Liberty for every threshold voltage and corner (90 arcs). Placement checks the shift SDC's endpoints (11,511 constrained), the new scan-timing check runs in ``make signoff``, and its case on the kit's Liberty fails as it must. The comment in place.tcl and the plan's section on modes are corrected.

Cause of run 007's 838,443 violations
-------------------------------------

Run 007's incremental ECO was repeated on run 008's routed database, where the repair adds 3 slew buffers and 371 hold buffers, and the detailed router's first pass was read. Each trial changed one thing.

.. list-table::
   :header-rows: 1

   * - Session before the detailed route
     - Nets routed
     - First pass
   * - extraction, repair, legalisation, incremental global route (run 007)
     - 29,993, every net keeping its guides
     - 335,845 at 30%, 739,020 at 80%
   * - the same, with guides only on the 748 changed nets
     - 748
     - 335,854 at 30%, 544,817 at 70%
   * - no repair and no extraction, guides on 5 unrouted nets
     - 5
     - 151 at 30%, 380 at the end
   * - the same with the incremental global route
     - 5
     - 151 at 30%, 327 at 80%
   * - the same with legalisation, every cell locked
     - 5
     - 151 at 30%, 231 at 70%
   * - the same with extraction before the route
     - 5
     - 339,418 at 40%, 550,725 at 60%

The technology was ruled out first, since the routed database holds the router's copy without V9 and Pad and the session reads no other. Fill was removed in every trial. Extraction alone brings the count back: extract_parasitics rewrites the wires of the session's database and drops the router's patches, as final.tcl already allows for. The guides are a second fault. The database keeps the route stage's guides of every net, and the router then routes every net again over its own kept wires (track assignment on 234,557 wires instead of 4,837).

The incremental ECO
-------------------

The trial stage extracted in a session of its own, cleared the guides of unchanged nets, and routed the 748 changed nets.

- Read back from the database, the kept clock wires were judged by their non-default rule's double spacing: 380 markers, all on clock nets, 129 on M1 and 250 on M2, against the supply rails and pins beside them. Their gaps of 27 nm meet the technology's 18 nm. With the rule set aside on the 186 unchanged clock nets during the route, the first pass read 577.
- The route then came down to 5 markers by the fifth pass and stayed there through the twenty-fifth (577, 34, 33, 7, 7, 5, ...). Four are M2 shorts, each beside a new HB4xp67 hold buffer, and one is a corner spacing.

.. list-table::
   :header-rows: 1

   * - Next attempt
     - Nets routed again
     - Markers after it
   * - the nets named in the markers
     - 10, then 11
     - 6
   * - also every net of a cell within 1 um, with its pins' access points cleared
     - 311, then 371
     - 6
   * - also every net whose pins span the marker
     - 538, then 673
     - 7
   * - also the new cells within 1 um placed again, 3 sites from their neighbours
     - 538 and 16 cells, then 673 and 12 cells
     - 7
   * - new and resized cells 1 site from their neighbours in the first legalisation
     - 423
     - 7
   * - the router on the access points stored by the route stage (``-no_pin_access``)
     - 748
     - crash, an assertion in drt::frPinAccess

The four shorts stayed at the same coordinates in every attempt, for example ``_03845_`` against ``_12326_`` at (62.275, 26.100) on M2, whatever was routed or placed again around them. Run 008's full reroute of the same repair ended with 0 violations. The cause was not found. The stage therefore still removes every signal wire and routes the block again, as in run 008, and its comment gives these results. The ECO's hold margin of 8 ps at FF then shrinks on the new wires, as in run 008.

Not done: the shorts' geometry was not drawn, and the router's marker report was not compared with the one-tile checker (flow/checks/route_drc.tcl) on an unfinished database.
