Revision B, first ECO pass (eco-b-1)
====================================

Revision B frees a version once it is superseded, ready and without consumers, and its next writer's completion neither tests nor updates the predecessor. The RTL change is ``eco/revb.patch`` on ``tsu_vst_bank.sv`` (the release port ignores ``REL_NWD``, and both free tests take a superseded version as well as one whose next writer is done). ``make eco-b`` copies ``rtl/`` to ``build/revb/rtl``, patches the copy, synthesizes it with revision A's script and settings, finds the patch and applies it to revision A's signed-off database ``6_final.odb``. We start from ``6_final.odb`` rather than ``5_route.odb`` because it is the database that signoff-3 judged and that the ``[frozen]`` check of ``signoff/tsu_revb.toml`` compares with. The two hold the same cells and wires in this flow.

All runs below were made on the RTL of commit 37e3965 with 3 threads, on a copy of revision A's build of that commit.

Bench
-----

The bench takes the define ``TSU_REVISION_B`` and then reads its case files from ``tests/cases/revb``, made by ``model/gen_cases.py --revision B``. Making them showed a fault in the reference model: in revision B a next writer's completion still ran the free test on its predecessor, by number, so a predecessor that had been freed and granted again was freed a second time (R3 in the model itself). The model now skips that test in revision B and checks that a version is still the one in the table before freeing it. Revision A's case files are unchanged but for the review run.

The review run gained an R3 case on both revisions. A read holds the first writer's version while the next writer supersedes it and stays held. When the read is released, revision A keeps the version until the next writer completes, and revision B frees it at once. The pool is then filled, so that revision B grants the freed version again before the next writer's completion arrives. The pool counts read in the case::

   revision A   2 live after the read's release, 6 free after the fill, 8 after the next writer
   revision B   1 live after the read's release, 7 free after the fill, 8 after the next writer

.. list-table::
   :header-rows: 1

   * - Run
     - Revision A RTL
     - Revision B RTL (patched copy)
   * - ``signoff run --only lock,design,bench``
     - 16 of 16 bench items pass
     - 16 of 16 bench items pass
   * - workload, M tasks/s
     - 359.18
     - 357.74
   * - intake and wake latency, cycles
     - 10 and 9
     - 10 and 9

The next-writer-done gate is what R3 asks for, and the bench was run once without it: a copy of the patched RTL in which ``REL_NWD`` still sets ``nwd`` and runs the free and retire tests (``signoff run --only design,bench`` on a configuration of that copy, outside the repository). 4 of the 16 items failed, among them::

   fail run/test=workload: BENCH FAIL workload: task 4352 not taken within 20000 cycles
   fail run/test=errors: BENCH FAIL errors: step 147: register 00000014 reads 222, the model expects 223 to 223
   fail run/test=reset_fabric: BENCH FAIL reset_fabric: tasks still in flight 40000 cycles into the drain
   fail run/test=review: BENCH FAIL review: task 3328 not taken within 20000 cycles

Synthesis and patch
-------------------

Synthesis of the patched copy took 6 min 29 s (``build/revb/synth``). ``flow/eco_patch.py`` simulates the new netlist and ``6_final.v`` on 13,568 patterns (register outputs, macro outputs and ports shared by name, ``scan_en`` held at 0), with focused rounds near the patterns that told them apart. It reported::

   register u_vst.g_bank[1].u_bank.new_fresh_op[25]$_DFF_P_ is u_vst.g_bank[1].u_bank.pending_new_row[6]$_DFF_P_ of the database
   compare points: 23410, changed 55, new registers 0, registers gone 0
   39 nets re-driven, 0 points still differ
   patch: 736 cells, 39 nets re-driven, 0 points moved to copied cones

No register is added or removed, so no flop needed a clock leaf or a chain position. The changed points are the VST banks' pending status registers, ``free_valid`` and ``pending_rename_valid``, and the map banks' output queue, which sees the rename port's ready.

The patch is far over the 150 cells allowed. Of the 39 re-driven nets, three take 300, 187 and 166 cells. Synthesis of the patched RTL restructured the free decision together with the status read multiplexers behind it, so the database has no net with the function of the new read-multiplexer groupings, and the copy reaches back into the 256-way AND trees. Random simulation also finds the changed points unevenly: three runs with different patterns found 26, 101 and 55, so the list is not complete, and only the equivalence check can show whether the patch is.

ECO stage
---------

``flow/eco_b.tcl`` took 9 spares, added 727 cells over 777 fill cells, removed 71 dead gates and moved no start cell (limit 1,452, 1% of 145,246 placed cells)::

   eco-b start: 145246 placed cells without fill and taps
   eco-b cells: 727 added, 9 spares used, 71 removed, 777 fill cells taken out
   eco-b placement: 0 start cells moved, limit 1452
   eco-b routing: 2172 nets touched

Routing did not finish. ``global_route -end_incremental`` stayed in FastRoute's maze routing (``mazeRouteMSMD`` under ``updateDirtyRoutes``, single-threaded, 3.4 GB) for 15 minutes in the first run of the stage and was stopped. That run had set every instance's placement status around ``detailed_placement`` inside the router's incremental mode, so every net may have been taken as touched. The legalization was moved ahead of ``-start_incremental`` and the overflow rounds cut to 5, and the second run was still in the same routine after 8 minutes. A third run, on the second patch (3,492 touched nets) and with ``-infinite_cap``, was stopped after 12 minutes in the same routine. The cause is not known. Detailed routing, the finish stage and the GDS were therefore not reached, and the DRT-1231 handling of signoff's closing notes was not needed or tried. The stage writes ``5_4_eco_b_placed.odb`` before routing, and the logic checks ran on that database (``-D stage=5_4_eco_b_placed``).

Two faults of the first runs were fixed on the way: net names in the database keep hierarchical brackets escaped, and ``odb::dbInst_destroy`` aborted with ``free(): invalid pointer`` while the router's incremental mode was on, so fill is taken out before it and dead gates are destroyed after routing.

Sign-off
--------

``signoff run signoff/tsu_revb.toml --only lock,design,bench,equiv -D stage=5_4_eco_b_placed -j 3 --out build/signoff/revb_check`` ran twice on the placed database. lock, design and bench passed both times, and equiv failed both times.

The first patch (736 cells) had made combinational loops, because a copied cone could take as its input a net behind the very net that it re-drives, whose function matched in the patched simulation::

   FAIL  equiv        5 of 7 items passed, 210 s
         fail registers: 599 of 21785 registers' next states differ from the synthesised netlist
         fail loops: only in the final netlist: the loop through u_vst.g_bank[0].u_bank.mop_ready, ...

Nets behind a re-driven net are now left out of the candidates. The patch then grew to 1,227 cells (1,215 added, 12 spares, 63 removed, 1,299 fill cells out, no start cell moved), and the loops went::

   FAIL  equiv        5 of 6 items passed, 392 s
         fail registers: 550 of 21785 registers' next states differ from the synthesised netlist

Of the 550, 352 are ``queue_entry`` bits and most of the rest are ``release_low``, ``release_high``, ``read_row_row`` and ``queue_count``. All of them load on the release port's ``release_done``, which changes only when the new free test and a full free FIFO (``free_ready`` low) meet. The simulation never reached that pair, so these points were not among the changed ones and no re-drive was placed on the path through ``release_hold``. Some found points (``free_valid[0]`` of bank 0, ``out_first`` of the map banks) still differ too, so at least one re-drive took a net that agreed only on the simulated patterns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - eco-b-1, first patch
     - eco-b-1, loops removed
   * - changed points found by simulation
     -
     - 55
     - 55
   * - registers that differ (equiv)
     - 0
     - 599
     - 550
   * - patch cells
     - under 100 gates
     - 736
     - 1,227
   * - cells added
     - 150
     - 727
     - 1,215
   * - start cells moved
     - 1,452
     - 0
     - 0
   * - runtime to the placed database
     -
     - synthesis 6.5 min, patch 5 min, database edit 4 min
     - the same

``signoff run signoff/tsu_revb.toml --only frozen -D stage=5_4_eco_b_placed`` on the same placed database passed 6 of 6 items (ports, pins, pin order, outline, clock tree, placement) in 252 s, with the figures ``cells_added`` 1,215, ``cells_removed`` 63, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 0 (nothing was routed). The dead gates are still in that database, unconnected, since the stage destroys them only after routing. The goal ``cells_added`` at most 150 is therefore missed by the command's own count, and ``cells_moved`` at most 1,452 is met.

The patch finder as committed also gives one unit's registers fresh values in some focused patterns. Its one run (38,400 patterns) found 62 changed points and a patch of 1,222 cells with 4 points left to copied cones, still without the ``release_done`` registers. That patch was not applied to the database.

What the patch finder needs next: distinguishing patterns taken from the equivalence check's counterexamples (``abc.cases``, once their inputs can be named), so that every differing register is a changed point, and a cut that can stop at the status read multiplexers' outputs instead of copying their trees.

Not run or not reached: detailed routing of the touched nets, finish, GDS, the goals check itself (its figures are the frozen check's), timing and every layout check, and ``make model`` (its revision B variants ``vp_b`` and ``up_b`` are in ``model/model.mk`` and were not rerun).
