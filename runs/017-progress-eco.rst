017 PROGRESS put into release 1.1's layout by ECO
=================================================

Release 1.2 adds the PROGRESS register (ERFT-AUT interface, Completion and progress) after RTL freeze, as a placement ECO on release 1.1's final database (doc/plan.rst, Release 1.2). The block has no spare cells, so this is not a metal-only change: the new cells take free sites, and no start cell moves. This run built it in the main build folder, in five trials, from the working trees that became commits 841ec12 and fc1e2a7, at 6 threads and the router at 8. Run 018 repeats the last trial with ``make`` in a fresh clone at fc1e2a7, and release 1.2's figures are run 018's.

Start database
--------------

``make`` first rebuilt release 1.1 from this checkout, through synthesis, placement, the clock tree, the route, the ECO stage and the final stage. Its route and ECO stages ran exactly as in run 016 (the ECO routed 819, 825, 826 and 834 nets in four attempts), and the final DEF is the same file:

.. code-block:: text

   0ad78c539a2233d0888f0a4881286a16df152ddf035e6e0c0af639eede5c31eb  build/erft_aut/final/final.def (this run)
   0ad78c539a2233d0888f0a4881286a16df152ddf035e6e0c0af639eede5c31eb  run 016's final.def

The final databases are equal byte for byte too, so the trials below, which read run 016's database from its clone, started from the same layout as the last one.

The change
----------

The patch module synthesized to 128 cells, 16 of them DFFHQN flops, with the block's own ORFS settings. eco/progress/patch.tcl bound its inputs to the start's nets and cut the D pins of axil_rdata[15:0], axil_rresp[1] and axil_bresp[1]. The new cells were legalized at most 7.2 um from the mean of their pins, in x 49.5 to 86.0 um and y 89.4 to 119.3 um, between the output stage and the register file, above the SRAM field. Each of clknet_leaf_85, 86, 87 and 89 of clk_core took four of the new flops, 5.5 to 12.0 um from its buffer. The flops entered chain scan_in[3] ahead of u_tile_buffer.g_bank[7].read_address[1], which grew from 716 to 732 flops.

The whole changed RTL synthesized to 25,440 cells against release 1.1's 25,323.

Trials, and what they changed
-----------------------------

The first two trials held the start cells with dont_touch during the repair, so that nothing could resize them, the second with the flops on the patch's nets left free. The repair stopped at once in both, the second time with:

.. code-block:: text

   [INFO RSZ-0046] Found 31 endpoints with hold violations.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'din_data[360]'.

The resizer puts no hold buffer ahead of a pin of a held cell, and 13 of the 31 endpoints were release 1.1's own, below the 8 ps aimed at. The start cells are now left free. With setup met and no slew miss, the repair only adds hold buffers, and the ECO stage locks every unchanged cell while it legalizes them. signoff's frozen check counted no resized and no moved cell in the two trials that reached it.

The third trial bound the patch's inputs to the port nets themselves. Sign-off then failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 89 s
           fail port_buffers: 9 ports meet logic with no buffer or pad between: axil_araddr[2], axil_araddr[5], axil_araddr[6], axil_araddr[7], axil_arvalid and 4 more

Release 1.1 reaches each input port through an input buffer, and through hold buffers ahead of it on some AXI4-Lite inputs. An input now binds to the net after its buffers, and an output to the net ahead of its output buffer. That layout gave setup +17.8 ps at SS in sign-off, on dout_ready to progress_count[10], 163 cells added and the same hold as the fourth.

The fourth trial (commit 841ec12) passed sign-off (below), but flow/checks/route_drc.tcl, the stand-in for the routing check, failed on its final layout:

.. code-block:: text

   route_drc: Lef58EolKeepOut 18
   route_drc: FAIL: 18 markers in final.def, 741 s, report .../route_drc.rpt

Each of six held nets had an M2 wire end beside a new count flop (net2275 at u_out_stage.progress_count[11], at x 61.115 um), three markers each. The ECO check after the splice counts only markers that name a routed net, and these named a held net and a new cell, so it passed them over. With ECO_CHECK_CELLS set, which release 1.2's ECO sets, a marker that names a cell on a routed net counts too. On the fourth trial's last splice the check then failed as it must, with 18 markers in both checks and the six held nets listed for the next attempt. Release 1.1's own stage keeps its rule, so that it rebuilds the same layout. signoff's drc (KLayout deck, default windows) had passed that layout, so the deck does not hold this rule.

ECO stage of the fourth trial
-----------------------------

Before the repair the flow's extraction read hold -22.9 ps at SS and -32.3 ps at FF on 17 and 18 D pins of the 16 cut read-data registers and the two response registers, whose new paths from the AXI4-Lite inputs and the count were short. The repair added 31 hold buffers and changed 62 nets, and with the splice's 182 nets 225 were routed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Router violations left
     - Checker's markers on routed nets, in both checks
     - Route time
   * - 1
     - 225
     - 0
     - 5 (3 held nets named)
     - 189 s
   * - 2
     - 228
     - 0
     - 1
     - 193 s
   * - 3
     - 229
     - 0
     - 1, a corner spacing between entry_data[249] and progress_patch_012_
     - 177 s
   * - 4
     - 230
     - 0
     - 0
     - 155 s

The held-wire check passed: 30,370 nets kept their routed wires, 230 were routed again and 199 of them changed. No clock pin read over 57 ps. runs/excerpts/017_eco.txt has the stage's lines.

Fifth trial
-----------

The fifth trial (commit fc1e2a7) ran the ECO stage again with the new check, from the same splice and repair (31 hold buffers). Its first splice had 25 markers in both checks on routed nets or new cells, and nine held nets were added:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Router violations left
     - Checker's markers counted, in both checks
   * - 1
     - 225
     - 0
     - 25 (9 held nets named)
   * - 2
     - 234
     - 0
     - 1
   * - 3
     - 235
     - 0
     - 0

The held-wire check passed with 235 nets routed again, and the flow's extraction read setup +21.5 ps at SS and hold +8.1 and +8.0 ps at SS and FF. route_drc gave 0 markers on its final layout (822 s). The fifth trial's sign-off is run 018's.

Sign-off of the fourth trial
----------------------------

``make signoff`` gave SIGNOFF OPEN with 28 checks passed and the routing tool row open (DRT-0233, as for release 1.1; its pending row now covers both configurations). frozen passed on ports, pins, pin order, outline and placement with no exception:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 159 (128 of the patch, 31 hold buffers)
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 230

equiv proved 5,134 registers' next states and 589 outputs of the final netlist equal to the whole changed synthesis, and rtl proved 5,204 registers and 589 outputs equal to the changed RTL, with no entry added for this change. gatesim passed 24 of 24 runs on both netlists in 910 s, since test=axi now runs 1.14 M cycles.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 016 (release 1.1)
     - Run 017 (release 1.2)
   * - Setup at SS
     - +32.5 ps
     - +24.9 ps, dout_ready to u_out_stage.progress_count[10]
   * - Hold at SS, TT, FF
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
   * - DRC
     - pass
     - pass (default windows)

The worst paths of the change in the fourth trial, from eco/progress/report.tcl on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - setup through the patch (dout_ready to progress_count[10])
     - +25.0 ps
     - +231.5 ps
   * - setup into the response registers (axil_arvalid to axil_rdata[15])
     - +332.6 ps
     - +639.1 ps
   * - hold through the patch (progress_count[6] to progress_count[12]'s scan input)
     - +36.6 ps
     - +12.6 ps
   * - hold into the response registers (progress_count[1] to axil_rdata[1])
     - +79.7 ps
     - +27.9 ps

Setup at SS lost 7.6 ps to the new path from dout_ready, whose input budget leaves 490 ps inside the block, across about 60 um from the east edge to the count. Hold at FF after the route is +8.0 ps, on the 8 ps that the repair aims at.

Mutants
-------

The function checks ran on the patched copy at -j 4 with the default draw and seeds 1 to 3. Coverage was 100% of 315 lines and of 159 branches.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
   * - default
     - 30 of 30
     - 20 of 20
     - none
   * - seed 1
     - 30 of 30
     - 20 of 20, one set aside by the tool's rule
     - none
   * - seed 2
     - 29 of 30
     - 20 of 20
     - 28
   * - seed 3
     - 30 of 30
     - 20 of 20
     - none

Survivor 28 of seed 2 is bit 0 of the ADDR_DONE constant at aut_regs.sv line 168 of the patched copy. Yosys splits the case statement into one selector for each range of bits that its arms assign, and each selector has its own copy of the constant. The drawn copy selects DONE's bits 31:16 (in the tool's mutated.v, ``_0972_ = _0974_ ? _0613_[31:16] : 16'h0000``, where ``_0974_`` compares araddr[7:2] with 2 in place of 3). It moves bits 31:16 of DONE to the ERROR word, so it shows only once DONE passes 65,535. That takes 65,536 descriptors of at least 8,192 cycles each, about 5.4e8 cycles, far beyond the bench's 40 s, so it stays listed as a survivor that no bench run can reach.

Release 1.1's DONE-decode survivor
----------------------------------

Release 1.1's survivor (seed 2, number 22, runs/010) is the same kind of mutant. In release 1.1 the selector that it changes covers DONE's bits 31:7, so DONE reads its count modulo 128 and ERROR reads its flags with bits 31:7 of the count. No bench run reached 128 completions, which is why every read in run 010 returned the model's word. A miter of release 1.1's aut_regs alone with the mutant (sby with abc pdr) failed at step 129, and abc's bmc3 found no difference in 129 frames, so 128 completions are the shortest case. Release 1.2's test=axi carries DONE to 139 with one-limb descriptors and reads every register word at 128, 129 and 139. With the same change made by hand to the bits 15:7 selector of the patched RTL, test=axi failed:

.. code-block:: text

   ERROR cycle 1051713: read of 08 accepted on edge 1051711 gave 00000080, expected 00000000 under mask ffffffff

Release 1.1's bench, which rtl/ and tb/ keep, does not have this test, so mutant 22 still survives there.

Not run
-------

- signoff's drc ran its default windows only. The seeds of run 013 were not drawn on these layouts.
- The fourth trial's own checks passed apart from route_drc: scan shift through 5,122 flops in 8 chains, scan-input timing in both modes, the four-state reset, the GDS layers, the SLVT share (4.5%), the floorplan check, and every bad-input case. Its views were stopped when the fifth trial began. The fifth trial ran only route_drc of the own checks. Run 018 ran them all.
