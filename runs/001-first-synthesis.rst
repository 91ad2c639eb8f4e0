001 First synthesis at eight lanes
==================================

ORFS synthesis at the WC corner, LVT first with SLVT, flat, on the seven-metal platform, at commit d71364a.

.. code-block:: text

   logic (incl. buffers, inverters, ties)   20231    1725.2
   flops (DFFHQNx1, DFFASRHQNx1)         5110    1490.4
   clock gates (ICGx1)                     72      18.9
   standard cells                       25413    3234.5
   SLVT cells: 2995 (11.8% of standard cells)

The plan estimated 46,000 placed cells. The synthesized netlist has 25,413 cells, and placement (run 002) adds buffers to 25,278 placed cells plus taps. With four lanes the count would roughly halve and move further from the estimate, so LANES stays at 8 and the planned size is corrected in the plan to this netlist (core 98.2 by 117.7 um at 48%).

The locked limits give cells = 92,000 as the planned size. That is twice the specification's estimate and 3.6 times this netlist, so signoff's size bar is far from binding here.

With ideal clocks, the worst setup slack at SS was +127 ps on clk_core and +359 ps on clk_cfg, and the worst hold -18 ps, at input ports and paths into clk_cfg, which the clock tree and hold repair must settle. Yosys gave no warnings.
