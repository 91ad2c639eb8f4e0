015 Make from a clean checkout with the incremental ECO
=======================================================

``make`` (``signoff`` and ``views``) ran from a fresh clone of commit f1189ea with an empty build folder, at the new lock, beside no other run but the CI test. The stages ran at 6 threads and the router at 8. The ECO stage's first attempt to check a splice, which re-checked each marker in a box of its own, took over 5 minutes for one box, since the coarse gcell grid made that box's tile the whole die. That make was stopped there, the clone was pulled to de15ec8, which checks on two gcell grids instead, and ``make`` ran again. It took the route stage's results as they were, since their inputs had not changed, and ran the ECO stage from its start.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
   * - clone, platform, synthesis to global route
     - 13:28
   * - detailed route (923 s, 0 violations)
     - 13:44
   * - ECO stage at de15ec8, from its start (extraction, repair, five route attempts, fill, held-wire check, extraction)
     - 14:37
   * - final, GDS
     - 14:39
   * - whole signoff run (10 minutes)
     - 14:49
   * - own checks on the final layout, with the router's DRC check as one tile (772 s), and the bad-input cases
     - 15:06
   * - views written and read back, bad-view cases
     - 15:21, exit 0

The ECO stage
-------------

Before the ECO, the flow's extraction of the routed layout read hold at FF of -0.6 ps on 2 endpoints and +4.0 ps at SS, 56 pins over the slew limit, and 12 clock pins of one leaf net, ``clknet_3_0__leaf_u_exit.g_gate[3].u_gate.gated_clk``, at up to 72.3 ps at SS. The repair added or changed 408 cells and changed 814 signal nets, and the leaf clock net was listed with them: 815 of 30,439 nets.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Router violations left
     - Checker's markers on routed nets, in both checks
     - Route time
   * - 1
     - 815
     - 6, each against a held net
     - 
     - 275 s
   * - 2
     - 821
     - 1, against the held net net643
     - 
     - 232 s
   * - 3
     - 822
     - 0
     - 7 corner spacings, each between a routed and a held net
     - 234 s
   * - 4
     - 829
     - 0
     - 1 corner spacing, between ``_04524_`` and the held ``_04905_``
     - 258 s
   * - 5
     - 830
     - 0
     - 0
     - 255 s

Each check of a splice took 69 to 82 s: the DEF's gcell grid of 570 nm gave 141 to 144 markers, nearly all along tile edges, and the check on a grid of 630 nm kept only the markers above. The held-wire check then passed: 29,609 nets kept the route stage's entry line for line, and the 830 listed nets took the scratch session's wiring. The stage's log lines are in excerpts/015_eco.txt.

Before and after
----------------

In the flow's extraction (the platform's technology, as the final stage and sign-off read it) and in sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - After the ECO
     - Sign-off, run 015
     - Sign-off, run 012 (every wire routed again)
   * - setup SS, TT, FF
     - +9.9, +118.3, +172.2
     - +9.7, +118.2, +172.1
     - +33.2, +137.1, +190.1
     - +37.0 at SS
   * - hold SS, TT, FF
     - +4.0, +6.7, -0.6 (2 endpoints)
     - +7.9, +12.7, +8.0
     - +7.9, +10.8, +5.2
     - +12.4, +7.9, +1.2
   * - pins over the slew limit
     - 56
     - 0
     - 0
     - 0
   * - worst clock-pin slew
     - 72.3 at SS, 12 pins over 57
     - 54.2 at SS
     - 48.0 at TT
     - 56.0 at TT
   * - signal nets routed again
     - 
     - 830 of 30,439
     - 
     - 30,031, every wire
   * - router violations, checker markers
     - 0
     - 0, 0
     - 0 (one tile)
     - 0 (one tile)

The repair aimed at 8 ps of hold at every corner, and after the route the flow's extraction reads +7.9 ps at SS and +8.0 ps at FF. Sign-off reads +5.2 ps at FF: its five worst hold paths at FF start at input ports (``scan_in[1]`` to the SI pin of a Benes middle register, ``din_data``, ``dout_ready``). The cause is the port budgets' reference register, below.

Sign-off
--------

SIGNOFF OPEN, 27 checks passed, and routing open with its tool row (DRT-0233), as in signoff/pending. signoff 1.6d still stops there with DRT-0233 (V9 does not have any vias). clocks and drc, which failed on run 014's layout, pass: the worst clock-pin slew is 48.0 ps at TT, the port-register skew 29.9 ps at SS, and drc's default draw of 36 windows has 0 markers in the rules that it judges. Power is 37.72 mW, 16.1 mW of it the SRAMs, static IR drop 1.32% on VDD (9.2 mV) and 1.95% on VSS (13.7 mV), 29,276 cells placed, 4,130.9 um2 of cells, 213,410 um of wire. The summary is in excerpts/015_signoff_whole.txt.

Own checks
----------

Every own check passed on the final layout and failed on its bad input: scan shift through the eight chains (5,106 flops, no SRAM collision), scan-input timing (0 of 5,106 scan inputs without a hold check at FF in func and in shift), the four-state reset, the GDS layers, the SLVT share (4.4%, 1,300 of 29,276 cells), the floorplan check, the held-wire check of the ECO (case eco_held_moved) and the router's DRC check on the final layout as one tile: 0 markers, 772 s.

Views
-----

Every view was written and read back, and each of the three bad views failed as it must. The Liberty views read 0.42 to 1.49 ps more slack than the flat block at SS, 0.31 to 0.97 at TT and 0.22 to 0.64 at FF, over 16 figures per corner, within the 2.0 ps tolerance. The flat figures of this check come from a session that read the SDC before the parasitics, as the flow's sessions did (see below).

The port budgets' reference register
------------------------------------

The SDC takes each port's delays at the clock pin of a register near the mean clock arrival (``at_mean_arrival``), and picks that register from the arrivals that the timer has when the SDC is read. Every session of the flow read the SDC before the parasitics. On the final layout of this run, a session that reads the final SPEF first and then the SDC, at SS, TT and FF, picked ``u_entry.g_level[3].g_lane[6].g_middle.middle[10]`` as the clk_core reference and read hold at FF of +5.0 ps at ``scan_in[1]``; one that reads the SDC first picked ``u_out_stage.g_lane[3].head_word[11]``, read +8.0 ps as its worst at FF, and +20.1 ps on the ``scan_in[1]`` path. Sign-off read +5.2 ps there, with ``u_out_stage.g_lane[1].tail_word[46]`` as its reference. The ECO's repair had therefore judged the input ports against a reference that sign-off does not use. Commit 0743c22 makes the sessions after the route (extraction, ECO, final, views and the views check) read the SDC after the parasitics, with the three corners where sign-off loads them, and run 016 runs the ECO stage again with it.

A first run of the ECO stage at 0743c22 was stopped after its extraction: that commit had also moved the platform's RC settings (setRC.tcl) after the extraction, and the extraction takes the via resistances from them. Without them the SPEF was 44.2 MB against 49.0 MB, ``axil_araddr[2]`` extracted at 49 ohms in one resistor against 111 ohms in three, and the routed layout read 0 slew misses and +11.9 ps of hold at SS, against 56 and +4.0 ps. Commit fb7ef74 reads the settings before the extraction again, and the SPEF is then the same as before 0743c22 but for its date line.

Not checked
-----------

signoff's drc ran on its default draw of 36 windows only. Run 013's draws covered 142 of 143 windows of run 012's layout, and the ECO changed wiring across the die, so that coverage does not carry over; run 016 draws the seeds again on its own layout. The stage's DRT-1231 branch has never run, since no attempt stopped that way, and it has no bad-input case.
