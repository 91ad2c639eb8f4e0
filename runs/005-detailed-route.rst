005 Detailed route on M2 to M7
==============================

The route stage on the global-route database of run 004, at commit 33f4a30, on eight threads.

The first attempt stopped in track assignment:

.. code-block:: text

   [INFO DRT-0181] Start track assignment.
   Signal 11 received
    3# drt::FlexTAWorker::initFixedObjs() in /usr/local/bin/openroad.bin

With M8, M9, V7 and V8 removed, the platform's technology LEF still holds V9 and Pad, which then stand directly on M7. A copy without those two layers passed track assignment, and the same DEF with the platform's technology crashed again, so the layers are the cause. The route stage now routes on a run-time copy without V9 and Pad (build/erft_aut/route/tech_route.lef), and the final stage reads the routed DEF back into the platform's technology.

A second attempt routed to 0 violations and then stopped in filler placement (DPL-0050, no fillers for SLVTN), before the database was written, because the fill list named LVT fillers only. The list now has the fillers of every Vt in use.

The third attempt, this run:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10600.
   [INFO DRT-0199]   Number of violations = 1283.
   [INFO DRT-0199]   Number of violations = 797.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 211768 um.
   Total number of vias = 300231.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire length um
   * - M2
     - 34,717
   * - M3
     - 65,508
   * - M4
     - 43,439
   * - M5
     - 38,584
   * - M6
     - 20,129
   * - M7
     - 10,203

The route took 15 minutes and left no router violation. Reading the routed DEF back into the platform's technology left the fillers' supply pins unconnected, so the final stage (commit 4f5089f) joins them again with global_connect before it checks the supplies.

Timing after extraction with the platform's rules, from the final stage's log:

.. code-block:: text

   setup SS: worst 34.0 ps, total 0.0 ps, 0 failing endpoints
   hold SS: worst 0.8 ps, total 0.0 ps, 0 failing endpoints
   setup FF: worst 170.6 ps, total 0.0 ps, 0 failing endpoints
   hold FF failing endpoints by pin: D 1 SI 4
   hold FF: worst -6.6 ps, total -15.1 ps, 5 failing endpoints

Five hold misses at FF remain, four of them on scan inputs. They are the first work for an ECO stage on the routed database, which does not exist yet. The GDS was streamed, and the project's layer check found no shape on V7, M8, V8 or M9 (`make gds_layers`). The whole sign-off has not been run on this layout.
