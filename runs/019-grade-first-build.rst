019 The 1,200 MHz grade: re-timing and first build
==================================================

The run started from release 1.2 and took the grade from its re-timing to a signed-off layout in the working tree, at 6 threads and the router at 8. Release 1.1's and release 1.2's builds ran beside it in a fresh clone, from releases/1.1 (run 020).

Release 1.2 at the grade's clocks
---------------------------------

``make retime_release`` timed release 1.2's final layout and SPEF (run 018) under the grade's SDC, at SS and FF in a session each. tools/retime_classes.tcl puts each endpoint's worst path into the first class whose start and end it matches. The table is runs/excerpts/019_retime.txt.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing at SS
     - Worst at SS
   * - cmd_desc and cmd_valid to the queue
     - 88
     - -20.7 ps (cmd_desc[62] to u_cmd_queue.ready_reg)
   * - dout_ready to the count and the output gate
     - 13
     - -40.5 ps (to u_out_stage.progress_count[10])
   * - din_req_ready to the request generator
     - 4
     - -17.3 ps
   * - the skid buffer's occupancy to the head register and the read gates
     - 94
     - -48.6 ps (u_out_stage.skid_count[0] to g_lane[2].head_word[28])
   * - route bits' copies to their selects
     - 0
     - +171.9 ps
   * - network levels, SRAM read to capture and on to the exit network
     - 0
     - +187 ps or more
   * - AXI4-Lite ports and registers
     - 0
     - +189 ps or more

No endpoint fails hold at SS or FF. The networks keep 170 ps or more, so the grade keeps the pipeline of releases 1.0 to 1.2, with no level moved and no register added (review row G3). The command path is the only class whose report calls for the RTL: it was already all SLVT at 943 ps. The occupancy fan-out and dout_ready paths ran through buffer trees and cells placed for 943 ps, and the count sat about 60 um from the port after the ECO, so they are left to the grade's own placement and repair.

RTL
---

aut_cmd_queue now checks an accepted word in its handshake cycle and stages it, and the word enters the queue on the next edge (commit 2cac729). The error event keeps the handshake edge, cmd_ready counts every accepted word, and a rejected word holds a place for one cycle. The locked bench passed 12 of 12 runs with FIGURE limb_cycles 16,416, and ``make function_check`` at -j 4 gave coverage of 100% of 322 lines and 161 branches and 30 of 30 and 20 of 20 mutants on the default draw (5.6 minutes).

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Grade (this run)
     - Release 1.1 (run 020, the same flow at 943 ps)
   * - Synthesis
     - 25,512 cells, 5,460.5 um2
     - 25,331 cells, 5,428.6 um2
   * - Utilization at floorplan
     - 48.32%
     - 48.05%
   * - Placement, ideal clocks
     - 26,102 cells, worst setup -4.0 ps (dout_ready to the count), command path +143.7 ps
     - 25,896 cells, +29.1 ps
   * - Clock tree, before repair
     - setup -56.4 ps on 16 endpoints, hold -73.4 ps SS, -48.4 ps FF
     - setup -40.5 ps on 38 endpoints, hold -67.9 ps SS, -47.2 ps FF
   * - Clock tree, after repair
     - setup +5.1 ps, hold +11.8 ps SS, +3.3 ps FF; 1,077 tree cells, 2,020 hold buffers
     - setup +7.7 ps, hold +11.5 ps SS, +3.5 ps FF; 1,050 tree cells, 1,650 hold buffers
   * - Global route
     - overflow 0, setup -5.5 ps (1 endpoint), hold +5.0 ps FF
     -
   * - Detailed route
     - 0 violations, 24.6 minutes
     -
   * - Extraction after the route
     - setup +8.4 ps SS, hold -0.3 ps FF (3 endpoints), one leaf net at 67.8 ps of clock slew
     -

The SRAM clocks lead their launching registers by 94.8 ps at SS and 61.3 ps at FF at the clock-tree stage. The clk_core tree spreads 64.5 ps at SS.

After the ECO stage (three route attempts of 499, 503 and 504 nets, the repair adding or changing 249 cells) the flow's extraction read setup +8.5 ps at SS, hold +15.3 ps at SS and +2.7 ps at FF, no slew miss and 54.9 ps of clock-pin slew at worst.

Sign-off
--------

``signoff run signoff/erft_aut_1200.toml --record`` ended with SIGNOFF FAIL: 27 checks passed, routing stands open on its tool row (DRT-0233, signoff 1.6d, tried again here), and ir failed on VSS. frozen passed on ports, pins, pin order and outline against release 1.2's final database (0 changes each). equiv proved 5,189 registers and 589 outputs equal to the grade's synthesis, and rtl 5,259 registers and 589 outputs equal to its RTL. gatesim passed 24 of 24 runs, the bench 12 of 12 with limb_cycles 16,416, and coverage and the default mutant draw as above.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 018 (release 1.2, 943 ps)
     - Run 019 (grade, 833 ps)
   * - Setup at SS
     - +20.5 ps
     - +7.8 ps, dout_ready to u_out_stage.progress_count[14]
   * - Hold at SS, TT, FF (func and shift)
     - +8.1, +12.7, +8.0 ps
     - +15.3, +11.1, +2.7 ps
   * - Slew and capacitance
     - 0 pins over
     - 0 pins over
   * - Clock-pin slew
     - 48.0 ps at TT
     - 52.9 ps at TT
   * - Port registers from the mean arrival
     - 29.8 ps at SS (limit 47.2)
     - 25.6 ps at SS (limit 41.65)
   * - Power at TT
     - 37.77 mW
     - 42.99 mW
   * - Static IR drop, VDD and VSS
     - 1.32%, 1.95%
     - 1.49%, 2.77% (limit 2.5%)
   * - Cells (signoff size), cell area
     - 23,734 logic cells, 4,150.3 um2
     - 23,793 logic cells, 4,181.8 um2
   * - Wire
     - 213,423 um
     - 214,505 um

The own checks on the final layout passed: scan shift through all eight chains (5,177 flops), scan-input timing in func and shift, the four-state reset, GDS layers, SLVT share 4.3% (1,285 of 29,616 cells), and the floorplan check with each SRAM at release 1.2's origin.

Clock figures
-------------

``make clock_figures`` (tools/clock_figures.tcl) read the final layouts, one corner a session. Insertion counts from the buffer at the clock port, and the lead is the SRAM clock pin's over the earliest register that launches into its inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 018)
     - Grade (run 019)
   * - clk_core insertion, mean (SS, TT, FF)
     - 357.7, 269.5, 219.4 ps
     - 355.5, 267.3, 217.3 ps
   * - clk_core skew over the registers (SS, TT, FF)
     - 67.9, 55.0, 49.5 ps
     - 75.6, 61.5, 55.3 ps
   * - clk_cfg insertion, mean (SS)
     - 362.8 ps
     - 361.6 ps
   * - least SRAM clock lead (SS, TT, FF)
     - 108.0, 79.5, 62.2 ps
     - 95.6, 75.5, 60.3 ps

tools/clock_layers.py on the final DEF: the trunk's 447 nets run 91.5% on M4 to M7 and the 704 leaf nets 33.4% (release 1.2: 92.7% and 31.0%).

IR drop
-------

The VSS drop is local. On a 5 um map of sign-off's node voltages, the band y 20 to 25 um, x 40 to 60 um reads 17 to 19 mV against 7 to 10 mV around it. It is the two rows under the south SRAM row's halo below banks 5 and 6, where the clock tree put about twelve BUFx12f buffers within 16 um (the capture clocks of bank 5, the write gates of banks 5 to 7 and two exit-network gates). Release 1.2 had its worst VSS point at the same place (48.33, 23.22) at 1.95%.

flow/scripts/ir_estimate.tcl, the project's static estimate, matched sign-off on release 1.2's final layout within 0.1% on VDD and 3.4% on VSS, with an activity of 0.15 per cycle fitted to sign-off's logic power. On the grade's placed database it read 1.00% and 1.41%, and scaled by release 1.2's ratio of final to placed drop, about 1.54% and 2.18%. That estimate did not call for a change to the grid, and sign-off's 2.77% shows that it read low: the placed database has no clock tree, and the cluster of clock buffers under the field is what sets the drop.

The estimate's run with 2 threads rebuilt the grade's floorplan, power grid and placement, because the stage stamps hold the thread count and ``ir_estimate`` depended on the placed database. The final layout and its sign-off were not touched. ``ir_estimate`` now builds nothing.

Mutants
-------

The function checks ran again on the grade's RTL (unchanged since commit 2cac729) with seeds 1 to 3, at -j 4 (``signoff run signoff/erft_aut_1200.toml --only coverage,mutants --seed N``). Coverage was 100% of 322 lines and 161 branches each time.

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

Survivor 28 of seed 2 is release 1.2's survivor 28 (runs/017): bit 0 of the ADDR_DONE constant at aut_regs.sv line 168, whose drawn copy selects DONE's bits 31:16 (``_0983_ = _0984_ ? _0622_[31:16] : 16'h0000`` in the tool's mutated.v). aut_regs.sv is release 1.2's, byte for byte. It shows only once DONE passes 65,535, about 5.4e8 cycles, beyond any bench run.
