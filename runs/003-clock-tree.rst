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

Hold repair with BUFx2 alone needed 4,648 buffers at a 10 ps margin in a trial. With a 5 ps margin and the HB delay cells allowed for hold only, the make run needed 1,650. Before repair the misses were on input ports (512 din_data, 144 cmd_desc, AXI4-Lite) and on SI pins, since the early and late derates on about 340 ps of tree fall on each input's hold against the mean-arrival reference.

The figures of `make cts` at commit 1987754, from build/erft_aut/cts/cts.log:

.. code-block:: text

   cells from setup repair: 3, hold buffers: 1650
   port registers SS: 987, worst +19.4 ps from the mean ..., 0 beyond 30 ps
   port registers FF: 987, worst +15.3 ps from the mean ..., 0 beyond 30 ps
   sram clock lead SS: least 99.4 ps at u_tile_buffer.g_bank\[4\].u_bank.u_macro/rclk
   sram clock lead FF: least 62.9 ps at u_tile_buffer.g_bank\[6\].u_bank.u_macro/wclk
   clock slew: worst 52.4 ps at clkbuf_leaf_120_clk_core/A
   setup SS: worst 7.7 ps, total 0.0 ps, 0 failing endpoints
   hold SS: worst 11.5 ps, total 0.0 ps, 0 failing endpoints
   setup FF: worst 184.1 ps, total 0.0 ps, 0 failing endpoints
   hold FF: worst 3.5 ps, total 0.0 ps, 0 failing endpoints

The SRAM clock leads meet the plan's 50 ps at FF (R10) and the 30 ps window for port registers holds at both corners. The SRAM figures rest on the typical-only SRAM view and are estimates. Clock-pin slew is read at SS here. signoff's limit of 60 ps applies at TT and was not run.
