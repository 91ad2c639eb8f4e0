004 Global route on M2 to M7
============================

The grt stage on the clock-tree database of run 003, with the layer adjustments of flow/pnr.mk.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              171431         67345           39.28%             0 /  0 /  0
   M3              270400        108681           40.19%             0 /  0 /  0
   M4              272201         69760           25.63%             0 /  0 /  0
   M5              282665         70476           24.93%             0 /  0 /  0
   M6              183382         35815           19.53%             0 /  0 /  0
   M7              177643         18140           10.21%             0 /  0 /  0
   Total          1357722        370217           27.27%             0 /  0 /  0
   setup SS: worst -37.7 ps, total -3454.6 ps, 170 failing endpoints    (before repair)
   hold FF: worst -5.6 ps, total -60.1 ps, 26 failing endpoints         (before repair)
   setup SS: worst -16.4 ps, total -19.9 ps, 2 failing endpoints        (after repair)
   hold FF: worst 5.0 ps, total 0.0 ps, 0 failing endpoints             (after repair)
   global route: overflow 0, wire length 265264 um, setup -16.4 ps, hold 5.0 ps, 126 s

Over the SRAM field (R11) the heat map counts the grid's straps and the macros' obstructions as used tracks, so M2 to M4 read full there. M6, the only layer that runs east to west over the macros, averages 75.0% of its capacity over the SRAMs and 61.4% in the channels and the gap, with no overflow. The picture is excerpts/004_grt_congestion.png.

Repair at global route added 455 cells. Global routing moved setup at SS from +7.7 ps after the tree to -37.7 ps, and repair brought it back to -16.4 ps on two endpoints. That is within the stage's gate (20 ps of setup, 5 ps of hold), so detailed routing started.

The run is `make grt` at commit 33f4a30 (an earlier run of the same stage, on a tree built before the stage guards were added, read -3.3 ps).
