A clean build of both revisions (signoff-9)
===========================================

signoff-9 is ``make signoff TSU_CORES=12 JOBS=8`` in a fresh clone with no ``build`` folder, on the machine of signoff-8 (15 cores, 47 GB, about half the speed of signoff-4's). It was started at 02:25:54 UTC on 5970bfa, the first commit that runs revision B's synthesis beside revision A's flow. Beside it ran revision B's ECO stage on signoff-8's routed database (below) until detailed routing passed 20 GB, a global route of another clock tree at three threads (``runs/clock_tree_5.rst``) and bench, coverage and mutant runs at three jobs, all under a watchdog that emptied their memory cgroup when the machine had less than 6 GB free. They took cores from the detailed route, which ran 2 h 28 min against route-5's 1 h 53 min with the same result.

The clone was moved forward four times while the flow ran, and each move touched no input of a stage that had started:

- 56a460a at 02:57, during placement: the own check ``clock_slew`` and the pending list (``runs/clock_tree_5.rst``),
- 1821105 at 03:02: revision B's ECO stage at six threads (``REVB_CORES``),
- 2f42bee at 04:42, during detailed routing: the bench cases of mutants-3 (``runs/mutants_3.rst``) and 12 router passes for the ECO window route, whose old limit of 20 never applied because the flow always sets ``DETAILED_ROUTE_END_ITERATION`` to 64,
- a23ee8d at 05:58, during detailed routing: the bench cases of v7-2 (``runs/v7_2.rst``).

The databases of placement, the clock tree and global route are byte for byte those of signoff-8 (``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` have the same SHA-1), so the flow repeats exactly at 12 threads on this machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Ended (UTC)
     - Wall time
     - Result
   * - synthesis
     - synth-19
     - 02:41
     - 15 min
     - 142,710 cells, 23,731 flops, 18,941.2 um2, SLVT 20.5%, as synth-18; revision B's synthesis beside it, 14 min 46 s
   * - floorplan and placement
     - place-15
     - 03:25
     - 44 min
     - setup +0.011 ns at SS and +0.281 ns at FF, hold +0.014 and +0.001 ns, 140,653 cells, 20,965.2 um2, as place-14
   * - clock tree
     - cts-15
     - 03:37
     - 12 min
     - as cts-14
   * - global route and repair
     - grt-14
     - 04:18
     - 41 min
     - no overflow, 357 slew buffers in 155 nets, 267 hold buffers, as grt-13
   * - detailed route
     - route-6
     - 06:46
     - 2 h 28 min
     - violations after each pass 84,341, 19,668, 17,409, 577, 26, 2, 2 and 0, 2,055,371 vias, 28.3 GB; ``5_3_fillcell.odb`` has the SHA-1 of route-5's

Revision B's ECO stage on route-5 (eco-b-5)
-------------------------------------------

Before signoff-9 reached its detailed route, revision B's ECO stage ran once more on route-5's routed database (``5_3_fillcell.odb`` and ``5_1_grt.sdc`` of signoff-8, the same database that route-6 gave), with the flow of 5970bfa at six threads, in a cgroup of 21 GB that was raised to 26 GB during its first attempt. It repeated eco-b-4 up to its last figure:

::

   eco-b patch: 124 cells, 789 lines
   eco-b cells: 112 added, 12 spares used, 193120 fill cells taken out
   eco-b placement: 0 start cells moved, limit 1445
   eco-b global route: 267 touched nets, 0 without a guide
   eco window copy: 84361 nets and 102171 cells kept, 61606 nets and 53503 cells removed
   [ERROR DRT-1231] Pin u_wake.loaded\[197\]$_SDFFE_PP1P_/SE does not have access point
   eco route stopped at u_wake.loaded\[197\]$_SDFFE_PP1P_/SE, net net25948 goes back to the router

The first attempt stopped after about 10 min of its first router pass at 19.6 GB. The retry, with ``net25948`` unwired, gave these violation counts after its passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 to 22
   * - Violations
     - 2,104
     - 92
     - 60
     - 27
     - 26
     - 26
     - 10
     - 9

The pass limit of 20 that da509ee meant to set did not apply, because the flow exports ``DETAILED_ROUTE_END_ITERATION`` as 64 in every stage, so the router went on past its 20th pass. We stopped the run at 04:44 in its 22nd pass, because signoff-9's detailed route had passed 20 GB and the two together would have run the machine out of memory. The window route now stops after 12 passes (2f42bee, ``TSU_ECO_ROUTE_PASSES``), four after the plateau. The splice, the fill and the GDS were not reached, so whether the nine markers are real in the full database is still open.
