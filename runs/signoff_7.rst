Whole sign-off of both revisions from a clean checkout (signoff-6, signoff-7) and the window route retries (eco-8, eco-b-3)
========================================================================================================================

This record covers the runs after signoff-5. Four of them were started, and three ended without a result because the machine they ran on was replaced; nothing of their build folders survived. What is written below about those three is what their logs showed when they were last read, before the replacement.

Runs lost with the machine
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Last reading
   * - signoff-6
     - ``make signoff TSU_CORES=12 JOBS=8`` in a clean clone of 50e8873 (revision A only), started 07:09:12 UTC
     - in global route at 07:52; no stage after it was reached
   * - eco-8
     - the ECO stage's window route with the retry of ``flow/eco_unwire.tcl``, on a copy of signoff-4's build in eco-7's state (routed repair switched on)
     - attempt 1 stopped after about 7 min at 18.2 GB with DRT-1231 on ``u_vst.g_bank[0].u_bank.g_group[4].group_status[116]/SE``, a pin of the untouched scan enable net ``net26193``; the stage unwired that net, routed it globally and built the window copy again; attempt 2 passed its first pass and was in its later passes with 6 to 9 violations left
   * - eco-b-3
     - ``make eco-b TSU_CORES=4`` of the flow now committed, on a copy of signoff-4's build, with a memory limit of 20 GB
     - ``flow/eco_b.tcl``: 124 patch cells, 112 added, 12 spares taken, no start cell moved, 267 touched nets, none without a guide; the window copy kept 84,222 nets and 101,968 cells in 255 windows; attempt 1 stopped at 90% of its first pass, at about 19 GB, with DRT-1231 on the same pin of ``net26193``; the retry's global route of the touched nets and ``net26193`` took 10 s; attempt 2 had started
   
So both window routes, revision A's routed repair and revision B's patch, stop on the same pin of a net that neither touches, and the retry carries both past that stop. Whether attempt 2 ends without a marker and whether the splice takes its wires back were not seen. The memory of a window route, 18 to 19 GB, fits beside the other stages of a sign-off but not beside a full detailed route (28.7 GB in signoff-4).

What changed in the flow
------------------------

Commit 00e8092:

- ``flow/eco_window.tcl`` catches the router's stop, reads the pins that the router names in DRT-1231, checks that each lies on an untouched net, writes those nets to ``5_4_eco_retry.txt`` and ends without a DEF. Any other stop, or a stop on a touched net's pin, is an error of the stage.
- ``flow/eco_unwire.tcl`` takes the wires off those nets in the full repaired database, routes globally (only nets without wires are routed) and adds them to the touched nets, so that the next window copy routes them with windows of their own. ``flow/flow.mk`` and ``flow/eco_b.mk`` run the window route up to six times, with this step between attempts, and fail the stage after the sixth.
- Revision B's ECO stage routes its touched nets through the same window copy and splice as revision A's routed repair, instead of a detailed route of the whole database, which passed every memory limit tried (eco-b-2).
- ``make signoff`` now builds revision B after revision A's final database, beside revision A's sign-off, and signs it off with ``signoff/tsu_revb.toml`` and our own checks; ``make signoff-b`` does the revision B part alone.
- The routed repair (``TSU_ECO_ROUTE=1``) puts one buffer at the centre of the loads whose slew the wire sets (in eco-7, four clock gate copies' scan enable pins at the far end of a 43 by 58 um net). This part has not been run on a routed database.

Commit 686a23e: the far-load block was run alone as a test of its mechanics, on a copy of signoff-7's ``5_1_grt.odb`` with placement estimates and the design's slew limit set to 0.2 ps, so that nearly every pin violates (574,992). The first version stopped on the first violator, the ``clk`` port (``ECO: no single pin for the slew violator clk``); with ports skipped it stopped after 11,965 buffers on a spare cell's dont_touch input (``RSZ-3006 Failed to insert buffer before loads for net spare_alloc_tie_lo``). With both skipped it ran to its end and placed 145,302 buffers. The buffer now sits halfway between the net's driver and the centre of the failing loads, which splits the wire's RC, since a buffer at the loads would still see the whole wire at its input. That test says nothing about what the block gains at the real limit, which needs a routed database.

signoff-7: both revisions from a clean checkout of 00e8092
-----------------------------------------------------------

``make signoff TSU_CORES=12 JOBS=8`` was started at 14:23:13 UTC in a fresh clone of 00e8092 with no ``build`` folder, on the replacement machine (15 cores, 47 GB). The stages of revision A so far give signoff-4's figures again, as expected at the same thread count, but each stage takes about twice its time in signoff-4:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Ended (UTC)
     - Wall time (signoff-4)
     - Result
   * - synthesis
     - synth-17
     - 14:37
     - 14 min (5 min)
     - 142,710 cells, 23,731 flops, 18,941.2 um2, as synth-16
   * - floorplan and placement
     - place-13
     - 15:17
     - 40 min (17 min)
     - setup +0.011 ns at SS, TNS 0, 140,653 cells, as place-12
   * - clock tree
     - cts-13
     - 15:27
     - 10 min (6 min)
     - ``flow/clock_tree.tcl``
   * - global route and repair
     - grt-12
     - 16:06
     - 39 min (22 min)
     - 33.61% of resources, no overflow, as grt-11
   * - detailed route
     - route-4
     - 18:33
     - 2 h 13 min 36 s (69 min)
     - first pass 33 min 20 s at 12 threads (cpu 6 h 20 min), 66,972 violations; 14 before the last pass and 0 after it; cpu 24 h 24 min, 28.1 GB peak; 1,523,363 um of wire, 2,056,566 vias
   * - ECO on the routed database
     - eco-9
     - (lost)
     - (37 min)
     - started 18:36; before: setup -0.073 ns at SS (TNS -6.365 ns), hold +0.026 ns at SS and +0.005 ns at FF; threshold swap rounds 1 to 9 took the failing endpoints from 337 to 3 (19, 13, 9, 7, 5, 4, 1, 1 and 1 cells swapped), the same path as eco-6 in signoff-4; last read at 19:10, still in its rounds

signoff-7 ended there: the machine was replaced while eco-9 ran, and its build folder was lost with it. It gives no verdict. Its stages up to the routed database repeated signoff-4's figures at the same thread count, at about twice the wall time.
