Late retirements and freed read-write versions
==============================================

Two weaknesses were open: the lane-pick probe that ended the stream run with ``POOL_FREE`` at 766, and model finding M1, a read-write's new version freed while its row read is still queued. We traced both in the RTL. The first is reachable with the shipped room flags and is fixed in 0d84877. The second happens in the shipped RTL and is harmless there, and two checks in the VST bank now hold the facts that make it harmless.

The traces come from Verilator builds with signoff's own command line on copies of the RTL that print events (not committed). Cycle numbers count ``clk`` edges from time zero, as the bench's messages do.

Lane-pick probe
---------------

We repeated the probe on a copy of the RTL at 37e3965 with ``accept = &room_two`` in ``tsu_map.sv``. The stream run failed as recorded:

::

   BENCH FAIL stream: drained POOL_FREE: register 030 read 766 (000002fe), expected 768 to 768 (time 12885.600 ns, clk cycle 10957)
   LOST bank 0 row 15 version 60 status life=1 ready=1 flag=0 count=0
   LOST bank 2 row 15 version 62 status life=1 ready=1 flag=0 count=0

Versions 60 and 62 were current, ready and without consumers, so they should have been retired. The events of version 60 after its last grant (version 62 shows the same cycles in bank 2):

::

   10514 VST rename: write installs N=row15, loc 014
   10556 VST release port, REL_W on row15: retire test passes, start 0 skip 1, credits_out 4, sweep_row 23
   10567 VST rename port, read of row15: count 0 -> 1
   10591 VST release port, REL_R on row15: retire test passes, start 0 skip 1, credits_out 4, sweep_row 48
   10763 SWEEP wrap row 191, pending 1 again 1
   10779 VST release port, sweep on row15: retire test passes, start 0 skip 1, credits_out 4
   10955 SWEEP wrap row 191, pending 1 again 1
   10957 bench reads POOL_FREE = 766
   10971 VST release port, sweep on row15: start 1, credits_out 0
   10977 MAP clear of v60 at loc 014: current 1 replaced 0 -> cleared 1
   10978 VST rename port, recheck of row15: cleared 1 -> free 1
   11003 POOL_FREE = 768 (bench copy that keeps reading)

Nothing was lost, and the map clear and the recheck did their part correctly. The retirement was skipped three times for want of a retire credit, twice from the release queue and once by the sweep itself, and the sweep comes back to a row only once per pass of 192 versions. The bench's drain reads ``POOL_FREE`` about 80 cycles after it sees ``STATUS.IDLE``, and ``STATUS.IDLE`` only counted slots in flight. The gated lane pick changed the traffic order so that the last skips fell late in the run.

Mechanism:

- A retirement takes one of four credits per bank, held from the retire start to the map's acceptance of the clear, five cycles or more.
- A bank whose release port passes the retire test on more than about four versions in five cycles skips the rest. The shipped RTL skipped 404 to 960 retirements per bank in the stream run.
- The sweep retries a skipped row when it passes it, one version per idle release-port cycle. A skip behind the sweep's position, or one made by the sweep itself while the credits are out, waits for the next pass.

The shipped per-bank room flags reach the same state, so the probe's traffic order is not needed. With the RTL at 6161cf7 the pool became full this many cycles after ``STATUS.IDLE`` rose: 384 (capacity), 251 (banks), 152 (review), 125 (workload), 124 (stream), 91 (errors). The interface allows 64. The bench passed anyway, because its drain reads ``POOL_FREE`` after ten other registers, well after 64 cycles.

Directed case S1 in the review run offers eight tasks that each write four new addresses of bank 0, holds them and completes them together. The new ``IDLE_POOL`` step polls ``STATUS`` until ``IDLE`` reads 1 and reads ``POOL_FREE`` 64 cycles later. On 6161cf7 it failed:

::

   11902 .. 11933  32 retirements in bank 0, 10 skipped with credits_out 4
   11934 SKIP b0 row 0 sweep 1 credits_out 4 fifo_used 3 sweep_row 0
   11936 .. 11951  the sweep retires the other 9 skipped rows
   BENCH FAIL review: step 309: POOL_FREE reads 767 64 cycles after STATUS.IDLE was seen, expected 768 (time 14129.600 ns, clk cycle 12015)

Fix (0d84877): each VST bank reports release work (``releasing``) while its release or predecessor queue holds an op, a retire credit is out or the sweep is pending, and ``STATUS.IDLE`` is 1 only when no slot is in flight and no bank reports release work. The change is one output of ``tsu_vst_bank``, its wiring in ``tsu_vst`` and one AND in ``tsu``. *Salmon-TSU interface* now defines ``IDLE`` this way. The sweep and the credits are unchanged, so skipped retirements still wait for the sweep under load.

.. list-table::
   :header-rows: 1

   * - Measure
     - 6161cf7
     - 0d84877
   * - review case S1, ``POOL_FREE`` 64 cycles after ``STATUS.IDLE`` is seen
     - 767, fails
     - 768, passes
   * - worst cycles from ``STATUS.IDLE`` rising to a full pool, over the 12 runs
     - 384 (capacity)
     - 4
   * - stream with the lane pick gated on room for two in every bank, ``POOL_FREE`` at the drain
     - 766
     - 768
   * - workload rate (``make bench``)
     - 359.18 M tasks/s (37e3965)
     - 359.18 M tasks/s
   * - ``make bench``
     - not run; review fails in our own build
     - lock, design and bench pass, 16 of 16 items

Read-write version freed with its row read queued
-------------------------------------------------

A read-write's completion sends ``REL_W(N, 1)``. When the next writer has already completed, N is next-writer-done and the release port frees it in the same cycle that it queues N's row read, which carries the predecessor's ``REL_PRED``. A print of that condition on copies of 37e3965 and 6161cf7, whose VST logic is the same, fired three times in readwrite, four times in chains and once in review case M1:

::

   M1CHECK cycle 454 bank 0 frees row 23 as its read-write row read is queued behind 7 macro ops (fifo_count 7, new ops 0), row dirty in buffer 0
   M1CHECK cycle 11480 bank 1 frees row 25 as its read-write row read is queued behind 7 macro ops (fifo_count 7, new ops 0), row dirty in buffer 0
   M1READ cycle 11495 bank 1 row read of row 25 carried out, pred_valid 1 pred row 0

Each run passed with the pool full at its drain, so the predecessor of case M1 (row 0, held by a reader in another group) was freed once both of its readers had completed. In the model the free drops the version's row, so the queued read loses the predecessor. The RTL's free leaves the row in the buffer or the macro, and the next grant's new row and any push on it join the same in-order FIFO behind the read. The specification said the row was dropped at the free, and now says that it stays.

The checks in ``tsu_vst_bank`` (a0d754e) are immediate assertions in a clocked block, so Verilator checks them and synthesis (``read_slang`` with ``--ignore-assertions``) drops them. ``read_slang`` without that option also parses them; it rejected the first, concurrent, form. They hold in all 12 runs and were seen failing on temporary mutations that were not committed:

.. list-table::
   :header-rows: 1

   * - Mutation
     - Check that fired
     - Runs
   * - release port frees a written version whatever its consumers
     - no free while a walk or retire read of the version is queued (release port)
     - chains at 977 ns
   * - rename port frees an evicted or rechecked version whatever its flag
     - the same, rename port
     - chains at 1,802 ns, review at 9,579 ns
   * - the row buffer entry at the round-robin pointer may be the victim even when dirty
     - no dirty row leaves the buffer before its write-back
     - readwrite at 816 ns, chains, review

A fourth mutation, the free dropping the version's row from the buffer as the specification had said, fired nothing and every run except S1 passed, because every row freed this way in the bench was clean at its free. The dirty-row check would only see such a drop of a dirty row.

``make synth TSU_CORES=3`` read and synthesized the RTL with its checks. The check registers are removed, since the flop count stays at 21,778 as at the freeze (synth-5).

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - Cell area (um2)
   * - RTL of 6161cf7 (checks, no IDLE change)
     - 136,660
     - 21,778
     - 17,804.4
   * - RTL of f7700a4 (with the IDLE change)
     - 137,476
     - 21,778
     - 17,838.5

The IDLE change itself is about 20 gates. The counts of single cell types moved by up to 419 in both directions between the two runs, so we read most of the 816 cells as a different mapping of the whole design rather than as the cost of the change. Neither netlist has been placed.

At f7700a4, ``make mutants`` caught 30 of 30 mutants over all modules and 20 of 20 in control logic, and ``make coverage`` reached 1,613 of 1,613 lines and 510 of 510 branches.

Not checked
-----------

- Only synthesis was run on the changed RTL, not placement or any later stage, so its timing is unknown. ``read_slang`` also parsed the RTL without ``--ignore-assertions``.
- Revision B is not built, so neither case ran on it.
- No bound on the sweep's passes under load is derived. ``STATUS.IDLE`` now covers it at rest only.
