020 Releases 1.1 and 1.2 from releases/1.1
==========================================

``make release_check`` ran in a fresh clone of commit 051cff8, the first commit with release 1.1's sources, design JSON, SDC, stage settings and scripts in releases/1.1, with an empty build folder, at 6 threads and the router at 8, beside run 019. It rebuilt release 1.1 from synthesis to its final database and release 1.2's PROGRESS ECO on it, in 98 minutes.

Release 1.1's ECO stage routed 819, 825, 826 and 834 nets in four attempts and release 1.2's 225, 234 and 235 nets in three, as in run 018. Both final DEFs equal the recorded ones:

.. code-block:: text

   build/erft_aut/final/final.def: OK          0ad78c539a2233d0888f0a4881286a16df152ddf035e6e0c0af639eede5c31eb
   build/progress/erft_aut/final/final.def: OK fc324d5a84b9463f120eb5192d9c808214ecba8d4e560a77b9c3e6a4be5aa597

Release 1.1's synthesized netlist differs from run 018's only in its src attributes, which name the sources under releases/1.1, and its floorplan and placed databases are byte for byte run 018's.

The bad-input case of the check failed at first, since its sed script changed nothing, so the case's own comparison with the good list stopped it (``! cmp``). The script now changes the first hash's first digit, and ``make release_check`` in the same clone, with the fixed Makefile, then passed: the changed list failed with ``build/erft_aut/final/final.def: FAILED``, and the real list passed. That second make took 4.3 s. It copied no sources and ran neither of release 1.2's syntheses, which now depend on content stamps; release 1.1's synthesis step still asks ORFS, which found nothing to do.
