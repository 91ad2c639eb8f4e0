022 Release 1.3: make in a fresh clone of 0cbfacf
=================================================

``make -j3`` ran in a fresh clone of commit 0cbfacf (tag v1.3), with an empty build folder, at 6 threads and the router at 8. It built the grade from RTL to GDS, signed it off, ran the own checks with their bad-input cases, wrote and read back the views, and rebuilt releases 1.1 and 1.2 beside it from releases/1.1. It ended with exit 0 after 152 minutes (07:26 to 09:58), while run 023 and the DRC probes below shared the machine.

The grade
---------

Synthesis was done at 07:26, placement at 07:30, the clock tree at 07:34 and the global route at 07:38, with no overflow. The detailed route took 2,229 s with 0 violations. The ECO stage listed 492 nets, routed 492, 494, 497 and 498 nets in four attempts, and its held-wire check passed. The final GDS was written at 08:48.

The final DEF equals run 021's (SHA-256 5abbbfaa5d78d17f184257a3d54ff9210fc7606361d9526fbb20b4e84812f78c in both), and strmcmp finds no difference between the two GDS files. Run 021's ECO stage and the stages after it ran from a copied build folder at bb11dff; this make ran every stage at the release commit and gave the same layout.

Sign-off
--------

``signoff run signoff/erft_aut_1200.toml --record`` ended with SIGNOFF OPEN: 28 checks passed, and routing stands open on its tool row. The routing check was tried again with signoff 1.6d and stopped as before: ``[ERROR DRT-0233] V9 does not have any vias.``. frozen passed with 0 changes to ports, pins, pin order and outline against release 1.2's final database, which the same make rebuilt. The figures that signoff wrote to runs/signoff.csv equal run 021's in every line. The summary is in excerpts/022_signoff.txt.

The own checks passed on the final layout: scan shift through all 8 chains (5,177 flops), scan-input timing, the four-state reset, GDS layers (no shape on V7, M8, V8 or M9), SLVT share 4.3%, the floorplan check, and route_drc with 0 markers in 909 s. Every bad-input case failed as it must. ``make views`` wrote the abstract, netlists, Liberty for SS, TT and FF, SPEF and both SDCs, and read them back; its three bad views failed as they must.

Own figures on this layout: make clock_figures and make retime_release with RETIME_FINAL set to the grade's final folder gave the same tables as run 021 (excerpts/021_classes.txt), and tools/clock_layers.py the same layer shares.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 018 (release 1.2, 943 ps)
     - Run 022 (release 1.3, the grade, 833 ps)
   * - Setup at SS
     - +20.5 ps
     - +9.2 ps, dout_ready to u_out_stage.progress_count[14]
   * - Hold at SS, TT, FF (func and shift)
     - +8.1, +12.7, +8.0 ps
     - +6.0, +3.3, +0.3 ps; at FF from g_bank[0].capture[36] to the scan input of an exit middle register (run 023)
   * - Slew and capacitance
     - 0 pins over
     - 0 pins over
   * - Clock-pin slew
     - 48.0 ps at TT
     - 45.8 ps at TT
   * - Power at TT
     - 37.77 mW
     - 42.97 mW (18.28 mW of it the SRAMs)
   * - Static IR drop, VDD and VSS
     - 1.32%, 1.95%
     - 1.48%, 2.12%
   * - SLVT share (own check)
     - 4.5%
     - 4.3% (1,285 of 29,676 cells)
   * - Cells: synthesized, logic, placed
     - 25,440; 23,734; 29,437
     - 25,504; 23,793; 29,676
   * - Cell area, utilization of the final layout
     - 4,150.3 um2, 56.0%
     - 4,187.5 um2, 56.4%
   * - Utilization at floorplan
     - 48.05%
     - 48.32%
   * - clk_core insertion mean and skew (own script, SS, TT, FF)
     - 357.7 and 67.9, 269.5 and 55.0, 219.4 and 49.5 ps
     - 357.1 and 77.9, 268.8 and 61.5, 218.7 and 54.1 ps
   * - Least SRAM clock lead (own script, SS, TT, FF)
     - 108.0, 79.5, 62.2 ps
     - 96.7, 75.9, 59.6 ps
   * - First-beat latency, limb cycles
     - 15 cycles, 16,416
     - 15 cycles, 16,416
   * - Wire
     - 214,778 um
     - 213,819 um

The worst path of each class at SS and FF is in excerpts/021_classes.txt, which this layout repeats.

Releases 1.1 and 1.2 in the same make
-------------------------------------

The releases' rebuild ran beside the grade with one job and finished at 09:16. ``sha256sum --check --strict releases/final_def.sha256`` gave OK for both final DEFs. The make's bad-input case of that check ran at its start, before either DEF was built, and its changed list failed on the missing files (``FAILED open or read``), not on its hash. The case now waits for both DEFs and stops when one is missing (commit 3a9aba7). Run again on this build folder, the changed list failed on release 1.1's hash (``build/erft_aut/final/final.def: FAILED``), and a list that names a missing DEF stopped the case.

DRC windows
-----------

signoff's drc check runs the deck on 36 of the die's 143 windows of about 9.3 by 9.4 um, and ``--seed`` draws others. tools/drc_windows.py maps each draw's clips to windows, and with --def it lists the windows that hold cells: 136 on both layouts, all but (5,3) to (5,9), which lie under the SRAMs.

The grade. Probes of seeds 1 to 240 on run 021's layout, which is this one, each stopped once its clips were written, gave 239 draws (seed 231 was stopped before its clips). Windows (2,0) and (4,0) came up in one draw each, and (1,0), (2,1), (2,10), (3,0), (3,1), (5,0) and (6,0) in two; the windows under the SRAMs, which hold no cells, came up too. A greedy cover of the first 201 probes gave 19 seeds beside the default draw, and seed 214 added (4,0). ``make drc_draws`` ran those 20 seeds on this layout, three jobs each, 473 to 611 s a seed. Every draw passed, with 0 markers in the rules that signoff judges and 25,734 to 28,357 markers in 14 to 16 of the rules that stock blocks break too, which it does not judge, and with the default draw they checked all 136 windows that hold cells (138 of the 143 windows in all; seed 16 turned out to add none). The draws are in excerpts/022_drc_grade.txt.

Release 1.2. The default draw of run 018 and seeds 307 and 310 of run 021 drew 14 of the 17 windows that hold the ECO's cells. Seeds 305 and 311, from run 021's probes, draw (6,12) and (0,12). Probes of seeds 328 to 359 found (7,11) in seed 340, after 51 earlier draws without it. All three passed, so every one of the 17 windows has been drawn and passed (excerpts/022_drc_release12.txt). The six draws checked 98 of the die's 143 windows on release 1.2's layout. The others were not drawn on it; run 016's draws checked 141 of the 143 windows on release 1.1's layout, before the ECO rerouted 235 nets.
