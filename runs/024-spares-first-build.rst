024 Release 1.4: first build with spare cells, and the metal-only trial
=======================================================================

``make gds`` built the grade with spare cells from its synthesis to GDS in the working checkout, at commit 696fd61 with the spare stage and the ECO's two passes uncommitted (they went into 5c32f6a with the fixes below). Stages ran at 6 threads and the router at 8. Some procedures in flow/scripts/pnr_util.tcl changed while the run was going, so its stages did not all run with the same files. This run is a trial and not the release. It found the ECO's setup fault and gave the map's places, the early sign-off findings and the metal-only trial.

Spares and placement
--------------------

The spare stage laid 34 groups, 476 cells and 70.9 um2. Each group took the free sites nearest its centre, and none moved more than a few sites. place.tcl put the 68 spare flops in the scan chains (5,245 flops, 91 of them on clk_cfg). repair_tie_fanout left the spares' ties alone, since their nets are dont_touch, and every tie net held only its group's pins. OpenDB skips a dont_touch instance in global connections (ODB-0383), so the spare stage connects the supplies before it marks them.

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - Release 1.3 (run 022)
     - Run 024
   * - Worst setup slack at SS
     - -4.0 ps
     - +2.7 ps
   * - Design area, utilization of the core
     - 6,038 um2, 52%
     - 6,110 um2, 53%
   * - SLVT share (own check)
     - 
     - 6.1% (1,611 of 26,589 cells)
   * - Static drop estimate at TT (flow/scripts/ir_estimate.tcl)
     - 1.41% VSS
     - 1.02% VDD, 1.41% VSS

signoff's structure, equiv, rtl and gatesim ran on the placed netlist, with the spares in (excerpts/024_early_spares.txt). All four passed, so the spares need no [[allow]] or [[inserted]] entry. The spare flops have no functional fanout and structure names neither their tied inputs nor their open outputs.

Clock tree and route
--------------------

The tree put every spare flop on a leaf (5,156 registers on clk_core, 360 delay buffers, skew 42.3 ps at SS at this stage). Hold repair then protected the flops. At global route, setup at SS was -1.9 ps on one endpoint and hold at FF +1.4 ps, with no overflow. The detailed route took 1,400 s with 0 violations.

ECO
---

The clock pass found no clock pin over 57 ps on this layout, so it routed nothing. The extraction before the repair read setup at SS -22.3 ps on 23 output ports, from the skid buffer's count (u_out_stage.skid_count[1]) through the select tree of the 512-bit output mux to dout_data. The repair pass fixed slew first, with one buffer (wire1, BUFx24, 119 loads). Its test for setup repair ran after that, on the new buffer's wire-load estimates, which read the output paths as met, so setup was not repaired at all. The route needed all six attempts. After the ECO, setup at SS read -20.5 ps on 30 ports, hold at FF +5.8 ps (u_cmd_queue.g_slot[2].above[25] to u_route.read_dst_base[5]), hold at SS +7.9 ps, and the worst clock pin 54.0 ps.

Fixes, in 5c32f6a:

- The setup test takes the extracted slack from before the slew repair as well.
- The hold margin of the repair is 10 ps. The repair reached +8.0 ps on its own estimates, and the extraction after the route read +5.8 ps.
- The route may try ten times.

The route's slack at the ports (-22.3 ps against -1.9 ps at global route) comes from the select tree's wire. Release 1.3 had a tree of smaller buffers there, with 26 loads at most, and +89 ps on the same path.

Metal-only trial
----------------

``make metal_trial TRIAL_INPUTS=`` ran flow/scripts/metal_eco.tcl on this run's final database. The spare flop spare_N10_dff0 took u_cmd_queue.ready_reg's D net and its one functional load, and the register kept its place, its D and its scan chain. spare_N10_nor0, nor1 and buf0 took the nets of two NOR2x1 and one BUFx5 of the register's logic, whose outputs were left open. 11 nets changed, and the scratch route routed them over the others' wires in two attempts (the first left one corner spacing marker beside a held net, which the second routed too). The held-wire check passed with 31,417 nets as routed.

signoff/erft_aut_1200_metal_trial.toml, with this run's final database as its start, gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - pass: base_layers, ports, pins, pin_order and outline with 0 changes; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12
   * - equiv
     - pass: 5,244 of 5,244 registers' next states proved
   * - rtl
     - pass: 5,314 of 5,314 registers' next states proved

route_drc found 0 markers on the trial's final DEF (1,661 s), and gds_layers passed on its GDS.

equiv and rtl pair the spare flop with ready_reg as a copy of it, since both have the same next state, and the old register, whose output now reaches only the next scan input, is not compared in func. No cell was renamed. A probe renamed spare_N10_dff0 in a copy of the trial's database: base_layers still read 0 changes, and the figures read 1 cell added and 1 removed. base_layers therefore compares cells by master and place, not by name. Setup and hold after the trial read as this run's did, within 0.1 ps (+5.7 ps at FF).

Sign-off of this layout
-----------------------

``signoff run signoff/erft_aut_1200_spares.toml`` (without --record) ended with SIGNOFF FAIL: 27 checks passed, slack failed on the output setup above (-22.8 ps, 36 of 595 endpoints), record failed since runs/signoff.csv had no row for the new configuration, and routing stood open on its tool row. frozen passed against release 1.3's final database (ports, pins, pin order, outline: 0 changes), and drc, ir (1.82% VDD, 2.12% VSS), power (43.58 mW at TT), gatesim, bench, coverage and mutants passed. Hold read +7.9, +11.2 and +5.8 ps at SS, TT and FF.

Release 1.3 from its commit
---------------------------

``make release_13`` wrote commit 0cbfacf to build/release_1.3/src and built the grade there with that commit's Makefile. Its final DEF gave 5abbbfaa5d78d17f184257a3d54ff9210fc7606361d9526fbb20b4e84812f78c, release 1.3's hash, and ``sha256sum --check`` passed for all three releases.

Not run
-------

The own checks other than the spare check, make views and the DRC draws were not run on this layout, since it is not the release.
