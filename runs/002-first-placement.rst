002 First placement on the designed floorplan
=============================================

Floorplan, power grid and placement stages at commit d71364a, on the netlist of run 001.

.. code-block:: text

   core 98.172 x 117.720 um, die 102.492 x 122.040 um, aspect 1.1991
   channel 16.200 um, gap 9.600 um, field 65.870 x 76.800 um at (18.306 23.760)
   utilization 48.05% (cells 3227.1, taps 78.4, SRAMs 2247.2, core 11556.8 um2)
   Design area 5933 um^2 51% utilization.
   worst slack max 29.12
   tns max 0.00

Scan swapped 5,106 flops to SDFH and stitched eight chains by place, seven of 716 or 717 flops on clk_core and one of 89 on clk_cfg. check_placement was clean. A trial global route had no overflow and read +14.1 ps.

The gap between the SRAM rows is 9.6 um, not 8 um. The SRAM pins must sit on M4 tracks and on rows, which puts the macros on a 2.16 um lattice, and the nearest gaps it allows are 7.44 and 9.6 um.

The worst paths at SS, with ideal clocks, start at input ports (excerpt in excerpts/002_place_worst_paths.txt):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack ps
   * - cmd_desc to u_cmd_queue.ready_reg (descriptor check)
     - 29.1
   * - din_req_ready to u_request.limb (request counters)
     - 33.4
   * - cmd_valid to a queue slot
     - 48.7

Both leading paths sit behind the 500 and 400 ps input budgets. They are the first candidates for an input register if the clock tree takes the margin. Hold, clock skew and the SRAM clock advance were not timed in this run.
