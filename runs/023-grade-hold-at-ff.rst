023 Hold at FF on the grade: where the ECO's margin goes
=======================================================

Runs 019 and 021 ended the grade with hold at FF of +2.7 and +0.3 ps in sign-off, where the ECO's repair aims at 8 ps (ECO_HOLD_MARGIN) and release 1.2's ECO reached +8.0 ps. Run 023 is a trial, not a release: run 021's build folder was copied into a clone of commit 944975a with one change to flow/scripts/eco.tcl, and ``make gds`` ran the ECO stage and the stages after it. The change was not kept.

What the repair session did in run 021
--------------------------------------

The repair session times the routed layout on the parasitics of the extraction before it (eco/before.spef). There the worst hold at FF was +0.4 ps, at the scan input of u_exit.g_level[1].g_lane[2].swap. repair_timing -hold inserted one buffer, on another net, and stopped::

    0 |  0 |  0 | 0 | +0.0% |   0.398 |   0.000 | u_exit.g_level[1].g_lane[2].swap$_DFFE_PP_/SI
    final |  0 |  1 | 0 | +0.4% | -10.289 | -10.289 | u_exit.g_level[1].g_lane[2].swap$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The session has no parasitic estimate of its own (EST-0027), so a net that the repair changes loses its extracted parasitics; the worst slack that the repair reported after its first buffer is not a figure of the layout.

On the final layout the worst hold at FF is +0.3 ps on another path, from u_tile_buffer.g_bank[0].capture[36] to the scan input of u_exit.g_level[3].g_lane[3].g_middle.middle[60]. Timed on the layout before the ECO (route.odb with before.spef), the same path held +13.1 ps. The launching register's clock pin lies on clknet_3_7__leaf_u_tile_buffer.g_bank[0].capture_clk, one of the two clock nets whose pins read over 57 ps (63.2 ps), which the ECO routes again by rule. Its wire delay to that pin fell from 16.2 ps to 5.9 ps, so the launch came 9.6 ps earlier, and the capture side did not change. The repair session could not see this, since it times every clock net on its wires from before the ECO.

The trial
---------

After repair_timing -hold, a step inserted a delay cell (HB1xp67_ASAP7_75t_L, by insert_buffer -load_pins) in front of each endpoint still under the margin whose setup slack was at least 100 ps, in up to two rounds. In the session it found only the swap input, at -10.3 ps with 709.3 ps of setup slack, and gave it one cell (``ECO: 1 delay cells on hold leftovers, worst hold 8.0 ps``). Four route attempts of 493 to 499 nets ran, the fourth with no router violation and no checker marker on a routed net, and the held-wire check passed.

The extraction after the ECO read hold +6.0 ps at SS, +3.3 ps at TT and +0.3 ps at FF, setup +8.6 ps at SS, and 48.7 ps at worst at a clock pin: the same figures as run 021, with the same worst path. A delay cell on an endpoint that the session sees does not reach the endpoint that the clock net's new route moves.

What it decided
---------------

The change was dropped, and release 1.3 keeps run 021's ECO stage. Hold at FF stays met at +0.3 ps, short of the 8 ps that the ECO aims at, and stays open. A fix has to time hold after the clock nets have their new routes: either route the clock nets with slow pins first and repair on their extracted parasitics, or run the repair again on the ECO's own extracted result. Either adds a route and an extraction to the ECO stage, and neither was tried.

The ten endpoints under 8 ps at FF on run 021's final layout (a session of flow/scripts/routed_timing.tcl's read_timing_routed at SS, TT and FF on final.spef) are eight scan inputs with 643 to 699 ps of setup slack and two data inputs with 235 and 265 ps: middle[60] +0.3, bank 2's capture[51] +1.5, middle[19] +1.6, capture[44] +1.8, the swap +2.9, capture[42] +6.3, skid_count[1] +7.8, g_input[0].word[8] +7.9, skid_row[0][1] +7.9 and head_word[43] +8.0 ps.
