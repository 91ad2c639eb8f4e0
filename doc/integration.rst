ERFT-AUT integration notes
==========================

ERFT-AUT is handed to the cluster as one routed flat block, ``erft_aut``, on the seven-metal stack. The accelerator has eight copies, one per compute cluster. Release 1.3 adds a faster grade of the block for clusters of the 1,200 MHz bin, with the same top module, ports, pins, outline and function, built in build/erft_aut_1200. These notes give the grade's figures where they differ. Its ports, descriptor, registers and the rules at its ports are specified in ERFT-AUT interface, and its floorplan, grid and budgets in ERFT-AUT plan. These notes collect what the chip and the cluster must provide around the block.

Clocks
------

The block takes two clocks, both at ports on the north edge.

- clk_core runs at 943 ps (833 ps in the 1,200 MHz grade).
- clk_cfg runs at 1,886 ps (1,666 ps in the grade). It is divided by two from clk_core's source outside the block, and each of its rising edges falls on a rising edge of clk_core. The two clocks are timed together, so a free-running or independently generated clk_cfg is not allowed.
- At the block's pins, clk_cfg may arrive 0 to 30 ps after clk_core, and never before it. The SDC models this window as source latency on clk_cfg (early 0 ps, late 30 ps). A divider that adds more delay needs the window, and with it the block's timing, to be redone.
- The AXI4-Lite ports are timed against clk_cfg at the boundary, so the AXI4-Lite master in the cluster must run on clk_cfg or on its phase of clk_core.
- In scan shift the tester drives both clock ports at 100 MHz in phase.

Inside the block the clk_cfg tree is balanced to the insertion delay of the clk_core tree. The cluster sees the block's clock pins as leaves of its trees, with the latency that the Liberty views give.

Port timing
-----------

Each interface's outside delay in ERFT-AUT plan (Timing budgets) is what the cluster may spend on that port, in both directions, counted from the mean clock arrival at the block's registers. In the 1,200 MHz grade the outside delays are 354 ps (din), 442 ps (cmd), 376 ps (dout) and 751 ps (AXI4-Lite), the same share of the shorter period. With minimum delays of 0, the block meets hold with nothing added outside. The SDC assumes a BUFx2 driver on each input and a 4 fF load on each output. The cluster should register its side of the data and command ports close to the block, since din, dout and cmd leave only about half a core period outside.

Resets
------

rst_core_n and rst_cfg_n are active low. Each may assert at any time, without a clock, and the block releases it through a two-stage synchronizer, so the release need not be aligned to a clock either. Each reset must be held for at least its minimum length in ERFT-AUT interface (Resets). In scan shift, scan_mode bypasses the synchronizers and the tester drives the resets directly.

Two resets are shared with the block's neighbours:

- The scratchpad's read port for the unit must be reset with rst_core_n. A core reset abandons the descriptor in flight, and a request still open in the scratchpad would otherwise answer into the next job.
- The AXI4-Lite master must be reset with rst_cfg_n. A cfg reset ends any AXI4-Lite access, and a master that kept waiting for a response would hang.

Scratchpad
----------

The unit requests every input row on din_req_row as an absolute row, src_base + 8192 * limb + source row, and gives each output beat its absolute row on dout_addr. The scratchpad applies no base and knows nothing of descriptors. Besides answering requests in order, one beat each, it must give a request the data of every dout beat that was accepted before the request (ERFT-AUT interface, Ordering with the scratchpad).

This is the scratchpad's part of the ordering with the unit. A scratchpad with a write buffer must either forward from it or let a read wait until earlier writes are done. The unit's part is the pass-2 drain rule: a pass-2 descriptor issues no request until all output beats of the earlier descriptors have been accepted on dout. Together they make each intermediate row's write precede its read, even for a single limb.

The drain rule costs a gap of about the pipeline latency plus one scratchpad round trip at the start of each pass-2 descriptor. A descriptor with several limbs pays it once for all of them. A job of up to seven limbs works in place with each pass writing 8,192 rows below the rows it reads (dst_base = src_base - 8192).

Power
-----

The block has one supply pair, VDD and VSS. The plan estimates about 43 mW at TT (ERFT-AUT plan, Power), of which the SRAMs' part rests on the specification's 2 mW each, because the SRAM model has no real power data. The 1,200 MHz grade counts 2.27 mW for each SRAM.

The chip's bumps land directly on the block's M7 straps. The block's grid assumes:

- each rail's bumps on a 40 um square lattice, with the VDD and VSS lattices 20 um apart in x and in y,
- each bump landing on the M7 straps under a 10 um pad,
- any registration of the lattice over the block.

The grid is signed off at the registration that puts the fewest bump centres over the core (ERFT-AUT plan, Bumps), with the strap segments under each pad as the power sources. Any other registration puts at least as many bumps over the block. A coarser lattice or smaller pads are not covered. The specification's 2.5% static drop per rail is the block's, from the pads to the cells. Drop in the bumps, the package and the chip's supply comes on top and is the chip's to budget.

Metal stack
-----------

The product drops M8 and M9, so the block uses M1 to M7 only and has no shape on V7, M8, V8 or M9. The project's setup script builds this stack from the installed kit at run time, removing M8, M9, V7 and V8 from the technology LEF, the routing layers and the extraction rules and changing nothing else, so the kit's DRC and LVS decks apply as they are. The chip must route nothing over the block, since the block's signals and grid fill M2 to M7 and the bumps take the M7 straps. Signal pins sit on the block's edges, on M4 on the west (data in) and east (data out) and on M5 on the north (command, AXI4-Lite, clocks and resets) and south (scan).

Test
----

scan_en and scan_mode must be held at 0 in functional operation. The eight chains are stitched by the flow, each on one clock, and the chip's test controller drives them through scan_in[7:0] and scan_out[7:0] on the south edge.

Views
-----

Release 1.4 (commit 8759ce0, tag v1.4), the grade with spare cells, is handed over for the 1,200 MHz bin with the views that ``make views`` wrote to build/erft_aut_1200_spares in run 028. It is a drop-in for release 1.3 (commit 0cbfacf, tag v1.3), whose views ``make views`` of its own commit wrote in run 022. Release 1.2 is handed over from build/progress/erft_aut (``make release_views``) and release 1.1 from build/erft_aut (``make -f releases/1.1/Makefile views_base``), each with the same files as the table below. The grade's and release 1.2's ports, pins and outline are release 1.1's, which signoff's frozen checks hold, so a cluster floorplan for release 1.1 takes any of them unchanged.

Release 1.4's worst hold slack at FF is +9.1 ps beyond the 8 ps hold uncertainty (run 028), from dout_ready to the output stage's skid count under the SDC's input delay. Release 1.3's is +0.3 ps (run 022), on a scan path from a capture register to the exit network, and release 1.2's +8.0 ps. A top's flat timing can read hold inside a block a few ps worse than the block's own timing, so the top should time this block flat at FF at least once.

.. list-table::
   :header-rows: 1

   * - View
     - File in the release's build folder
     - Contents
   * - GDS
     - final/final.gds
     - the routed block, M1 to M7
   * - LEF
     - views/erft_aut.lef
     - abstract with signal pins, supply pins and obstructions over M1 to M7
   * - Liberty
     - views/erft_aut_SS.lib, _TT.lib, _FF.lib
     - timing model of each corner, with the latest arcs
   * - Liberty, early
     - views/erft_aut_SS_min.lib, _TT_min.lib, _FF_min.lib
     - the same checks with the earliest arcs, read with ``read_liberty -min``
   * - Netlist
     - views/erft_aut.v, erft_aut.pg.v
     - final Verilog netlist with the eight ``fakeregfile_128x64`` instances, without and with supply connections
   * - SPEF
     - views/erft_aut.spef
     - parasitics extracted from the final layout
   * - SDC
     - views/erft_aut_func.sdc, erft_aut_shift.sdc
     - constraints of the ``func`` and ``shift`` modes as plain SDC

The SDC is written back with ``write_sdc`` from a session that has read the final layout, its parasitics and then the constraints, with SS, TT and FF loaded. It needs no install path and no other file. Its port budgets are input and output delays against one reference clock pin per clock, the register nearest the mean arrival over all three corners on the routed wires. Before release 1.1 the constraints were read before the parasitics, and the pin was picked on no wires (runs/015). It keeps the OpenSTA setting ``sta_preset_clear_arcs_enabled``, which times the reset clears to the readys and valids; another timer needs its own setting for those arcs.

Each corner's Liberty views are written in a session that loads that corner alone, since with several corners loaded a fast view takes the slow clock-to-output and hides hold misses at the top. ``write_timing_model`` leaves out the derates and gives hold the longest clock-to-output path, so the check and clock-to-output values are measured again on the flat block, from the first load of each port with the SDC's input drivers. The checks keep the block's 5% derates. The arcs are nominal, so that the cluster's own derates apply to them, and the earliest arcs go into the ``_min`` view. The SRAMs' timing inside the views rests on their typical-only model and is an estimate.

``make views`` reads every view back before it finishes and fails on any difference beyond its tolerance:

- The abstract in a fresh session with the seven-metal technology: every signal pin on the edge and layer that the plan gives, M1 to M7 obstructed over the outline, and nothing above M7.
- Each mode's SDC on the flat block at SS, TT and FF: every port's arrival or required time and every port group's worst slack equal to those of the constraints, within 0.01 ps.
- Each corner's Liberty views in a top that holds the block alone, under the functional SDC: the worst setup and hold slack of the cmd, din, dout and AXI4-Lite inputs and outputs within 2.0 ps of the flat block's. The driving cell at the top sees the view's single pin capacitance, where the flat timer takes the low end of the pin buffer's range for early arrivals. At SS that moves the early clock edge by 1.4 ps and a data input by 0.3 ps, and the load interpolation adds under 0.1 ps.

In run 016 every check passed. The table gives the worst slack in ps of the flat block and of the views at the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS flat
     - SS view
     - TT flat
     - TT view
     - FF flat
     - FF view
   * - cmd_* inputs
     - setup
     - 32.2
     - 33.7
     - 137.9
     - 138.9
     - 190.5
     - 191.0
   * - cmd_* inputs
     - hold
     - 19.8
     - 20.2
     - 13.1
     - 13.4
     - 7.9
     - 8.2
   * - cmd_* outputs
     - setup
     - 110.9
     - 111.3
     - 209.1
     - 209.5
     - 265.7
     - 266.1
   * - cmd_* outputs
     - hold
     - 113.8
     - 114.9
     - 74.3
     - 74.9
     - 51.3
     - 51.6
   * - din_* inputs
     - setup
     - 47.7
     - 49.2
     - 178.4
     - 179.4
     - 246.9
     - 247.6
   * - din_* inputs
     - hold
     - 16.4
     - 17.1
     - 15.5
     - 16.0
     - 7.2
     - 7.5
   * - din_* outputs
     - setup
     - 186.0
     - 186.5
     - 290.1
     - 290.5
     - 348.7
     - 349.2
   * - din_* outputs
     - hold
     - 92.6
     - 93.7
     - 56.9
     - 57.5
     - 35.8
     - 36.0
   * - dout_* inputs
     - setup
     - 62.0
     - 63.5
     - 177.9
     - 178.9
     - 242.5
     - 243.1
   * - dout_* inputs
     - hold
     - 47.1
     - 47.5
     - 29.6
     - 29.9
     - 17.2
     - 17.4
   * - dout_* outputs
     - setup
     - 69.2
     - 69.7
     - 164.8
     - 165.3
     - 216.7
     - 217.2
   * - dout_* outputs
     - hold
     - 82.7
     - 83.9
     - 54.3
     - 55.0
     - 38.2
     - 38.5
   * - axil_* inputs
     - setup
     - 461.1
     - 462.6
     - 617.4
     - 618.4
     - 702.8
     - 703.4
   * - axil_* inputs
     - hold
     - 49.7
     - 50.6
     - 24.8
     - 25.4
     - 8.2
     - 8.5
   * - axil_* outputs
     - setup
     - 689.6
     - 690.0
     - 760.6
     - 761.0
     - 797.8
     - 798.3
   * - axil_* outputs
     - hold
     - 59.8
     - 60.9
     - 30.1
     - 30.7
     - 12.9
     - 13.2

The views read 0.2 to 1.5 ps more slack than the flat block, never less. The reset bounds are not compared, since a top cannot ignore the reference pin's latency for those paths alone, and the scan ports are not judged. In run 016 the block met hold at FF by 7.6 ps in its own sign-off, on the input ``din_data[360]``, where the flat block reads 7.2 ps at the din inputs and the view 7.5 ps. The reference register of the views' SDC (``u_entry.g_level[3].g_lane[6].g_middle.middle[10]`` for clk_core) is not the one that sign-off's own session picked (``u_out_stage.g_lane[1].tail_word[46]``); both lie near the mean arrival. A cluster that times the block flat, or from the views, should keep its own hold margin at the block's ports.
