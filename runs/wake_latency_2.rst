Wake latency after the producer's row has left the row buffer
=============================================================

A dependent must be offered within 9 cycles of its last input's completion without contention (*Salmon-TSU interface*, Dispatch), and the state of the VST row buffer is not among the conditions. The RTL kept 9 cycles only when the producer's row was still in the buffer.

Cause
-----

The dependent's push brings the producer's row into the row buffer. Once it has been written back it is clean, and fresh rows and pushes of later versions in the same bank take clean rows as victims, round robin. When the producer completes, its walk read at the head of the macro FIFO misses, reads the macro and leaves the FIFO for the read stage, which sends the wake event a cycle after a hit would have. A debug copy of the bank (not committed) printed the walk of the new case below on 630ed07's RTL::

   DBG t=10866000 bank 3 walk row 0 hit 0 finish 0 bypass 1
   DBG t=10867000 bank 3 stage walk row 0

Fix
---

When the release port queues a walk while the macro FIFO and the ops waiting to join it are empty, the walk is the head op in the next cycle. The release port now reads the walk's row from the macro in its own cycle, ahead of any write-back, and the bank keeps the row number of the last macro read. A row read at the head whose row the macro read in the last cycle finishes from the macro data when it misses, as a hit does, and takes no macro read of its own. The macro data is the latest row, because a row outside the buffer is clean and no write-back shares a cycle with a macro read. A write-back that meets the early read waits a cycle.

When the FIFO is not empty the release port does not read early, so under load the macro is used as before. The added logic per bank is 9 flops, an 8-bit compare and the early read's terms in the macro's enable, write enable and address select. The new timing paths run from the status flops through the walk flag to the macro inputs, and from the macro data through the head's finish to the FIFO pointers. The layout of this RTL will show whether they meet 1.176 ns.

An assertion checks that every early read that queues its walk is followed by that walk at the head with the macro's row.

Write-backs beside a bare walk
------------------------------

In 0d88bb0 a row read that finished from the early read also barred the write-back of its own cycle, because the location and predecessor fields share their select with the write-back. Each early read therefore cost two write-back cycles. The sweep of ``model/rate_draws.py`` over seeds 1 to 1000 (768 versions, 8 credits, *Rate draws on the current RTL*) found one draw under the target on 0d88bb0:

.. code-block:: text

   161,workload,recurring,256,3584,6660,424.91,FAIL
   701,workload,recurring,256,3584,6658,425.04,PASS

A walk without the retire or read-write flag reads only the head link, which has a select of its own, so fc657ca lets such a walk share its cycle with a write-back. On that logic every window of seeds 1 to 1000 took 8,192 cycles (6,656 in the recurring half), seed 161 and seed 95 included.

Assertions
----------

Sign-off builds its bench without ``--assert``, so the bank's assertions were not evaluated by ``make bench``. ``make check-assertions`` (b8e4a5f) builds the same bench with ``--assert`` and runs its twelve runs. On b8e4a5f it gave ``CHECK assertions PASS 12 of 12 runs passed with the RTL's assertions on``. On a copy whose early read ignores the FIFO state it failed 10 of 12 runs, each at the new assertion::

   CHECK assertions FAIL 10 of 12 runs failed: test=workload: [476000] %Error: tsu_vst_bank.sv:1450: Assertion failed in tsu_tb.dut.u_vst.g_bank[0].u_bank: 'assert' failed.; ...

Case
----

The latency run in ``model/gen_cases.py`` gained a last group, at both revisions:

- producer {write a} held, dependent {read a, write c}
- 40 pairs of {write x, write y} and {read x, read y}, where x and y are new addresses in a's map bank, so their versions are in a's VST bank. The readers wait for the writers and are held until all 80 versions are in, so the versions keep their rows and push a's row out of the buffer. The fillers have two versions in one VST bank, so their wakes are not measured.
- 1,000 quiet cycles, then the producer's completion

Results
-------

``make bench JOBS=3`` with the cases of 0d88bb0 on the RTL of 630ed07 (a clone with ``rtl/`` checked out from b592b3d)::

   FAIL  bench        15 of 16 items passed
           fail run/test=latency: BENCH FAIL latency: wake latency 10 cycles, limit 9 (time 11323.704 ns, clk cycle 9629), after: latency samples: 37 intake, worst task 33; 18 wake, worst task 54

Task 54 is the dependent. A first form of the case completed the readers at once, so their versions were retired and their rows used again. The dependent then met 9 on that RTL, and the fillers' own wakes took 10, which is why the group now holds the readers and leaves the fillers unmeasured.

On 0d88bb0 (mend)::

   PASS  bench        16 of 16 items passed, 67 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

and in the debug copy the producer's walk finished at the head from the early read (``hit 0 macro 1 finish 1``). ``make revb-bench JOBS=3`` passed 16 of 16 and ``make coverage JOBS=3`` gave 100% of lines and branches on 0d88bb0. On fc657ca with the banks run of ce0ced9, ``make bench JOBS=3`` passed 16 of 16 (425.17 M tasks/s, intake 10, wake 9) and ``make mutants JOBS=3`` caught 30 of 30 and 20 of 20 control mutants.

Not run
-------

- The Murphi pipeline model was not changed or run. It reads the macro for every clean row and does not model the cycle of the read.
- The cycle model was not changed. It does not count the early reads.
