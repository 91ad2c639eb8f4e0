030 Release 1.4's bench on the RTL of releases 1.1 and 1.2
=========================================================

``make old_release_bench`` ran in the clone of run 029 at 8759ce0, with this commit's Makefile and tests/cases/icg_cell_model.sv copied in (4 minutes 24 s). It built release 1.4's bench (tb/erft_aut_tb.sv and tb/aut_scratchpad.sv) by Verilator against release 1.1's RTL (releases/1.1/rtl) and release 1.2's (the patched copy in build/progress/src), each with its own SRAM model and with the clock gate cell modelled by tests/cases/icg_cell_model.sv. It ran each once with the queue run's plusargs (+test=queue +seed=5) at clk_core's period of 0.943 ns. Its output, build/old_release_bench/verdicts.txt:

::

   release_1.1: ERROR cycle 95: rresp 2, expected 0
   release_1.1: ERROR cycle 82925: rresp 2, expected 0
   release_1.1: ERROR cycle 82925: register 10 read 00000000, expected 00001ff1
   release_1.1: ERROR cycle 99497: STATUS read on edge 99495 gave 00000010, queue_level without busy
   release_1.1: BENCH FAIL
   release_1.2: ERROR cycle 99497: STATUS read on edge 99495 gave 00000010, queue_level without busy
   release_1.2: BENCH FAIL

Release 1.2 fails on the STATUS read alone. Release 1.1 fails on it and on its answers to PROGRESS (0x10), a register that release 1.1 does not have. So both layouts' RTL give 0x10 on the read that the bench makes after a command is taken into an idle unit, as their README sections state.

The target fails when a build or a run gives no verdict: with ``OLD_BENCH_RTL=release_x=tests/cases/missing_rtl.sv`` Verilator stopped on the missing file and make ended with exit 2.

What it decided
---------------

The STATUS read of releases 1.1 and 1.2 is now shown by a run of the bench, and no longer only by reading their RTL.
