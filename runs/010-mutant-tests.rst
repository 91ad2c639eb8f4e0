010 Tests for three mutant survivors
====================================

Mutant draws with seeds 1 and 2 left three survivors that no test reached: the SRAM enable's scan_mode term stuck at 1, the DONE read decode, and bit 1 of the request generator's count of descriptors in flight. Each got a test in the interface's terms. The bench already has the twelve runs that the sign-off allows, so each test extends an existing run and the plusargs list in design.json is unchanged. The RTL was not changed.

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Part added
     - What it checks
   * - test=reset_both,seed=9
     - scan_mode in traffic
     - scan_mode rises for 80 core edges in the middle of a pass 1 with both resets high, and falls again. Every lane of a beat whose tile entered and left while scan_mode was 1 must differ from the model, since the SRAM enables are held off. Beats whose tile saw an edge of the window are checked for their row alone. Every other beat, the pass 2 that reads the damaged rows, and a further pass pair end to end are checked against the model.
   * - test=queue,seed=5
     - two descriptors in flight
     - A second pass 1 starts while the first still has beats in the tile buffer, and the output is then held. STATUS must read 0x01 with the queue empty and 0x11 once a pass 2 waits behind them. The output then runs in bursts, the pass 2 must wait for both, and the pair is checked end to end.
   * - test=axi,seed=6
     - DONE decode
     - DONE steps through the counts 4 to 11, which cover every pattern of its three low bits, with ERROR set to the complement of those bits. At each count the bench reads 0x00 to 0x0F and the unmapped words 0x10, 0x1C, 0x2C, 0x3F, 0x4C, 0x8C, 0xCC and 0xFC, and every answer is checked against the register model.

The first version of the scan check asked only for one wrong lane in each beat, and the seed-1 mutant still passed. That mutant frees the enable of one SRAM bank, so one lane of every beat came through intact. The check now asks for every lane, and it failed on the mutant with lines such as::

    ERROR cycle 35713: descriptor 12 output 5281 row ca61 lane 3 passed the tile buffer under scan_mode intact

The STATUS read failed on the in-flight mutant (``register 04 read 00000000, expected 00000001``). On the unchanged design, the scan window of seed 9 had 56 output beats inside it and 46 across its edges, and every run printed BENCH PASS.

Results
-------

Each draw ran as ``signoff run signoff/erft_aut.toml --only lock,design,bench,mutants`` on the work tree of commit a240a61 with the new bench and the updated limits file, each with its own output folder, at -j 4 and two draws at a time. Lock, design and bench passed in all four.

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
     - 20 of 20, one more set aside by the tool's rule and redrawn
     - none
   * - seed 2
     - 29 of 30
     - 20 of 20
     - 22, the DONE decode
   * - seed 3
     - 30 of 30
     - 20 of 20
     - none

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - aut_sram_1r1w.sv:19, '~scan_mode' stuck at 1 (seed 1, number 21)
     - survived
     - caught by test=reset_both,seed=9
   * - aut_request.sv:36, pending_next[1] stuck at 0 (seed 2, number 28)
     - survived
     - caught by test=queue,seed=5
   * - aut_regs.sv:166, bit 0 of the ADDR_DONE constant inverted (seed 2, number 22)
     - survived
     - survived

``--only bench,coverage`` passed with 100% of lines (309 of 309) and of branches (155 of 155).

The twelve runs now simulate 1,146 us instead of 1,027 us. The runs of test=axi, test=queue and test=reset_both grew from 24, 70 and 29 us to 88, 94 and 60 us, and their watchdogs were raised to match. The sign-off put the whole bench at 6.2 to 8.3 s of simulation in these sessions, well inside the 40 s limit.

Survivor
--------

The DONE decode mutant (seed 2, number 22) stays. With it on, every read in every run returned the model's word, including all the DONE, ERROR and unmapped reads above, and word 2 still read ERROR while word 3 still read the count. No read was found that tells it apart from the design, so it is taken to be equivalent in function. The tool's equivalence proof for it ran out of time without a verdict.

Not checked
-----------

Gate-level simulation was not part of these draws. The new bench ran on the synthesized and final netlists in run 012's sign-off, with the scan_mode window, and gatesim passed 24 of 24.
