026 Release 1.4: the ECO without the slew buffer, on run 025's routed layout
=============================================================================

Run 025's build folder was copied into a clone of ee42e19 with the ECO changes of 454d5b4 in its working tree (eco.tcl repairs slew and capacitance only where the extraction misses the library's limits, and eco_route.tcl and eco_check.tcl list no supply net for the next attempt). ``make gds`` ran synthesis again, since ORFS goes by dates, with the same netlist, so every stage up to the route kept run 025's result, and the ECO and the stages after it ran again. The first try stopped at the third route attempt, where a marker had put VSS into the list of nets to route and the splice could not find it. That is the second change, and the second try ran through.

ECO
---

The extraction before the ECO read run 025's figures: setup at SS -4.9 ps on 4 output ports, hold at FF +0.7 ps, no slew or capacitance miss. The repair pass put in no slew buffer. Its setup repair found 15 endpoints within its 5 ps margin and resized 8 cells (4 up, 4 to SLVT) and swapped pins on 4, and reached +5.7 ps in the session. Hold repair put in 910 buffers. The route took eight attempts of 1,821 to 1,863 nets, and the held-wire check passed.

.. list-table::
   :header-rows: 1

   * - Figure after the ECO (flow extraction)
     - Run 025
     - Run 026
   * - Setup at SS
     - -28.2 ps, 46 ports
     - -14.2 ps, 16 ports
   * - Hold at SS, TT, FF
     - +9.6, +14.9, +9.6 ps
     - +9.6, +14.9, +9.6 ps
   * - Worst clock pin
     - 53.8 ps
     - 54.3 ps
   * - Slew misses
     - 0
     - 0

The worst path is still u_out_stage.skid_count[1] to dout_data[11]. The output select net (net623), driven by one BUFx24, has 121 loads and 112 fF, and its route is 92 um, 80 um of it on M2 and M3. Its far pins see about 290 ps of slew, so the NAND2 at the far end (now NAND2x2 in SLVT) takes 131 ps with its wire. The global route estimated the whole block at -1.9 ps, the extraction after the route read -4.9 ps on these ports, and the ECO's repair, timed on wire-load estimates for what it changed, could not see how much the resized loads and the rerouted nets added.

What it decided
---------------

The slew change stays: without it the ECO no longer adds a buffer's delay to the select path. It does not close setup, whose cause lies before the ECO, in how the placement stage buffers the select net and how the route lays it. The next step is a select net split into a tree near its load clusters at placement (a fanout bound for the placement repair) or a route on the upper layers for such nets, judged at the extraction after the route, where this run read -4.9 ps. Run 027 tried the first.

Not run
-------

signoff, the own checks and the views were not run on this layout, since setup at the ports fails.
