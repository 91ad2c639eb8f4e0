018 Release 1.2 from a fresh clone
==================================

``make`` ran in a fresh clone of commit fc1e2a7 (tag v1.2), with an empty build folder, at 6 threads and the router at 8. It rebuilt release 1.1 from synthesis to its final database, applied the PROGRESS ECO, signed the result off, ran the own checks and their bad-input cases, and wrote and read back the views. The figures of release 1.2 in the README are this run's.

Release 1.1 rebuilt
-------------------

Release 1.1's stages ran as in run 016. Its ECO stage routed 819, 825, 826 and 834 nets in four attempts, and the final DEF is the release's:

.. code-block:: text

   0ad78c539a2233d0888f0a4881286a16df152ddf035e6e0c0af639eede5c31eb  build/erft_aut/final/final.def

The ECO
-------

The splice, the repair and the route repeated run 017's fifth trial: 128 cells of the change, 31 hold buffers, and 225, 234 and 235 nets routed in three attempts, the first of which named nine held nets beside new cells. The held-wire check passed with 235 nets routed again.

Sign-off
--------

``signoff run signoff/erft_aut_progress.toml --record`` gave SIGNOFF OPEN with 28 checks passed and the routing tool row open (DRT-0233). frozen passed on ports, pins, pin order, outline and placement with no exception.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
   * - cells_added
     - 159 (128 of the change, 31 hold buffers)
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 235 of 30,600

equiv proved 5,134 registers' next states and 589 outputs equal to the synthesis of the whole changed RTL, and rtl 5,204 registers and 589 outputs equal to the changed RTL. gatesim passed 24 of 24 runs, the bench 12 of 12, coverage 100% of 315 lines and 159 branches, and the default mutant draw 30 of 30 and 20 of 20.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 016 (release 1.1)
     - Run 018 (release 1.2)
   * - Setup at SS
     - +32.5 ps
     - +20.5 ps, dout_ready to u_out_stage.progress_count[10]
   * - Hold at SS, TT, FF (func and shift)
     - +7.9, +12.1, +7.6 ps
     - +8.1, +12.7, +8.0 ps
   * - Slew and capacitance
     - 0 pins over
     - 0 pins over
   * - Clock-pin slew
     - 48.0 ps at TT
     - 48.0 ps at TT
   * - Port skew
     - 29.9 ps
     - 29.8 ps
   * - Power at TT
     - 37.72 mW
     - 37.77 mW
   * - IR drop VDD, VSS
     - 1.32%, 1.95%
     - 1.32%, 1.95%
   * - Cells placed
     - 29,278
     - 29,437
   * - Cell area
     - 4,131.1 um2
     - 4,150.3 um2
   * - Die area
     - 12,508.1 um2
     - 12,508.1 um2
   * - Wire length
     - 213,423 um
     - 214,778 um
   * - DRC (default windows), LVS
     - pass
     - pass

The worst paths of the change, from eco/progress/report.tcl on the flow's own extraction, which read setup +21.5 ps at SS and hold +8.1 and +8.0 ps at SS and FF for the whole block:

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - setup through the change (dout_ready to progress_count[10])
     - +24.5 ps
     - +230.7 ps
   * - setup into the response registers (axil_arvalid to axil_rdata[15])
     - +330.0 ps
     - +637.8 ps
   * - hold through the change (progress_count[6] to progress_count[12]'s scan input)
     - +36.2 ps
     - +12.5 ps
   * - hold into the response registers (progress_count[1] to axil_rdata[1])
     - +80.5 ps
     - +28.4 ps

Setup at SS is 12 ps below release 1.1's, on the new path from dout_ready, whose input budget leaves 490 ps inside the block, across about 60 um from the east edge to the count. Hold at FF is +8.0 ps, on the 8 ps that the repair aims at.

Own checks and views
--------------------

Every own check passed on the final layout, and every bad-input case failed as it must:

- scan shift through 8 chains of 5,122 flops in simulation, with scan_in[3]'s chain grown from 716 to 732 flops by the count;
- scan-input timing: 0 of 5,122 scan inputs without a hold check in func or in shift;
- the four-state reset on the patched RTL, the GDS layers (no shape on V7, M8, V8 or M9), the SLVT share (4.5%, 1,338 of 29,437 cells) and the floorplan check;
- route_drc, the router's checker on the final layout as one tile: 0 markers in 886 s.

``make views`` wrote release 1.2's views in build/progress/erft_aut/views and read them back. The SDC of both modes equalled the constraints, the LEF check passed, and the Liberty views of SS, TT and FF came within the 2.0 ps tolerance of the flat block at each of the 48 port checks, from 0.2 ps less to 1.5 ps more slack. The bad-view cases failed as they must.

``make`` exited 0 after 129 minutes. runs/excerpts/018_make.txt has the ECO's lines, the change's paths and the signoff verdict.

Not run
-------

- signoff's drc drew its default windows only. Run 013's seeds were not drawn on this layout.
- The mutant draws with seeds 1 to 3 ran in run 017 on the same RTL and bench, not in this run.
