Revision B tests and patch review
=================================

We put review case R3 back into the review run, ran both benches with it, reviewed ``eco/revb.patch`` against the revision B rule, and ran the revision B Murphi models through ``make model``. The RTL is the frozen 4245d6c throughout, and revision B is that RTL with ``eco/revb.patch`` applied by ``make revb-rtl``. Every run used 2 threads.

Case R3
-------

The case had been taken out of the review run when revision B's scripts were merged, because its pool counts failed at ``VERSIONS`` 768. The cause was in the case, not in the RTL. Case S1 ends with group 3 open, so R3's fill tasks, which were held in group 3, ran to completion as soon as they were taken. Nothing filled the pool, and the two free counts read after the fill as plain numbers were the model's whole pool less the held versions. At the model's 1024 versions that is 1022 and 1024, which only a design of 1024 versions can read. Running the generator with the old block at ``--versions 768`` gives 766 and 768 at the same steps.

The case now closes group 3 first and takes every count from the model's ``VERSIONS``:

- A first writer completes, a held reader keeps its version V, and a held next writer supersedes V. All three are in bank 1.
- The reader is released. Revision B frees V, revision A holds it until the next writer completes.
- Fill tasks write one line in each bank. The bench offers as many as leave each bank two versions short of its pool, whatever ``VERSIONS`` is, so the free count after the fill is the same at every size and is read as a number.
- One more write in bank 1 takes the bank's last free version in revision B, so V is granted again to a held writer. In revision A it waits for a grant.
- The next writer completes, then the held writers. Every line written in bank 1 is then read again. All of them retired, so no read may wait.

The free counts that the case expects, from the model:

.. list-table::
   :header-rows: 1

   * - Read
     - Revision A
     - Revision B
   * - after the last read's release (versions live)
     - 2
     - 1
   * - after the fill (free)
     - 6
     - 7
   * - after the extra write (free)
     - 6, the write waits
     - 6
   * - after the next writer's completion (free)
     - 7
     - 7
   * - after the held writers' completion (versions live)
     - 0
     - 0

The generator gives the same figures at ``--versions`` 768 and 1024. The case files of both revisions were made with ``model/gen_cases.py`` and ``--revision B --out tests/cases/revb``. Only ``review.hex`` changed in each.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Rate (M tasks/s)
     - Latency (cycles)
   * - ``make bench JOBS=2``
     - 16 of 16 bench items, 58 s
     - 425.17
     - 10 and 9
   * - ``make revb-bench JOBS=2``
     - 16 of 16 bench items, 61 s
     - 425.17
     - 10 and 9

Both benches were run again at 086528a, after the patch was cut again (see Patch below), with the same result and figures in 69 s and 58 s.

To see the pool counts of the RTL itself at R3, a review file with R3 alone was made from a scratch copy of the generator and each revision's bench binary was run on the other revision's file. Each fails at the read after the last read's release, which gives the count::

   RTL A, file B: BENCH FAIL review: step 10: register 00000030 reads 766, the model expects 1 to 1 live versions
   RTL B, file A: BENCH FAIL review: step 10: register 00000030 reads 767, the model expects 2 to 2 live versions

Both pass on their own files. Revision B's free count is one above revision A's once V's last read is released.

The bad input was a scratch copy of the patched RTL without the next-writer-done gate: ``REL_NWD`` sets next-writer-done and runs the free test again, while both free tests keep revision B's superseded term. ``signoff run signoff/tsu_revb.toml --only design,bench`` on that copy::

   FAIL  bench        13 of 16 items passed, 57 s
         fail run/test=workload: BENCH FAIL workload: task 4352 not taken within 20000 cycles
         fail run/test=reset_core: BENCH FAIL reset_core: tasks still in flight 40000 cycles into the drain
         fail run/test=review: BENCH FAIL review: task 3328 not taken within 20000 cycles

The review run fails before it reaches R3, so R3 alone was run on that copy::

   task 258 left in state 1
   BENCH FAIL review: tasks still in flight 40000 cycles into the drain

Task 258 is the first read of the bank's lines. The reused version was freed at its writer's completion without its map clear, so the read found it in the map and waits on a free version.

As an extra check we generated both revisions' case files with ``--seed`` 2, 3 and 4 in a scratch folder and ran them on the same bench binaries. All 12 runs passed for each seed and revision.

Patch
-----

``patch --fuzz=0`` fails on two of the four hunks of the committed patch, whose context came from the RTL before the throughput change (``release_needs_read`` gained the retire term and ``rename_hold`` was rewritten since). ``make revb-rtl`` applied it with offsets of up to 32 lines and fuzz 2. We cut the patch again from the frozen RTL (118afec). The copy it gives is byte-identical to the one the old patch gave, so the ECO's synthesis input does not change, but the stamp of ``make revb-rtl`` is newer and the revision B synthesis will run again.

Event monitor
-------------

A monitor module bound into every ``tsu_vst_bank`` was compiled with the bench's own Verilator command line into a scratch folder and run with each run's plusargs on revision B. It is not part of the repository, because the bench may not reach inside the design. Sums over the four banks:

.. list-table::
   :header-rows: 1

   * - Event
     - workload
     - chains
     - capacity
     - review
     - all 12 runs
   * - free on a write hit at rename
     - 0
     - 0
     - 0
     - 0
     - 0
   * - free on an eviction at rename
     - 0
     - 0
     - 0
     - 0
     - 0
   * - free at a recheck whose entry was cleared
     - 1,672
     - 440
     - 2,492
     - 5,607
     - 25,265
   * - free at a recheck whose entry was taken over
     - 298
     - 12
     - 3
     - 179
     - 539
   * - free of a superseded version at the release port (revision B only)
     - 6,738
     - 177
     - 1,180
     - 2,614
     - 10,944
   * - ``REL_NWD`` ignored
     - 7,036
     - 183
     - 1,180
     - 2,785
     - 11,439
   * - of which on a current version (granted again)
     - 3,736
     - 2
     - 16
     - 1,283
     - 5,175
   * - of which on a free version
     - 660
     - 88
     - 730
     - 740
     - 2,324
   * - ignored ``REL_NWD`` written back in the cycle of a new grant's row
     - 30
     - 0
     - 6
     - 11
     - 47
   * - free at ``REL_W(N, 1)`` with the row read queued
     - 0
     - 9
     - 0
     - 5
     - 17
   * - free at ``REL_PRED``
     - 0
     - 86
     - 0
     - 19
     - 220
   * - read stage reads again, or an operation waits behind it
     - 0
     - 0
     - 0
     - 0
     - 0

The 47 write-backs that met a new grant all wrote a zero word, so the new status survived. The free on a write hit, which the specification gives as revision B's new free, was never taken. A version that is current, ready and without consumers has always started its retirement, so the write only marks it superseded and the recheck frees it. The findings are rows RB1 to RB10 of *Salmon-TSU design review*.

Models
------

``make model`` runs the four revision B variants (``vp_b``, ``vp_b_ungated``, ``up_b``, ``up_b_ungated``) with the others. The thread count of rumur and of the cycle model was fixed at 4 in ``model/model.mk``. It is now ``MODEL_THREADS``, 4 by default, and we ran ``make model MODEL_THREADS=2`` from an empty ``build/model`` on the models of 118afec, which this work does not change. All 17 variants gave the result that ``model/model.mk`` expects and the target ended with exit 0 after 26 min 24 s. The revision B lines::

   vp_b                   No error found                                        7608309 states   158.42 s
   vp_b_ungated           REL_NWD for a predecessor that is no longer owned          693 states     0.02 s
   up_b                   No error found                                        5560821 states   132.56 s
   up_b_ungated           REL_NWD for a predecessor that is no longer owned        14306 states     0.19 s

The passing variants reached the same state counts as the run at c79fa95 (*Model check of the throughput change*) except ``vp_a_wide``, whose depth bound is searched on several threads. It gave 16,618,376 states in 260.34 s against 15,569,339 in 155.3 s on four threads, the closest any variant came to the 300 s limit. A first run of the four revision B variants alone, before the whole run, gave the same results (``vp_b`` 158.56 s, ``up_b`` 134.51 s). In the cycle model the revision B rows equal the revision A rows of the same configuration, 0.5 tasks per cycle with no lost cycle on both reference patterns at lags 32 and 100.

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
     - States
     - Time (s)
   * - ``vp_a``
     - no error
     - 4,362,783
     - 93.3
   * - ``vp_b``
     - no error
     - 7,608,309
     - 158.4
   * - ``vp_b_ungated``
     - REL_NWD for a predecessor that is no longer owned
     - 693
     - 0.0
   * - ``vp_a_rw_contract``
     - row access for a version that was freed
     - 15,672
     - 0.3
   * - ``vp_a_clear_contract``
     - no error
     - 4,723,275
     - 98.9
   * - ``vp_a_credits_only``
     - deadlock
     - 2,301,782
     - 40.0
   * - ``vp_a_wide`` (depth 26)
     - no error
     - 16,618,376
     - 260.3
   * - ``vp_a_split``
     - no error
     - 3,844,833
     - 82.1
   * - ``vp_a_order_contract``
     - row access for a version that was freed
     - 47,687
     - 0.7
   * - ``up_a``
     - no error
     - 4,211,759
     - 100.6
   * - ``up_b``
     - no error
     - 5,560,821
     - 132.6
   * - ``up_b_ungated``
     - REL_NWD for a predecessor that is no longer owned
     - 14,306
     - 0.2
   * - ``up_a_rw_contract``
     - row access for a version that was freed
     - 17,948
     - 0.3
   * - ``up_a_posted_contract``
     - read renamed to a freed version
     - 6,175
     - 0.1
   * - ``up_a_clear_contract``
     - no error
     - 4,330,861
     - 100.1
   * - ``up_a_split``
     - no error
     - 3,807,305
     - 87.7
   * - ``up_a_bypass_contract``
     - row read returned stale data
     - 767
     - 0.0

Not run
-------

- Coverage, mutants and gate-level simulation of revision B.
- A bench case for V7 (the read stage holding an operation on its row), which revision B does not reach either.
