Model check of the throughput change
====================================

We brought both Murphi models to the VST and release path of the throughput change and ran ``make model`` at commit c79fa95. All 17 variants gave the result that ``model/model.mk`` expects, and no variant came near the 300 s limit. The whole run took 19 min 29 s, one variant at a time on four threads, with the cycle model suite at the end.

What changed in the models
--------------------------

- A plain write's ``REL_W(N, 0)`` and ``REL_NWD(P)`` are one release queue entry. The release port carries out the ``REL_W`` and leaves the entry in place as the ``REL_NWD`` (``PAIRED_RELEASE``). Both models have it.
- Row reads that miss bypass the row buffer through a read stage that carries them out from the macro data one cycle later (``ROW_BYPASS``). A row that is dirty in the buffer is always taken from the buffer (``BYPASS_LOOKUP``).
- The buffer has two rows for three versions, keeps dirty rows only, and writes fresh rows back last (``BUFFER_ROWS``, ``FRESH_LAST``).
- The rename port waits a cycle behind a release of its version (``PORT_WAIT``).
- A read-write's new version is freed as soon as its free test passes, as in the RTL, and its row is kept for the row read still queued. The next row of that version waits for the old read (``RW_HOLD`` 2, ``ROW_ORDER``). The earlier fix, which held the version retiring, stays as ``RW_HOLD`` 1 and is no longer run.
- Every row access of the pipeline model is compared with the row as last written, so a stale read fails as ``row read returned stale data``.

Results
-------

States and times of the passing variants come from one run each. For the failing variants they change from run to run, because the four threads reach the error in a different order.

.. list-table::
   :header-rows: 1

   * - Variant
     - e566f69
     - c79fa95
     - States
     - Time (s)
   * - ``vp_a``
     - no error, 6,274,943 states
     - no error
     - 4,362,783
     - 52.8
   * - ``vp_b``
     - no error, 8,926,603 states
     - no error
     - 7,608,309
     - 87.6
   * - ``vp_a_wide`` (depth 26)
     - no error, 16,708,736 states
     - no error
     - 15,569,339
     - 155.3
   * - ``vp_a_split``
     - not run
     - no error
     - 3,844,833
     - 56.0
   * - ``vp_a_clear_contract``
     - no error, figures not kept
     - no error
     - 4,723,275
     - 55.2
   * - ``vp_a_credits_only``
     - deadlock
     - deadlock
     - 920,977
     - 8.7
   * - ``vp_b_ungated``
     - REL_NWD for a predecessor that is no longer owned
     - same
     - 2,621
     - 0.05
   * - ``vp_a_rw_contract``
     - row access for a version that was freed
     - same
     - 4,367
     - 0.06
   * - ``vp_a_order_contract``
     - not run
     - row access for a version that was freed
     - 18,918
     - 0.3
   * - ``up_a``
     - no error, 6,942,537 states
     - no error
     - 4,211,759
     - 65.6
   * - ``up_b``
     - no error, 7,547,655 states
     - no error
     - 5,560,821
     - 78.2
   * - ``up_a_split``
     - not run
     - no error
     - 3,807,305
     - 53.4
   * - ``up_a_clear_contract``
     - no error, figures not kept
     - no error
     - 4,330,861
     - 63.2
   * - ``up_b_ungated``
     - REL_NWD for a predecessor that is no longer owned, figures not kept
     - same
     - 11,216
     - 0.14
   * - ``up_a_rw_contract``
     - row access for a version that was freed, figures not kept
     - same
     - 28,405
     - 0.26
   * - ``up_a_posted_contract``
     - read did not find the newest earlier write
     - read renamed to a freed version
     - 42,561
     - 0.37
   * - ``up_a_bypass_contract``
     - not run
     - row read returned stale data
     - 1,189
     - 0.01

The new covers of ``up_a`` were reached as follows:

.. code-block:: text

   cover "row read meets its row dirty in the buffer" hit 928304 times
   cover "row read bypasses a full buffer" hit 7124 times
   cover "fresh row chosen for write-back in a full buffer" hit 125130 times
   cover "REL_W and REL_NWD of a write in one queue entry" hit 380218 times
   cover "REL_PRED between the two halves of a pair" hit 8284 times
   cover "row read of a read-write version after its free" hit 73564 times

``vp_a`` also reached ``new row waits for the row read of the version's last use`` 77,312 times. The cycle model suite gave the same figures as at e566f69, 0.500 tasks per cycle with no lost cycle for both reference patterns at every lag.

Contract variants
-----------------

``up_a_bypass_contract`` lets a row read that misses go to the macro even when its row is dirty in the buffer. It fails after twelve rule firings. Slot 0 is a read-write of A and gets a new version V1, whose fresh row is dirty in the buffer. Slot 1 reads A. Slot 0 completes before the VST has counted slot 1's read, so ``REL_W(V1, 1)`` finds V1 ready, current and without consumers and queues a row read with the retire and read-write flags. The read bypasses the buffer, and the read stage finds no row for V1 in the macro:

.. code-block:: text

   Assertion failed: build/model/up_a_bypass_contract.m:741.5-91: row read returned stale data

``vp_a_order_contract`` lets a new row overtake the old row read. Slot 0 is a read-write of A (V0), slot 1 a write of A (V2, predecessor V0). Slot 0 completes and queues V0's row read. Slot 1's pair then frees V0 at its ``REL_NWD``, V0 is granted to a new write of A, and its new row is written before the old read is carried out. This is review case M1 with the RTL's fix in place. The pipeline model never reaches it at its size, because the version must pass the free FIFO, the allocator and map M1 before its new row, and the old read is long gone by then. The contract is therefore run on the message model only.

``up_a_posted_contract`` still fails, but now first as a read of a freed version. The rename port waits behind a ``REL_R`` of the version V0 that its retirement recheck names, M1 holds a read of A on old way data meanwhile, and the posted invalidation of the clear drains under it. The recheck then frees V0, and the held read comes out of M1 with V0. Both assertions catch the same fault, a read that misses the newest write, and we changed the expected message in ``model/model.mk``.

What was not checked
--------------------

- The fresh row is written at rename in the models, and as an operation of the macro FIFO in the RTL. The order that protects a freed read-write's row (the fresh row behind the old read, and the read stage blocking an operation on its row) is modelled by the rename port's wait, not by the FIFO.
- The registered ``crowded`` and ``full`` signals of the capacity check are not modelled. The models replay a read in M1 on the count itself.
- Clean rows, the victim pointer and a freed version's row that no read needs are left out, and two buffer rows stand for 16.
- The bench has not been run against a read-write freed with its row read queued. Reaching it needs a backed-up macro FIFO.
