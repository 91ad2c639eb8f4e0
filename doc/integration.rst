ERFT-AUT integration notes
==========================

ERFT-AUT is handed to the cluster as one routed flat block, ``erft_aut``, on the seven-metal stack. The accelerator has eight copies, one per compute cluster. Its ports, descriptor, registers and the rules at its ports are specified in ERFT-AUT interface, and its floorplan, grid and budgets in ERFT-AUT plan. These notes collect what the chip and the cluster must provide around the block.

Clocks
------

The block takes two clocks, both at ports on the north edge.

- clk_core runs at 943 ps.
- clk_cfg runs at 1,886 ps. It is divided by two from clk_core's source outside the block, and each of its rising edges falls on a rising edge of clk_core. The two clocks are timed together, so a free-running or independently generated clk_cfg is not allowed.
- At the block's pins, clk_cfg may arrive 0 to 30 ps after clk_core, and never before it. The SDC models this window as source latency on clk_cfg (early 0 ps, late 30 ps). A divider that adds more delay needs the window, and with it the block's timing, to be redone.
- The AXI4-Lite ports are timed against clk_cfg at the boundary, so the AXI4-Lite master in the cluster must run on clk_cfg or on its phase of clk_core.
- In scan shift the tester drives both clock ports at 100 MHz in phase.

Inside the block the clk_cfg tree is balanced to the insertion delay of the clk_core tree. The cluster sees the block's clock pins as leaves of its trees, with the latency that the Liberty views give.

Port timing
-----------

Each interface's outside delay in ERFT-AUT plan (Timing budgets) is what the cluster may spend on that port, in both directions, counted from the mean clock arrival at the block's registers. With minimum delays of 0, the block meets hold with nothing added outside. The SDC assumes a BUFx2 driver on each input and a 4 fF load on each output. The cluster should register its side of the data and command ports close to the block, since din, dout and cmd leave only about half a core period outside.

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

The block has one supply pair, VDD and VSS. We estimate about 43 mW at TT (ERFT-AUT plan, Power), of which the SRAMs' part rests on the specification's 2 mW each, because the SRAM model has no real power data.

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

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, M1 to M7
   * - LEF
     - abstract with signal pins, supply pins and obstructions, up to M7
   * - Liberty
     - timing model at the SS, TT and FF corners, one file each
   * - Netlist
     - final Verilog netlist with the eight ``fakeregfile_128x64`` instances, with and without supply connections
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

Each Liberty view is written in a separate session, from constraints without the input driving cell. A session with both corners loaded would give the fast view the slow clock-to-output, and the driving cell would be counted twice at the cluster. The SRAMs' timing inside the views rests on their typical-only model and is an estimate.

``make views`` writes all of them but the GDS into build/erft_aut/views; the GDS is build/erft_aut/final/final.gds. In run 008 the block met hold at FF by 1.2 ps in its own sign-off. A cluster that times the block flat, or from the views, should expect a few ps less and keep its own hold margin at the block's ports.
