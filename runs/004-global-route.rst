004 Global route on M2 to M7
============================

The grt stage on the clock-tree database of run 003, with the layer adjustments of flow/pnr.mk.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              171421         66856           39.00%             0 /  0 /  0
   M3              270400        106663           39.45%             0 /  0 /  0
   M4              272201         66978           24.61%             0 /  0 /  0
   M5              282665         70589           24.97%             0 /  0 /  0
   M6              183382         36206           19.74%             0 /  0 /  0
   M7              177643         18123           10.20%             0 /  0 /  0
   Total          1357712        365415           26.91%             0 /  0 /  0
   setup SS: worst -3.3 ps, total -6.4 ps, 5 failing endpoints
   hold FF: worst -3.0 ps, total -8.5 ps, 3 failing endpoints

Over the SRAM field (R11) the heat map counts the grid's straps and the macros' obstructions as used tracks, so M2 to M4 read full there. M6, the only layer that runs east to west over the macros, averages 75.6% of its capacity over the SRAMs and 61.6% in the channels and the gap, with no overflow. The picture is excerpts/004_grt_congestion.png.

Repair at global route added 313 cells. The five setup misses at SS and three hold misses at FF (on SI pins) were small enough to start detailed routing.
