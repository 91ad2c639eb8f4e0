021 The grade with the SRAM grid's one-row halo
===============================================

``make -j3`` ran in a fresh clone of commit 5e19857, the first with the SRAM grid's halo of 0.27 um below the SRAMs (d6120fe) and with the Makefile fit for a parallel make, at 6 threads and the router at 8. The grade and the releases' rebuild ran side by side, with the releases' Makefile at one job. A first start at d6120fe stopped at once, since the router's technology copy did not wait for the platform under -j.

The grade's stages repeated run 019 up to the global route: the same 26,102 placed cells and -4.0 ps of setup with ideal clocks, the clock tree at +5.1 ps setup and +3.3 ps hold at FF after repair, and the global route with no overflow and -1.9 ps of setup. The detailed route left 0 violations in 25 minutes, and the extraction after it read setup +8.5 ps at SS and hold +0.4 ps at FF, with 11 clock pins on 2 leaf nets over 57 ps.

The ECO stage stopped. Its repair rebuilt two nets, scan_in[6] and the scan net _02960_, and left them with their old pins but without their wires, so it did not list them, and the repaired DEF had them unrouted. Four route attempts of 490 to 496 nets passed their own checks, and the held-wire check then found the two nets changed (``eco held wires: FAIL, 2 unlisted nets changed (_02960_ scan_in[6])``), as it must. The repair session now also lists every net that had wires before the repair and has none after it (commit bb11dff).

The build folder of the grade was copied into a clone of bb11dff, where ``make gds`` ran the ECO stage and the stages after it again, and the sign-off, own checks and views ran there.

Releases 1.1 and 1.2 in the same make
-------------------------------------

The releases' rebuild in the fresh clone ran to its end beside the grade, with its Makefile at one job, and both final DEFs again equal the recorded hashes (``sha256sum --check`` on releases/final_def.sha256: OK and OK). The make ended with exit 2 only because the grade's ECO stage had stopped; it took 95 minutes.

The ECO stage again
-------------------

In the clone of bb11dff the repair listed 492 nets, the 490 of before and the two that had lost their wires, and four route attempts of 492, 494, 497 and 498 nets ended clean. The held-wire check passed, and the extraction read setup +8.6 ps at SS, hold +6.0 ps at SS and +0.3 ps at FF, no slew miss and 48.7 ps of clock-pin slew at worst.

Sign-off
--------

``signoff run signoff/erft_aut_1200.toml --record`` ended with SIGNOFF OPEN: 28 checks passed, and routing stands open on its tool row (DRT-0233). IR drop passed at 1.48% on VDD and 2.12% on VSS, where run 019 read 2.77%; the worst VSS point moved from under the south SRAM row to a clock repeater at (16.6, 70.7). frozen passed with 0 changes to ports, pins, pin order and outline against release 1.2's final database, equiv and rtl passed, gatesim 24 of 24, drc on the default draw with 0 markers in the rules that it judges. The summary is in excerpts/021_signoff.txt.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 018 (release 1.2, 943 ps)
     - Run 021 (grade, 833 ps)
   * - Setup at SS
     - +20.5 ps
     - +9.2 ps, dout_ready to u_out_stage.progress_count[14]
   * - Hold at SS, TT, FF (func and shift)
     - +8.1, +12.7, +8.0 ps
     - +6.0, +3.3, +0.3 ps, on a scan path from g_bank[0].capture[36] to an exit middle register
   * - Slew and capacitance
     - 0 pins over
     - 0 pins over
   * - Clock-pin slew
     - 48.0 ps at TT
     - 45.8 ps at TT
   * - Port registers from the mean arrival
     - 29.8 ps at SS (limit 47.2)
     - 27.1 ps at SS (limit 41.65)
   * - Power at TT
     - 37.77 mW
     - 42.97 mW (18.28 mW of it the SRAMs)
   * - Static IR drop, VDD and VSS
     - 1.32%, 1.95%
     - 1.48%, 2.12%
   * - SLVT share (own check)
     - 4.5%
     - 4.3%
   * - Cells: synthesized, logic, placed
     - 25,440; 23,734; 29,437
     - 25,504; 23,793; 29,676
   * - Cell area, utilization of the final layout
     - 4,150.3 um2, 56.0%
     - 4,187.5 um2, 56.4%
   * - Utilization at floorplan
     - 48.05%
     - 48.32%
   * - clk_core insertion mean and skew (own script, SS)
     - 357.7 and 67.9 ps
     - 357.1 and 77.9 ps
   * - clk_core insertion mean and skew (own script, TT, FF)
     - 269.5 and 55.0 ps, 219.4 and 49.5 ps
     - 268.8 and 61.5 ps, 218.7 and 54.1 ps
   * - Least SRAM clock lead (own script, SS, TT, FF)
     - 108.0, 79.5, 62.2 ps
     - 96.7, 75.9, 59.6 ps
   * - First-beat latency, limb cycles
     - 15 cycles, 16,416
     - 15 cycles, 16,416
   * - Wire
     - 214,778 um
     - 213,819 um

The worst path of each class at SS (setup) and FF (hold) is in excerpts/021_classes.txt: the command path +17.5 ps, dout_ready +9.2 ps, din_req_ready +16.5 ps, the control paths +31.5 ps, the route bits' copies +152.8 ps, and every network level, the SRAM reads and the AXI4-Lite paths above +199 ps at SS. At FF the scan paths from capture registers to the exit network hold +0.3 ps, the control paths +2.9 ps, and every other class +8 ps or more. The trunk's clock nets run 91.3% on M4 to M7 and the leaf nets 33.9%.

Hold at FF is +0.3 ps, where the ECO's repair aims at 8 ps and run 019 ended at +2.7 ps. It is met, but the route attempts after the repair took most of the margin.

Own checks and views
--------------------

The own checks on the final layout passed, each bad case failed as it must, and ``make views`` wrote and read back every view. The Liberty views read 0 to 1.5 ps more slack than the flat block at the ports, within the 2.0 ps tolerance, and the plain SDC of both modes gave every arrival and required time of the constraints.

The final layout is drawn in excerpts/021_final_small.png. This layout is the grade's candidate for release 1.3, but it is not the release build: its ECO stage and the stages after it ran from a copied build folder at a later commit. Release 1.3 needs a ``make`` in a fresh clone at its release commit.
