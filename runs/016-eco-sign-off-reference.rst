016 Make with the SDC read after the parasitics
===============================================

Run 015's clone was pulled to fb7ef74, which makes the sessions after the route read the SDC after the routed parasitics (0743c22) and keeps the platform's RC settings before the extraction (fb7ef74), and ``make`` ran again. Synthesis to the detailed route were taken as they were, since no input of theirs had changed, so the routed database is run 015's. The ECO stage, the final stage, the whole signoff run, the own checks and the views ran again. Stages ran at 6 threads and the router at 8. Run 015's record gives the cause and the trial that was stopped. The views' Liberty check failed in this make, and ``make views`` ran again at 2276ae8 (Views, below).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - ECO stage: extraction, repair, four route attempts, fill, held-wire check, extraction
     - 15:58
   * - final, GDS
     - 16:02
   * - whole signoff run
     - 16:12
   * - own checks on the final layout and their bad-input cases
     - 16:28
   * - views written and read back, bad-view cases
     - 16:41, failed (Liberty check at SS)
   * - ``make views`` again at 2276ae8
     - 17:00, exit 0

The ECO stage
-------------

Before the ECO the flow's extraction read setup +35.7 ps at SS, hold +4.0 ps at SS and -0.6 ps at FF (2 endpoints), 56 pins over the slew limit and 12 clock pins of one leaf net over 57 ps (72.3 ps at SS). The clk_core reference of the port budgets is now picked on the routed wires (``u_out_stage.skid_row[0][6]``), and setup at SS reads +35.7 ps where run 015's order read +9.9 ps, since the input ports' setup paths were judged against a register whose arrival lay late. The repair added 3 slew buffers and 407 hold buffers and changed 818 signal nets, and the leaf clock net was listed with them: 819 of 30,441 nets.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Router violations left
     - Checker's markers on routed nets, in both checks
     - Route time
   * - 1
     - 819
     - 6, each against a held net
     - 
     - 313 s
   * - 2
     - 825
     - 1, against the held net net643
     - 
     - 286 s
   * - 3
     - 826
     - 0
     - 8 corner spacings, each between a routed and a held net
     - 265 s
   * - 4
     - 834
     - 0
     - 0
     - 262 s

The held-wire check passed: 29,607 nets kept the route stage's entry line for line. The stage's log lines are in excerpts/016_eco.txt. The repair session warns that it has no estimated parasitics and uses wire-load models (EST-0027): the nets that it creates are timed without wires until the extraction after the route. Whether run 015's repair gave the same warning is not known, since its log was not kept.

Before and after
----------------

In ps. The flow's figures are from its extraction, read as in fb7ef74. Run 015's sign-off is of the layout whose repair judged the input ports against the other reference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - After the ECO
     - Sign-off, run 016
     - Sign-off, run 015
     - Sign-off, run 012 (every wire routed again)
   * - setup SS, TT, FF
     - +35.7, +139.2, +191.3
     - +32.2, +137.9, +190.5
     - +32.5, +137.1, +190.3
     - +33.2, +137.1, +190.1
     - +37.0 at SS
   * - hold SS, TT, FF
     - +4.0, +6.7, -0.6 (2 endpoints)
     - +7.9, +12.7, +7.2
     - +7.9, +12.1, +7.6
     - +7.9, +10.8, +5.2
     - +12.4, +7.9, +1.2
   * - pins over the slew limit
     - 56
     - 0
     - 0
     - 0
     - 0
   * - worst clock-pin slew
     - 72.3 at SS, 12 pins over 57
     - 54.2 at SS
     - 48.0 at TT
     - 48.0 at TT
     - 56.0 at TT
   * - signal nets routed again
     - 
     - 834 of 30,441
     - 
     - 830 of 30,439
     - 30,031, every wire
   * - router violations, checker markers
     - 0
     - 0, 0
     - 0 (one tile)
     - 0 (one tile)
     - 0 (one tile)

The repair aimed at 8 ps of hold at every corner. After the route the flow reads +7.2 ps at FF, on ``din_data[360]`` to ``g_input[5].word[40]``, and sign-off reads +7.6 ps on the same path, with ``u_out_stage.g_lane[1].tail_word[46]`` as its reference. SS stays at +7.9 ps on an SRAM read path (``g_bank[7]`` rdata_out[24] to capture[24]) in both.

Sign-off
--------

SIGNOFF OPEN, 27 checks passed, and routing open with its tool row (DRT-0233), as in signoff/pending. signoff 1.6d stops there with DRT-0233 as before. Hold is the same in func and shift. The worst clock-pin slew is 48.0 ps at TT, the port-register skew 29.9 ps at SS, and drc's default draw of 36 windows has 0 markers in the rules that it judges (26,265 in the 15 rules that stock blocks break too). Power is 37.72 mW, 16.1 mW of it the SRAMs; static IR drop 1.32% on VDD (9.2 mV) and 1.95% on VSS (13.7 mV); 29,278 cells placed, 4,131.1 um2 of cells, 213,423 um of wire, 55.9% of the core. The summary is in excerpts/016_signoff_whole.txt.

Own checks
----------

Every own check passed on the final layout and failed on its bad input: scan shift through the eight chains (5,106 flops, no SRAM collision), scan-input timing (0 of 5,106 scan inputs without a hold check at FF in func and in shift), the four-state reset, the GDS layers, the SLVT share (4.4%), the floorplan check, the held-wire check (case eco_held_moved) and the router's DRC check on the final layout as one tile: 0 markers, 744 s.

Views
-----

The first ``make`` wrote every view with its session reading the SDC after the parasitics, and the Liberty check failed at SS: the views read 2.7 to 3.1 ps more hold slack than the flat block at the cmd, din, dout and AXI4-Lite outputs, against the 2.0 ps tolerance. The SS view of that session had clock-to-output arcs at the two lightest loads (1.44 and 2.88 fF) equal to each other and to the value at the SDC's own 4 fF load: 467.39 ps on ``axil_arready`` from clk_cfg, where a session that reads the SDC first gives 459.42 and 463.70 ps, and the same from 5.76 fF up. The ``rst_cfg_n`` to ``axil_arready`` arc also read 10.6 ps more. Why the order changes these arcs was not found. Commit 2276ae8 returns the Liberty session to the earlier order, as in release 1.0; its arcs are measured from the clock port, so the reference register does not enter them. The plain SDC and the check's flat block keep the new order.

``make views`` at 2276ae8 then wrote and read back every view, and each of the three bad views failed as it must. The abstract LEF has 0 pins off their edge or layer and M1 to M7 obstructed over the block; each mode's plain SDC was written back command for command (3,761 in func, 3,758 in shift) and gave every arrival, required time and group slack equal to the constraints'; the Liberty views read 0.42 to 1.49 ps more slack than the flat block at SS, 0.31 to 0.97 at TT and 0.22 to 0.64 at FF, within the 2.0 ps tolerance. The table is in doc/integration.rst. The plain SDC's clk_core reference is ``u_entry.g_level[3].g_lane[6].g_middle.middle[10]``; sign-off's own session picked ``u_out_stage.g_lane[1].tail_word[46]``.

DRC windows
-----------

signoff's drc ran on run 016's final layout on the 23 seeds of run 013 (``signoff run signoff/erft_aut.toml --only drc --seed N --out DIR -j 4``, two or three runs at a time), beside the whole signoff run's default draw. All 24 passed: 0 markers in the rules that signoff judges, and 25,944 to 28,006 markers per run in the 15 rules that stock blocks break too. Each run took 310 to 386 s. tools/drc_windows.py mapped the draws to the die's 11 by 13 windows: together they cover 141 of 143. Windows (5,4), at x 46.6 to 55.9 um and y 37.6 to 47.0 um, and (7,11), at x 65.2 to 74.5 um and y 103.3 to 112.6 um, were drawn by none of them, so the deck has not run on them in this layout. Seed 238 drew (5,4) on run 012's layout. The list is in excerpts/016_drc_windows.txt.

Not checked
-----------

The stage's DRT-1231 branch has never run, since no attempt stopped that way, and it has no bad-input case. The stages up to the route still read the SDC before their parasitics, so placement, the clock tree and the global route judge the input ports against a reference picked on estimated or no wires; only the ECO stage and later judge them as sign-off does.
