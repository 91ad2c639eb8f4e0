Runs
====

One row for each run that decided something. WNS, TNS and hold are at SS in ps. Area is the standard-cell area; the eight SRAMs add 2,247 um2 of core in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area um2
     - Record
   * - 001
     - d71364a
     - synthesis
     - +127 (ideal clocks)
     - 0
     - -18 (ideal clocks)
     - 
     - 
     - 25,413
     - 3,234.5
     - 001-first-synthesis.rst
   * - 002
     - d71364a
     - detailed placement
     - +29.1
     - 0
     - not timed
     - 0 (trial global route)
     - 
     - 25,278
     - 3,608
     - 002-first-placement.rst
