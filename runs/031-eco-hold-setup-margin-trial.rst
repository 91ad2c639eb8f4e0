031 Trial: the ECO's hold repair with a setup margin (not kept)
===============================================================

Run 029 traced release 1.4's setup margin of 3.4 ps to one delay cell that the ECO's hold repair put on cmd_desc[23]'s net. This trial gave that repair a setup margin and kept everything else.

Setup
-----

A clone of cf105df, whose flow inputs are release 1.4's, had one line of flow/scripts/eco.tcl changed, uncommitted: ``repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 20``. Its build folder began as a copy of run 028's. ``make gds`` ran ORFS synthesis again, since that step follows file dates, and it wrote the same netlist (same SHA-256). The stamps then kept every stage up to the route. The ECO, final and GDS stages ran again, from 05:55 to 06:21.

Result
------

- The clock pass routed the one slow clock net, as in run 028.
- The repair pass found 1,073 endpoints with hold misses at FF, as before (worst -6.8 ps), and inserted 527 hold buffers (528 in run 028), with 1,063 cells added or changed and 2,130 nets routed.
- The routing took four attempts: 13 router violations on the first, markers on routed nets after the second and third, and clean on the fourth, as in run 028.
- cmd_desc[23] drives its input buffer directly: the repair put no cell on the port's net.
- The flow's timing of the final layout gives setup +14.8 ps at SS, and hold +14.6, +11.6 and +9.2 ps at SS, TT and FF. Run 028's ECO gave +3.2 ps of setup and the same hold.
- ``signoff run --only slack,clocks,electrical`` on this layout passed all three checks. Setup at SS is +15.0 ps, from dout_ready to u_out_stage.progress_count[14], the path that was the worst before the ECO. Output setup is +24.6 ps, and hold at FF is +9.1 ps, from dout_ready to the skid count.

route_drc found 0 markers on the final layout (711 s).

Not run on this layout: the whole sign-off (drc, frozen, equiv, rtl, gatesim, ir and the rest), the own checks other than route_drc, and the views.

What it decided
---------------

The setup margin in the ECO's hold repair keeps the setup that the routed layout had (+15.0 ps against +3.4 ps), at no cost in hold. It is not kept. The mainline builds release 1.4, and this change would give a different layout. It is the first change for a release that builds the layout again.
