014 Incremental ECO: only the changed nets routed, over held wires
===================================================================

The ECO stage now keeps the routed wires (commit 5b0354c). The trials ran on run 012's routed database, in a scratch folder, and then as ``make eco`` in the main build folder, whose routed database equals run 012's. The stages ran at 8 threads, beside other runs on the machine.

The stage
---------

- Extraction runs in sessions of its own before and after the repair (flow/scripts/extract.tcl), since run 011 showed that extraction drops the router's patches from a session's wires.
- The repair session (flow/scripts/eco.tcl) repairs slew, setup and hold as before, with the routed cells locked, and lists the nets that it changed: new nets, nets whose pins changed, and the nets of every added, resized or moved cell. It writes the repaired DEF with every other wire in place.
- A scratch session (flow/scripts/eco_route.tcl) reads that DEF into the router's copy of the technology and removes the wires of the listed nets. It turns every other signal net into a special net whose special wires have the shapes of its routed wire: segments and vias from the path iterator, and the router's patches from the wire's codes. The global and detailed routers then route the listed nets alone, and treat the held wires as fixed.
- When markers remain, the held nets named in them are listed too, and the scratch session runs again, up to four attempts. A pin left without an access point (DRT-1231) lists the held nets whose wires cross its cell. Only the first of these two cases came up, so the DRT-1231 branch has not run.
- flow/scripts/eco_splice.py puts the listed nets' new wiring into the repaired DEF. The fill session places fillers and joins the supply pins. The held-wire check then compares the ECO's DEF with the route stage's, and fails if any net outside the last list has a different entry. Its bad case (tests/cases/eco_held_moved.py) moves one point of an unlisted net, and the check fails on it.

Attempts
--------

The repair added 3 slew buffers and 371 hold buffers, 374 cells, and changed 748 of the 30,405 signal nets: the 374 new nets and 374 whose pins changed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Violations by iteration
     - Left
     - Time
   * - 1
     - 748
     - 548, 55, 47, 18, 18, 5, 5, 5
     - 4 M2 shorts and 1 M3 corner spacing, each against a held net
     - 252 s
   * - 2
     - 753, with the 5 held nets named there
     - 589, 60, 52, 13, 13, 1, 1, 1
     - 1 M2 corner spacing against the held net net643
     - 237 s
   * - 3
     - 754, with net643
     - 622, 72, 43, 13, 13, 0
     - none
     - 213 s

A first trial of attempt 1 without the limit of 8 iterations kept the same 5 markers through all 64 of the router's iterations (15 minutes). The routed nets have 2,527 um of wire and 7,161 vias. In the ECO's DEF, 29,651 nets keep the route stage's entry unchanged, line for line.

Cause of the markers that stayed
--------------------------------

The shapes around the short between ``_03845_`` and ``_12325_`` on M2, at x 62.239 to 62.303 um and y 26.064 to 26.082 um, were listed from the scratch session's database. ``_03845_`` is the input net of the new hold buffer ``hold150`` (HB4xp67, at 62.262, 25.920). The router reached the buffer's A pin with a VIA12 at x 62.275 to 62.303 and an M2 stub from 62.244 to 62.298, on the track at y 26.073. The held net ``_12325_`` runs an M2 wire on that same track from x 61.740 to 62.694, across the whole buffer. The router may not move a held wire, so the short stayed through every iteration. With ``_12325_`` routed as well in attempt 2, the short cleared. Each of the other four markers of attempt 1 also named one listed net and one held net, and attempt 2 cleared them all. Their shapes were not listed.

Run 011 found its shorts at the same place, beside the same kind of new cell. Why its attempts left them, with the named nets routed again, was not found. Those attempts routed on the database itself, over the route stage's guides, and this stage uses neither.

Before and after, in the router's technology
--------------------------------------------

In the flow's extraction as it stood at commit 5b0354c, which read the DEF into the router's copy of the technology, at SS, TT and FF, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - After this ECO
     - After run 012's full route
   * - setup SS, TT, FF
     - +14.4, +123.0, +176.0
     - +14.2, +123.0, +175.9
     - +21.9, +126.3, +178.4
   * - hold SS, TT, FF
     - +8.4, +6.6, -2.4 (3 endpoints)
     - +8.4, +12.4, +7.8
     - +15.9, +10.2, +1.1
   * - pins over the slew limit
     - 49
     - 0
     - 0
   * - signal nets routed again
     - 
     - 754 of 30,405
     - 30,031 (every wire)
   * - router violations
     - 0
     - 0
     - 0

The repair aimed at 8 ps of hold at FF, and 7.8 ps remained after the route in this extraction.

Sign-off of this layout
-----------------------

``make`` then ran on in the main build folder, from this ECO's DEF, through the final stage and the whole signoff run. The verdict was SIGNOFF FAIL, with 25 checks passed and two failed:

- clocks: 12 clock pins at 69.9 ps at TT, over the limit of 60 ps, all on ``clknet_3_0__leaf_u_exit.g_gate[3].u_gate.gated_clk``. The route stage had laid that leaf net on M2 (38 um) and M3 (36 um) alone. Run 012's full route of the same net gave 40 um over M2 to M6, and 56.0 ps at the worst pin of the block. The ECO had not listed the net, so it kept the route stage's wires.
- drc: two M3.S.6 corner-spacing markers (20 nm), at (6.44, 41.37) between a VIA34 of the routed net ``net815`` and a VIA23 of the held net ``net3168``, and at (88.48, 33.31) between ``_01745_`` and the held ``_12677_``, each 2 to 3 nm short. The scratch router had reported 0 violations: it does not judge corner spacing between its new vias and the held nets' special vias. The router's DRC check on the final layout as one tile (flow/checks/route_drc.tcl) found 5 corner-spacing markers and failed.

The final stage read setup +9.8 ps at SS and hold +3.9 ps at SS and +7.6 ps at FF, where the ECO's extraction had read +14.4 and +8.4 at SS.

Extraction in the router's technology
-------------------------------------

The gap between the ECO's figures and the final stage's came from the technology that the DEF was read into. The router's copy ends at M7 and has other layer settings, and a leaf clock net of the tile buffer extracted at 2.67 fF in it against 3.31 fF in the platform's technology, which the final stage and sign-off read. Commit 11a5bdf makes extraction read the DEF into the platform's technology. With it, on a routed database of the same flow from a clean checkout, the repair added 408 cells and changed 814 nets, from a hold of -0.6 ps at FF (2 endpoints) and +4.0 ps at SS before the ECO.

Commit f1189ea adds the two missing checks to the stage: the router's checker reads each splice and lists the held nets that its confirmed markers name beside routed nets for the next attempt (flow/scripts/eco_check.tcl), and every clock net with a pin over 57 ps at any corner is routed again, with the after-ECO extraction failing on any such pin (flow/scripts/clock_slew.tcl).

Not checked here
----------------

Run 015 gives the stage's figures with these changes, from a clean checkout through sign-off. The stage's DRT-1231 branch has never run, since no attempt stopped that way, and it has no bad-input case.
