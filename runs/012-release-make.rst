012 Release run: make from a clean checkout at the new lock
==========================================================

``make`` (``signoff`` and ``views``) ran from a fresh clone of commit a36e790, taken to the routed DEF first and then pulled to 4d67505, which changes only the ECO stage's comment, before the ECO stage ran. The build folder was empty and the lock was the new one (cells at most 51,000, die area between 12,508.0 and 12,508.3 um2). The stages ran at 6 threads and the router at 8, beside other runs on the machine.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - clone, platform, synthesis
     - 08:35
   * - floorplan to detailed route (896 s of routing)
     - 08:58
   * - ECO (374 cells, every signal wire routed again, 993 s), final, GDS
     - 09:16
   * - whole signoff run, own checks on the final layout, bad-input cases
     - 09:38
   * - views written and read back, bad-view cases
     - 09:48, exit 0

The layout equals run 008's: the final DEF has the same checksum, and strmcmp finds no difference between the two GDS files, which differ only in their time stamps.

Sign-off
--------

SIGNOFF OPEN, 27 checks passed, and routing open with its tool row (DRT-0233), as in signoff/pending. The lock, size and goals checks passed with the new limits: 25,323 synthesized cells against 51,000, and a die of 12,508.12 um2. The summary is in excerpts/012_signoff_whole.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
   * - setup at SS
     - +37.0 ps
   * - hold, func and shift
     - +12.4 ps SS, +7.9 ps TT, +1.2 ps FF
   * - clock-pin slew, port-register skew
     - 56.0 ps at TT, 28.1 ps at SS
   * - power
     - 37.70 mW, 16.1 mW of it the SRAMs
   * - static IR drop
     - 1.32% VDD, 1.96% VSS
   * - drc
     - pass on the default draw of 36 windows (run 013 draws the rest)
   * - coverage, mutants, gate-level simulation
     - 100% of lines and branches; 30 of 30 and 20 of 20; 24 of 24

The worst hold path at FF is the same in func and shift, a scan chain step between two Benes middle registers below the clock gate ``u_entry.g_gate[4]``.

Own checks
----------

Every own check passed on the final layout and failed on its bad input: scan shift through the eight chains (5,106 flops), the four-state reset, the GDS layers, the SLVT share (4.4%), the floorplan check (die and core equal to the fixed numbers, 48.05% at the floorplan, aspect 1.1991) and the router's DRC check on the final layout as one tile (0 markers, 603 s). The scan-timing check came after this run's commit (c7a5265). It ran on this run's final database in the same clone at that commit: 0 of 5,106 scan inputs without a hold check at FF in func and in shift, with the final SPEF. Four reset-removal pins (cut by the SDC's false path from the reset ports) and, in shift, the first synchronizer stage of ``u_regs.u_core_reset_sync`` have none.

Views
-----

Every view was written and read back, and each of the three bad views failed as it must.

- The abstract LEF: 1,248 pins of the final database, none off its edge or layer, M1 to M7 obstructed over the whole outline, nothing above M7.
- The plain SDC of each mode gave every input arrival (2,580), output required time (1,190) and port-group slack at SS, TT and FF equal to the constraints' (largest difference 0.0000 ps), and was written back line for line (3,761 commands in func).
- The Liberty views in a top read 0.42 to 1.48 ps more slack than the flat block at SS, 0.31 to 0.96 at TT and 0.21 to 0.73 at FF, over 16 figures per corner, within the 2.0 ps tolerance. The worst hold at the ports is at the AXI4-Lite inputs at FF, +10.0 ps flat and +10.5 ps in the view. The table is in doc/integration.rst.

Not checked
-----------

The draw of DRC windows beyond the default one is run 013. The Liberty views were judged in func only, and the scan ports in neither mode.
