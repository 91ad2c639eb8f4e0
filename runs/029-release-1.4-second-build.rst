029 Release 1.4 built again from its commit, and the ECO's setup loss traced
==========================================================================

``make -j3`` ran in a fresh clone of release 1.4's commit 8759ce0, beside the lock folder, with an empty build folder, at 6 threads and the router at 8, from 03:44 to 05:37 (113 minutes), with exit 0. It built release 1.4 from RTL to GDS, signed it off, ran the own checks with their bad-input cases and the views, and rebuilt releases 1.1, 1.2 and 1.3.

Release hashes
--------------

Release 1.4's final DEF has SHA-256 8a1df491...6349bc4c1a8099, the hash recorded from run 028, so the layout repeats from scratch at the release commit. ``sha256sum --check`` gave OK for the four final DEFs of releases 1.1 to 1.4, and the changed list failed on release 1.1's hash as it must. The stages ran as in run 028: detailed route 1,863 s with 0 router violations, and the ECO's repair pass routed 2,133 nets with 13 router violations on the first attempt, markers on routed nets after the second and third, and clean on the fourth.

Sign-off
--------

signoff ended with SIGNOFF OPEN: 28 checks passed, and routing stood open on its tool row. The figures line equals run 028's (setup +3.4 ps, hold +9.1 ps, 43.627 mW, 4,332.8 um2, 23,457 timed endpoints), and ``--record`` wrote runs/signoff.csv with no change. Every own check passed, route_drc with 0 markers (610 s), and every bad-input case failed as it must.

The routing tool row was tried again before the build, with ``signoff run --only routing`` on run 028's layout (signoff 1.6d, 32 s). The router's checker stopped with DRT-0233 (V9 does not have any vias), as in the full sign-off of this run. The row stays open, and route_drc stands in.

Where the ECO took setup
------------------------

``make eco_path_trace`` (tools/eco_path_trace.tcl) read run 028's layout twice, each corner in a session of its own. The first read is the routed layout before the ECO, with the extraction that the ECO's clock pass read. The second is the final layout. Both reads give the same clock arrivals at the launch and capture registers of the command path.

- Before the ECO, the worst setup at SS was +15.1 ps, on u_out_stage.progress_count[14]. The path from cmd_desc[23] to u_cmd_queue.staged_good had +89.7 ps. Hold at FF from cmd_desc[23] to u_cmd_queue.error_event[2] was +9.0 ps, under the ECO's hold margin of 10 ps.
- The repair pass put HB4xp67 hold823 on cmd_desc[23]'s net, ahead of input873, which feeds the staged check, the error flag and rejected_last. It put HB4xp67 hold824 on the error flag's branch too.
- hold823 adds 79.4 ps at SS, and input873 takes 6.7 ps more with the slower input slew, so the arrival at the staged check comes 86.3 ps later. That path fell to +3.4 ps, the layout's worst. Hold from cmd_desc[23] rose to +68.2 ps at the staged check and +78.0 ps at the error flag.
- The other endpoints among the ten worst before the ECO moved by 1.3 ps or less: progress_count[14] reads +15.4 ps after it. The error flag and rejected_last, behind the same stem, fell from +172.8 and +107.8 ps to +18.0 and +20.1 ps.

So the drop from +15.1 ps to +3.4 ps has one cause. For 1 ps of hold on one branch, the repair put a delay cell on the shared stem. Two fixes were not tried in this run: a hold repair with a setup margin, and a delay cell on the branch alone. Run 031 tried the first. A flow change would change release 1.4's layout, so it waits for a later release. excerpts/029_eco_path_trace.txt holds the trace and the paths.

``make eco_path_trace TRACE_FROM=cmd_nothing`` failed on the missing port, as it must.

What it decided
---------------

Release 1.4's recorded hash repeats from an empty build folder at its own commit. The 3.4 ps setup margin comes from the ECO's hold repair, and the release stays as built.
