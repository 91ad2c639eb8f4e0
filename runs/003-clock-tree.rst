003 Clock trees balanced across 72 clock gates
==============================================

The cts stage on the placed database of run 002. The stock tree builder left the gated branches behind the free ones, because it balances the gates against their subtrees coarsely:

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion, mean
     - Min to max
   * - stock tree
     - 368 ps
     - 311 to 409 ps
   * - -balance_levels, clusters of 20 and 25 um
     - 369 ps
     - 311 to 410 ps
   * - -no_insertion_delay
     - 311 ps
     - 200 to 367 ps

The 64-flop groups below each gate spread by only 1 to 11 ps, while the gates' CLK pins arrived from 158 to 228 ps. A BUFx2 driving cell on the clock port (72 ps into the first net) and ICGx1 into long wires made up the rest.

The fix, in flow/scripts/cts.tcl:

- A BUFx12f beside each clock pin, the first buffer under each gate moved beside its gate and set to BUFx8, and a buffer halfway along 37 trunk nets whose far loads saw more than 50 ps.
- Groups of registers by gate and by net, balanced with BUFx4 delay buffers placed as high in the tree as the groups allow, up to the 90% quantile of the latencies (222 buffers in two passes).
- The SRAM wclk pins and the eight read gates taken off before the tree and hung on trunk nets about 105 ps ahead of their earliest driving register, then trimmed (R10).
- clk_cfg trimmed to clk_core's mean at SS.

Hold repair with BUFx2 alone needed 4,648 buffers at a 10 ps margin. With a 5 ps margin and the HB delay cells allowed for hold only, 1,606. Before repair the misses were on input ports (512 din_data, 144 cmd_desc, AXI4-Lite) and on SI pins, since the early and late derates on about 340 ps of tree fall on each input's hold against the mean-arrival reference.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS, TNS
     - +6.1 ps, 0
     - +181.7 ps, 0
   * - hold WNS, TNS
     - +5.5 ps, 0
     - +3.6 ps, 0
   * - clk_core latency, mean (min to max)
     - 343 ps (310 to 372)
     - 209 ps (187 to 227)
   * - clk_cfg latency, mean
     - 343 ps
     - 201 ps
   * - port registers, worst offset from mean
     - -14.8 ps
     - -12.5 ps
   * - SRAM clock lead, least
     - 111 ps
     - 65 ps
   * - clock pin slew, worst
     - 52 ps
     -

The SRAM figures rest on the typical-only SRAM view and are estimates. Latency is counted from the clock pin buffer's input, midway between early and late.
