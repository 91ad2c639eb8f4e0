ERFT-AUT design review
======================

The plan was reviewed before design work, against the specification and the plan alone. The review worked concrete cases through it step by step: descriptor sequences and resets against the data stream, stalls against the pipeline, area and pin counts against the floorplan, and the timing, clock and power budgets across corners. Only faults that could be shown with a failing case were kept. The review also rebuilt the two-pass construction in a script, with the skewed banks, rotations, exit maps and row offsets, and every residue landed in its slot for g = 1, 3, 5, 25, N-1, N+1, 2N-1 and random odd g. All 2^20 settings of the 1, 2, 4, 2, 1 Benes network give the 40,320 lane permutations, which include all 32 affine codes, and the latency table walks to 15 edges.

A second review, of the descriptor, the scratchpad ordering and the crossings between the clocks as they were then, found S1 to S4. A review of the PROGRESS change of release 1.2 read the proposed register against the interface, the plan and aut_regs, and found P1 to P5. Row P0 is the change itself. A review of the 1,200 MHz grade read its targets against the plan, the runs of releases 1.1 and 1.2 and the flow, and found G1 to G5. A review of the spare cells of release 1.4 read the plan against release 1.3's layout, its runs and the flow, and found E1 to E7. The plan and ERFT-AUT interface carry every fix below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With no request port, the queue holds D0 (g = 5), D1 (g = 6) and D2 (g = 5, pass 2). D1 is dropped, but the scratchpad still streams its 8,192 strided rows, which the unit takes as D2's input, and all later jobs are one descriptor off. A core reset at input beat 3,004 misaligns every later tile the same way.
     - high
     - Request port din_req, driven by the request generator, with rows requested only for a checked and started descriptor. The scratchpad's read port is reset with rst_core_n.
     - ``bench run test=errors`` (dropped descriptors with other source bases between valid ones), ``bench run test=reset_core`` (core reset at input beat 3,004 with a pass 2 queued)
   * - R2
     - din_ready fell only when all 16 slots were full, so with the enable low or the queue empty a beat on din was taken and processed with stale constants.
     - medium
     - din_ready is high only while a request is outstanding, and low in reset.
     - the din_ready check in every bench run, with the enable low and the queue full in ``bench run test=queue``
   * - R3
     - dout_ready falls at edge E. With the read side stalled by a registered enable while later stages ran on, beats read at E-4 to E needed five places where the plan had three. Holding the read side instead lost the beat on rdata_out when the read enable fell.
     - medium
     - Every stage from the SRAM read to the output register advances on one enable from the skid buffer's occupancy register, and rclk is gated by it, so rdata_out holds.
     - ``bench run test=stalls``
   * - R4
     - Choosing the lane count nearest 46,000 cells after the first synthesis could pick 4 lanes. The 512-bit ports would then carry a beat every other cycle, and the stride, tiles, codes, banks and latency would all change.
     - medium
     - The plan is for 8 lanes. LANES stays a parameter, and another value needs a new plan and review.
     - synthesis stage run, with the cell count at 8 lanes recorded against 46,000 in runs/, and signoff size
   * - R5
     - A limb count of 8 covers all 65,536 rows, so for any base pass 2's first output rows land on intermediate rows before they are read.
     - medium
     - Limb count 1 to 7 in 3 bits, and 0 is a descriptor error. Seven limbs work with the output 8,192 rows below the input.
     - ``bench run test=limbs7`` (seven limbs, each pass 8,192 rows below its source), ``bench run test=errors`` (limb count 0)
   * - R6
     - In scan shift and from random start states, the SRAM enables and addresses are random, and the SRAM model sees a read and a write of one word in one cycle (about 12 times per scan load, 1.55% per random start).
     - medium
     - wen_in and ren_in are ANDed with the core's synchronized reset and the inverse of scan_mode.
     - the project's scan shift simulation through every chain with the SRAM model's collision check on, runs 008, 012 and 016 (8 chains, 5,106 flops, 1,465 shift cycles, no collision), signoff gatesim in runs 007, 008, 012 and 016 (24 of 24, from 012 on with scan_mode raised in mid-traffic), and the scan timing check, runs 012 and 016 (every scan input has a hold check at FF in func and shift)
   * - R7
     - rst_core_n falls just after edge k-1. cmd_ready and din_ready are registers with a synchronous reset and stay high until edge k, so a descriptor or beat is taken at edge k as the queue clears and is lost without a flag. AXI4-Lite is the same on the cfg side, and the enable reaches the core for two more edges.
     - medium
     - Every port ready and valid, and the enable as the core sees it, is ANDed with its domain's synchronized reset.
     - ``bench run test=reset_core``, ``bench run test=reset_cfg`` and ``bench run test=reset_both``
   * - R8
     - The placeholder SRAM Liberty charges 1.345 pJ on both edges of both clocks, and signoff's macro_mw adds to it, so sign-off would count 7.7 mW per SRAM against the specification's 2 mW.
     - high
     - The flow and signoff read a run-time copy of the SRAM Liberty without power tables, timing unchanged, and macro_mw gives the 2 mW. The figure is an estimate.
     - signoff power, runs 008, 012 and 016: 37.70 mW (37.72 mW in 016), of which 16.1 mW is the eight SRAMs at 2 mW each
   * - R9
     - At about 43 mW (3 W/mm2), point feeds on a 50 um lattice put 4 to 9 VDD points over the block and give 2.1 to 5.5% static drop in a lower-bound model, against 2.5%.
     - high
     - Bumps on a 40 um lattice per rail, each landing on the M7 straps under a 10 um pad, with the grid designed for the registration with the fewest bumps over the block. Heavier M7 over the SRAM field and heavier M6.
     - signoff ir with the integration notes' sources at the fewest-bumps registration: run 007 failed (3.36% VDD, 2.85% VSS, on rows without via stacks beside the SRAM field); runs 008, 012 and 016, after the grid fix, 1.32% on VDD and 1.96% on VSS (1.95% in 016)
   * - R10
     - The SRAMs' typical-only hold is 50 ps at every corner, but a clock advance built at SS shrinks to about 0.58 of itself at FF. An advance of 50 ps at SS leaves -2 to -7 ps of hold at FF on 640 SRAM input pins.
     - medium
     - The advance is at least 50 ps at FF (about 85 ps at SS), taken from the write, address and enable paths, which keep about 700 ps at SS.
     - clock-tree stage, runs 003 (SRAM clock lead 99.4 ps at SS and 62.9 ps at FF) and 012 and 015 (97.0 and 63.6 ps), then signoff slack, runs 008, 012 and 016 (hold at FF over all endpoints, SRAM inputs included, +1.2 ps in 012 and +7.6 ps in 016; the SRAM's paths are estimates on its typical-only view)
   * - R11
     - Only M6 runs east to west over the SRAMs. The east pairs' write data and the west pairs' capture outputs put about 256 wires over each SRAM, more than 80% of M6's routable tracks there.
     - medium
     - A gap of at least 8 um between the SRAM rows, and each lane's buses routed at the height of its lane through the strips, the gap or over the macros, with a track count for each route in the plan.
     - global-route stage, run 004 (no overflow on any layer, M6 at 75.0% of capacity over the SRAMs), and run 008 (no overflow, M6 at 74.5% over the SRAMs; map and table in runs/excerpts/008_grt_*)
   * - R12
     - One ICGx1 driving a 64-flop lane group (about 40 fF) gives 170 to 340 ps of clock slew at TT, against ASAP7's 60 ps at the clock pins.
     - low
     - The tree is built below each gate.
     - clock-tree stage, run 003 (worst clock-pin slew 52 ps at SS), then signoff clocks, runs 008, 012 and 016 (clock-pin slew 56.0 ps at TT in 012 and 48.0 ps in 016, at most 60; run 014's layout failed at 69.9 ps on a leaf net that the route stage laid on M2 and M3, which the ECO stage now routes again)
   * - R13
     - Route-bit copies for each lane pair drive 128 selects at the levels that pair lanes 1 apart, not the 32 to 64 assumed.
     - low
     - One copy per output lane of each switch, placed beside the switch.
     - placement stage, run 002 (no path from a route-bit copy among the 60 worst paths reported at SS)
   * - S1
     - A single limb with g = N-1: pass 1's last tile (c = 1023) writes intermediate rows 0 to 7. Pass 2 starts right after pass 1's last request and asks for intermediate row 0 about ten cycles before the beat that writes it leaves the unit, so it reads stale data.
     - high
     - A pass-2 descriptor issues its first request only after all earlier output beats have been accepted on dout, and the scratchpad gives a request the data of every dout beat accepted before it.
     - the testbench's checks that no row is requested before its pending pass-1 write and that pass 2 waits for the drain, in every bench run, with one-limb jobs for g = N-1 and 2N-1 in ``bench run test=elements``
   * - S2
     - The scratchpad applies the source base. The queue holds D0 (base 0x0000), D1 (even g, base 0x2000) and D2 (base 0x4000). D1 is dropped, but the scratchpad's list of bases moves on, so D2 reads region 0x2000 and all later jobs read one base behind.
     - high
     - src_base is in the descriptor, and the unit requests absolute rows (src_base + 8192 * limb + source row). The scratchpad applies no base.
     - ``bench run test=errors``
   * - S3
     - rst_cfg_n asserts shortly before a core edge at which D0 at the head would start. The enable, ANDed with the cfg reset, falls with no relation to clk_core and reaches the flops that pop the queue and start the request generator through different delays, so D0 can leave the queue without starting, or start and stay queued.
     - medium
     - The AND output passes through a two-stage synchronizer on clk_core, and only its output decides a start.
     - ``bench run test=queue`` and ``bench run test=reset_cfg`` (rst_cfg_n as a descriptor would start), signoff crossings in the full sign-off run
   * - S4
     - The error flags live in the core domain. A write-1-to-clear performed at cfg edge E is held until the next cfg edge, so the core applies it at E + 943 ps and again at E + 1,886 ps. A new error raised at E + 943 ps, the second core edge of that cfg cycle, wins there and is erased at the next edge.
     - medium
     - The flags live in aut_regs on clk_cfg. Each error event is held for two core cycles, so one cfg edge samples it, and a set wins over a clear on that edge.
     - ``bench run test=errors`` (error on the clearing write's edge and on the core edge either side of it, for each flag)
   * - P0
     - A seven-limb pass under steady dout backpressure runs 57,344 beats between two DONE counts, and one stalled on dout runs none. The cluster's driver reads the same DONE in both cases and cannot tell a slow job from a stalled one.
     - medium
     - PROGRESS at 0x10 counts the output beats of the oldest descriptor not yet completed (release 1.2, placed into release 1.1's layout by ECO).
     - every bench run but ``test=workload``, on the patched RTL and on the synthesized and final netlists of release 1.2 (signoff gatesim)
   * - P1
     - The last beat is accepted on core edge e and PROGRESS returns to 0 there, but DONE counts the descriptor on the first clk_cfg edge after e (e+1 or e+2). A read in between sees PROGRESS 0 and DONE not yet counted, and rst_core_n asserted in that window can lose the descriptor from DONE. Clearing PROGRESS on the DONE edge instead would lose the next descriptor's first beats.
     - high
     - PROGRESS clears on the last beat's edge. The interface states the window, what a read in it returns, and when a core reset loses the descriptor from DONE.
     - ``bench run test=elements`` and ``test=stalls`` (reads on e, e+1, e+2 and later, with e on and off a clk_cfg edge), ``test=reset_core`` (core reset after e and after e+1, with e on and off a clk_cfg edge)
   * - P2
     - The nearest clk_core leaves to the output stage lie below the output gate, whose enable falls after two stalled cycles. A count clocked there gets no edge for the beat that leaves on the first edge after the stall, so PROGRESS reads one short and carries into the next descriptor.
     - medium
     - The count is clocked from an ungated clk_core leaf (releases/1.1/eco/progress/patch.tcl picks only leaves with no clock gate above them).
     - ``bench run test=stalls`` (nine descriptor ends whose last beat leaves on the first edge after a stall), run on the final netlist by signoff gatesim
   * - P3
     - rst_core_n asserts with no relation to clk_core, so the synchronous clear can reach some bits of the count on one edge and the rest on the next, and a read returns neither the count nor 0 (0x1FFF becomes 0x1FC0).
     - low
     - The interface states what a read in the first edges after the assertion may return.
     - ``bench run test=reset_core`` (reads on the four edges after a core reset asserted just after and just before an edge)
   * - P4
     - The count sits beside aut_regs, where the nearest chain is the clk_cfg chain. Stitching clk_core flops into it mixes the clocks in one chain.
     - medium
     - The new flops join the nearest chain of their own clock.
     - scan shift through every chain and the floorplan check's one clock per chain, on release 1.2's final layout
   * - P5
     - Flat synthesis names combinational cells by counters, so a diff of the whole changed synthesis against the start netlist touches most of the block and breaks its placement.
     - medium
     - The change alone is synthesized and spliced in by register and port names, and signoff's equiv proves the result equal to the whole changed synthesis.
     - signoff frozen (placement kept) and equiv on release 1.2
   * - G1
     - The mainline rtl/, tb/ and model/ move to release 1.2's function while the flow settings, the SDC, the design JSON (with the synthesis clock) and the stage scripts stay shared. Release 1.1 is then synthesized with PROGRESS in it or at 833 ps, or the patches no longer apply, and any edit for the grade changes release 1.1's final DEF (0ad78c...), so release 1.2's ECO starts from another database. Release 1.2's own final DEF has no recorded hash.
     - high
     - releases/1.1 holds release 1.1's sources, design JSON, SDC, stage settings and scripts, with release 1.2's ECO, as one set that the grade never edits. The grade has its own design JSON, SDC, settings and build folder. ``make release_check`` rebuilds both releases and checks their final DEFs against releases/final_def.sha256.
     - ``make release_check`` in a fresh clone: both final DEFs equal to the recorded hashes (run 020, and again in runs 021 and 022)
   * - G2
     - cmd_desc to the queue's ready register used 378 ps of 415 ps at 943 ps with all its cells SLVT, so it fails by about 15 ps at 833 ps (363 ps). Registering the descriptor and checking it a cycle later moves the error event back one edge: a bad descriptor accepted three core edges before a W1C on clk_cfg edge e then sets the flag on e, after the clear, and the error race reads 1 where the interface gives 0.
     - medium
     - The check stays in the handshake cycle, so the error event keeps its edge. The checked word is staged and enters the queue a cycle later, so cmd_desc leaves the occupancy path and cmd_valid the slot selects. cmd_ready counts every accepted word, the staged one included, so a rejected word holds a place for one cycle.
     - the locked bench (``test=errors`` with its error race, ``test=queue``), passing in every run since commit 2cac729; signoff equiv and rtl on the grade (run 019); the command path at +19.7 ps at SS on the grade's layout (run 019)
   * - G3
     - The limb bound is 2L + 16,386 with a four-cycle pass-2 restart, so it holds at a latency L of 16 and fails at 17 (16,420). Both networks' middle levels cross about 59 um, and the exit network's first levels also carry the SRAM field's crossing, so a register in each network, or one on the restart chain, breaks the bound.
     - medium
     - Levels are re-split between the existing registers first. At most one register is added in all, in one network, and none on the restart chain.
     - the bench's FIGURE limb_cycles against the locked goal (16,416 in run 019), and the first-beat latency. Release 1.2's layout at 833 ps kept 170 ps or more on every network level (run 019), so no level moved and no register was added
   * - G4
     - The floorplan check held utilization at floorplan to 48% within 0.5% while the outline is fixed. The band ends about 52 um2 above release 1.1's cells, and one 512-bit register stage adds about 149 um2 (49.5%), so CI fails, and the tempting fix, a larger core, breaks the drop-in.
     - medium
     - For the grade, the check holds the outline, each SRAM's origin, the channels and the pin sides, and records utilization as a figure.
     - the floorplan check and its cases (floorplan_sram_shifted added) in CI on the grade's placement, and signoff frozen (outline, pins, pin order: 0 changes in runs 019, 021 and 022)
   * - G5
     - Scaled to the grade's switching power, release 1.2's 1.95% drop on VSS is about 2.21%, which leaves about 5.6 mW. The plan credited the margin's loss to SLVT leakage (0.1 to 0.4 mW at TT), where upsizing during closure is what spends it.
     - low
     - Drop is estimated at placement with the grade's activity, and the grid gets more M6 and M7 share over the VSS hot spot beside the SRAM field if the estimate calls for it.
     - signoff ir on the grade. The placed estimate read about 2.2% and did not call for a change, but sign-off of run 019 read 2.77% on VSS at a cluster of clock buffers under the south SRAM row, whose rail had no via stack at the halo's edge. The fix is in the SRAM grid's halo, not the M6 and M7 share (ERFT-AUT plan, The 1,200 MHz grade), and runs 021 and 022 read 2.12%
   * - E1
     - The spares are dont_touch from placement on, but the tree builder must move each spare flop's clock pin from the port net to a leaf, and hold repair may put a delay cell before a spare flop's SI (a scan hop between clock branches, the block's weakest hold class, +0.3 ps at FF in release 1.3). OpenDB refuses to connect a pin of a dont_touch instance, so the clock tree stage stops on the first spare flop.
     - high
     - Gates and ties are dont_touch from the spare stage on, the flops only after the clock tree and its hold repair. The global-route and ECO stages free a flop for hold repair only where its SI misses the margin. OpenDB also skips dont_touch instances in global connections, so the spare stage connects their supplies first.
     - the clock tree stage of runs 024 and 025 (every spare flop on a leaf, none refused); the spare check on run 025's layout (68 of 68 spare flops on clock leaves and in chains)
   * - E2
     - A trial moves register R onto spare flop S. Downstream registers read S where the RTL reads R, so equiv and rtl fail unless S is paired with R, and renaming S to R may fail base_layers if it compares cells by name.
     - high
     - The trial finds out whether the checks pair S as a copy of R (R keeps its place, its output freed) and how base_layers compares cells. No cell is renamed unless a check needs it.
     - ``make metal_trial`` on run 024's layout: frozen (base_layers), equiv and rtl passed with 0 cells added or moved and 12 nets routed again. equiv and rtl pair the spare flop as a copy, and base_layers compares cells by master and place (runs/024). On release 1.4's layout the same trial passed frozen, equiv and rtl with 0 cells added or moved and 13 nets routed again (runs/028)
   * - E3
     - The spare stage, the flops' protection and the ECO stage's hold change go into stages that release 1.3's build also reads, so a rebuilt release 1.3 no longer gives its final DEF (5abbbfaa...), and one sign-off configuration can't have frozen starts at release 1.2 and at release 1.3.
     - high
     - Release 1.3 is built from its release commit (``make release_13``), and ``make release_check`` checks its hash beside releases 1.1 and 1.2. Release 1.4 has its own sign-off configuration, with the same locked limits and release 1.3's final database as its start, and its final DEF hash is recorded.
     - ``make release_check``: release 1.1, 1.2 and 1.3 final DEF hashes, all OK in runs 025 and 028, makes in fresh clones; release 1.4's hash recorded from run 028
   * - E4
     - A fix with one LVT spare of small drive 20 um away adds about 40 um of wire (about 1.3 kohm and 6.9 fF) and a few tens of ps at SS, where the control paths have +9.2 ps (dout_ready to the count) and the command path needed RTL at 833 ps.
     - medium
     - SLVT spares in the control units' strips and the channels, one group within about 5 um of the PROGRESS count and one beside the command queue's ready register. The spare map gives the worst setup slack at SS near each group.
     - the spare map; the SLVT share check (5.3% on run 025's layout)
   * - E5
     - A group as listed has 14 cells with its ties, so 40 groups are 560 cells (1.9%), not 480 (1.6%).
     - low
     - Counts corrected. Release 1.4 has 34 groups, 476 cells.
     - the spare check's count (34 groups, 476 cells)
   * - E6
     - The field is at least 61.4 um wide, so a read-address cell in a channel at mid-height of the north row is more than 20 um from any spare in the strips, against the plan's reach.
     - low
     - One group at mid-height in each of the four channels, none in the gap between the rows.
     - the spare check's reach figure (18.2 um on runs 024 and 025)
   * - E7
     - The plan named release 1.3's thin hold case by its start (g_bank[0].capture[36]), while the check is at the SI of u_exit.g_level[3].g_lane[3].g_middle.middle[60].
     - low
     - The endpoint is named. The ECO stage's clock pass routes the slow clock nets before the repair pass times hold.
     - signoff hold at FF: +9.6 ps in run 025, with the repair's margin at 10 ps. Its clock pass found no slow clock pin in runs 024 and 025

