028 Release 1.4: make in a fresh clone with STATUS.busy and the enable's reset bound
====================================================================================

``make -j3`` ran in a fresh clone of commit 89735b1, beside the lock folder, with an empty build folder, at 6 threads and the router at 8, from 23:11 to 00:55 (104 minutes). Commit 89735b1 forms STATUS.busy from the queue level and the descriptors in flight after the edge, and bounds rst_cfg_n by one clk_core period to the enable synchronizer's first stage; the fanout bound of 32 at placement (run 027) and the ECO of run 026 are in it too. The make built release 1.4 from RTL to GDS, signed it off, ran the own checks and their bad-input cases, wrote and read back the views, and rebuilt releases 1.1, 1.2 and 1.3. It ended with exit 2 on one sign-off item: slack passed every path, and failed signoff/pending's row for the output setup miss of runs 025 and 026 as a row with nothing under it.

The row was removed (08a0773), runs/signoff.csv took the run's figures (5b6db28), and ``make reset_enable_path`` was added (3a66ccd). ``git pull`` brought the clone to 3a66ccd, and ``make -j3`` ran again from 00:57 to 01:27 with exit 0. Those commits change no stage input, so every stage, the views and the release builds were kept by their stamps, and the sign-off, the own checks with their cases and the release check ran again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 27,109 placed cells, worst setup -3.7 ps before the clock tree
   * - Global route
     - overflow 0, setup +0.2 ps at SS, hold +4.3 ps at FF, 344 cells from repair
   * - Detailed route
     - 0 router violations, 1,340 s
   * - Extraction before the ECO
     - setup +15.2 ps at SS, hold +14.4, +5.3 and -2.0 ps at SS, TT and FF (2 endpoints), 0 slew misses; one clock net (u_exit gate 3) with 7 pins up to 66.6 ps against 57 ps
   * - ECO clock pass
     - that net routed again alone, 0 violations; afterwards no clock pin over 57 ps
   * - ECO repair pass
     - hold at FF -6.8 ps on 5 endpoints before repair; 528 hold buffers at a margin of 10 ps, 1,065 cells added or changed, 2,133 nets routed; 13 router violations on the first attempt, markers on routed nets in the second and third splices, clean on the fourth
   * - Final extraction
     - setup +3.2 ps at SS (cmd_desc[23] to u_cmd_queue.staged_good), hold +14.6 ps at SS and +9.2 ps at FF

Sign-off and figures
--------------------

signoff ended with SIGNOFF OPEN in the second make: 28 checks passed, routing stood open on its tool row (DRT-0233, tried again), and antenna, rebuilt, levels, faults and record were not applicable (record: the run wrote its figures with --record). lock passed, since the clone stands beside the lock folder. excerpts/028_signoff.txt holds the summary and the worst items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (release 1.3)
     - Run 028 (release 1.4)
   * - Setup at SS (signoff)
     - +9.2 ps
     - +3.4 ps, cmd_desc[23] to u_cmd_queue.staged_good; +24.5 ps at the output ports
   * - Hold at SS, TT, FF (signoff)
     - +6.0, +3.3, +0.3 ps
     - +14.6, +12.0, +9.1 ps
   * - Power at TT
     - 42.97 mW
     - 43.63 mW
   * - IR drop, VDD and VSS
     - 1.48%, 2.12%
     - 1.43%, 2.11%
   * - Placed cells, cell area, utilization
     - 29,676; 4,187.5 um2; 56.4%
     - 31,340 (476 spares); 4,332.8 um2; 57.6%
   * - SLVT share (own check)
     - 4.3%
     - 5.4% (1,703 cells)
   * - clk_core insertion and skew at SS (tools/clock_figures.tcl)
     - 357.1 ps, 77.9 ps
     - 353.8 ps, 86.6 ps
   * - SRAM clock lead at FF
     - 59.6 ps
     - 60.9 ps
   * - Port registers from the mean arrival (signoff, SS)
     - 27.1 ps
     - 29.8 ps
   * - Scan flops in 8 chains
     - 5,177
     - 5,244 (68 spares)
   * - Limb cycles
     - 16,416
     - 16,416

frozen passed against release 1.3's final database with 0 changes to ports, pins, pin order and outline. equiv, rtl, gatesim, bench (16 runs, with the locked bench's new STATUS reads), coverage (100% of lines and branches) and mutants (default draw, 100%) passed. drc passed on its default draw. excerpts/028_clock.txt holds the clock figures.

Every own check passed on the final layout, in both makes: scan shift through the 8 chains, scan-input timing in func and shift, the four-state reset, GDS layers, SLVT share, the floorplan check, the spare check (34 groups, 476 cells, reach 18.1 um) and route_drc (0 markers, 618 and 649 s). Every bad-input case failed as it must. ``make views`` wrote the abstract, netlists, Liberty for SS, TT and FF, SPEF and both SDCs and read them back, and its bad views failed as they must. ``sha256sum --check`` gave OK for releases 1.1, 1.2 and 1.3, and the changed list failed on release 1.1's hash. Release 1.4's final DEF has SHA-256 8a1df491...

The reset-to-enable path
------------------------

``make reset_enable_path`` timed the path from rst_cfg_n to u_enable_sync.first_stage at SS on each release's final layout from this clone, under that release's SDC with one clk_core period as the path's bound:

.. list-table::
   :header-rows: 1

   * - Release
     - Arrival
     - Bound
     - Slack
   * - 1.1
     - 264.5 ps
     - 943 ps
     - +658.7 ps
   * - 1.2
     - 265.1 ps
     - 943 ps
     - +658.1 ps
   * - 1.3
     - 218.1 ps
     - 833 ps
     - +593.2 ps
   * - 1.4
     - 239.7 ps
     - 833 ps
     - +572.6 ps

The path runs from the port's input buffer through the clear of u_rst_cfg.second_stage, an AO21 and a NOR2 to the synchronizer's D. Every release's layout holds the three-cycle rule; releases 1.1 to 1.3 have no constraint that requires it.

DRC draws
---------

``make drc_draws`` ran the 20 seeds chosen on release 1.3's layout (run 022) on this layout, four draws at a time with three deck jobs each, 369 to 611 s a draw. All passed, and with the default draw they drew 132 of the 136 windows that hold cells; (2,8), (7,11), (8,4) and (8,6) were left. Probes of seeds 241 to 321 on this layout, each stopped once its 36 clips were written (about 50 s), found (2,8) and (8,4) in seed 317, (7,11) in seed 252 and (8,6) in seed 248. Those three draws passed (272 to 290 s, four deck jobs), and ``make drc_draws`` over the 23 seeds then found every window that holds cells drawn, 136 of 136, with 0 markers in the rules that signoff judges. The seeds went into DRC_SEEDS. excerpts/028_drc.txt holds the draws and the windows.

Mutants
-------

``signoff run --only mutants --seed N`` for seeds 1, 2 and 3 on release 1.4's RTL, each with its own folder: 30 of 30 and 20 of 20 caught on seeds 1 and 3 (seed 1 set one control mutant aside), and 29 of 30 and 20 of 20 on seed 2. Seed 2's survivor, number 27, is bit 0 of the ADDR_DONE constant at aut_regs.sv line 168 in the copy that selects DONE's bits 31:16 (``_0979_ = _0980_ ? _0620_[31:16] : 16'h0000`` in the tool's mutated.v), which was number 28 on release 1.3's RTL (runs/019). It shows only once DONE passes 65,535.

Metal-only trial
----------------

``make metal_trial TRIAL_INPUTS=`` ran on this layout in the clone at 3a66ccd. It moved u_cmd_queue.ready_reg onto spare_N10_dff0 and two NOR2 and a BUFx3 onto the group's spares, changed 11 nets and routed 13 in three attempts (3 router violations on the first, a marker on a routed net after the second). frozen gave 0 base-layer, port, pin, pin-order and outline changes with 0 cells added, removed, resized or moved; equiv and rtl passed; route_drc found 0 markers in 740 s and the GDS layer check passed. excerpts/028_metal_trial.txt holds the log lines.

After the documents and the hash list were committed, ``make release_check`` in the clone at e8cd825 kept every stage and gave OK for the four final DEFs, release 1.4's included.

What it decided
---------------

Release 1.4 is this layout. The fanout bound carries through the ECO: the output ports keep +24.5 ps at SS. Setup at SS fell from +15.2 ps before the ECO to +3.2 ps after it, with the worst path on the command path (cmd_desc[23] to the queue's staged check), the grade's thinnest as in release 1.3; which of the ECO's changes took the 12 ps was not traced. runs/signoff.csv holds the run's figures.
