Read stage hold
===============

Review row V7 was open. While the VST bank's read stage holds a row read, an operation at the FIFO head on the stage's row waits (``head_blocked`` in ``tsu_vst_bank.sv``). The row said that only case M1 can put such an operation there, that it might not be reachable, and that no run had reached it. We found it reachable in both revisions and wrote review case V7, which reaches it in every bank. We also found that the RTL does not need the hold.

The RTL is the frozen revision A, and revision B is that RTL with ``eco/revb.patch`` applied by ``make revb-rtl``. Every run used at most 2 threads.

How the case reaches it
-----------------------

Row V7 asked for a predecessor queue that stays full while a free, a reclaim, a grant and a rename take place. That is not needed. The read-write's row read can wait in the macro FIFO instead, and the stage only has to hold it for the cycle in which the new fresh row reaches the head. Case V7 (``throughput_review`` in ``model/gen_cases.py``, at the end of the review run) does this in each bank:

- Six producers of four lines each are held, and two readers wait on every line, so every walk sends a wake event with a successor and the walk reads wait for room in the wake queue.
- A read-write T1 of line A is held, and a next writer of A completes first (case M1). Two more read-writes of the bank are held with T1.
- ``FILL`` sizes a set of held writers to take every version of the bank that is still free, at any ``VERSIONS``. One more writer then waits in map M1 for a grant, with a reader of its line behind it.
- The producers complete, then the three read-writes. T1's ``REL_W(N, 1)`` frees N with seven operations in the FIFO ahead of its row read. N is the only free version of the bank, so the waiting writer takes it and its fresh row joins the FIFO right behind the read.
- The other two read-writes' row reads finish just before T1's and fill the predecessor queue, so the stage reads N's old row again while the fresh row waits at the head.

The case then checks the outcome through the ports. The predecessor's release must come from the old row (``POOL_FREE`` is read after the predecessor's held reader completes), and the waiting writer's reader must be woken from the new row, after the writer completes.

Monitor
-------

The bench may not reach inside the design, so we watched the banks with a monitor bound into ``tsu_vst_bank``, outside the repository. It was built with the bench's Verilator options from signoff's ``build.log.cmd``, with plain models of the SRAM macros and the clock gate cell of our own. Cycle numbers are simulation time over the 1.176 ns period. These are the lines of the review run on revision A (revision B gives the same lines 24 cycles later):

::

   V7 bank 0 cycle 37896: head op kind 2 row 25 blocked by the stage (rw 1 walk 0 retire 0, reread 1, pred_count 2, fifo 2)
   V7 bank 0 cycle 37897: head op kind 2 row 25 blocked by the stage (rw 1 walk 0 retire 0, reread 0, pred_count 1, fifo 2)
   V7 bank 1 cycle 39561: head op kind 2 row 25 blocked by the stage (rw 1 walk 0 retire 0, reread 1, pred_count 2, fifo 2)
   V7 bank 2 cycle 41226: head op kind 2 row 25 blocked by the stage (rw 1 walk 0 retire 0, reread 1, pred_count 2, fifo 2)
   V7 bank 3 cycle 42891: head op kind 2 row 25 blocked by the stage (rw 1 walk 0 retire 0, reread 1, pred_count 2, fifo 2)

Kind 2 is a fresh row. Each bank also shows the second cycle, in which the stage finishes from the data of its second read. Over the review run:

.. list-table::
   :header-rows: 1

   * - Review run
     - Read-write frees with the row read queued
     - Stage reads again
     - Head operations held by the stage
   * - before case V7 (revision A)
     - 5
     - 0
     - 0
   * - with case V7, revision A
     - 9
     - 284
     - 8 (4 while the stage reads again)
   * - with case V7, revision B
     - 9
     - 284
     - 8 (4 while the stage reads again)

In each bank 70 of the 71 second reads come from walk reads that wait for the wake queue, and one from T1's read.

The same monitor showed that case M1 no longer has the seven row reads ahead of its read that the specification gave. Its free is the only one of its kind in the review run before the case's drain (bank 1, cycle 12,785), with one operation in the FIFO, and the read then hits the buffer 3 cycles later. The readwrite run makes three such frees in bank 0, each with five operations in the FIFO. The specification now gives these figures.

The hold is not needed
----------------------

The row's concern was that the new fresh row could be written back before the stage reads the old row again. That cannot happen, with or without the hold:

- A row read that misses makes its first macro read in a cycle without a write.
- In every later cycle in which the stage does not finish, it reads the macro again (a stage that waits for its wake or predecessor output always reads again), and a write-back needs a cycle without that read.
- So the macro is written, if at all, only in the stage's last cycle, after the read whose data the stage uses.

A fresh row or a push that hits changes only the buffer, and any operation that would read the macro waits while the stage reads again. We checked this on copies of the RTL in ``/tmp``, each with one change to the VST bank:

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Review run with case V7
     - Runs of the case files before case V7
   * - hold removed
     - ``head_blocked`` tied to 0
     - passes
     - all 12 pass
   * - hold removed, write-backs first
     - as above, and a waiting stage gives the macro to a write-back and reads again in the next cycle
     - passes
     - not run
   * - no second read for a read-write
     - ``stage_reread`` without the ``stage_rw & !pred_room`` term
     - fails
     - readwrite fails on the bank's assertion, the other 11 pass
   * - no second read
     - ``stage_reread`` left out of ``sram_ce``
     - fails
     - readwrite hangs in its drain, chains passes, the rest not run

The failures of the review run, both in case V7 of bank 0:

::

   no second read for a read-write:
   BENCH FAIL review: step 1640: register 00000030 reads 767, the model expects 0 to 0 live versions (time 46725.600 ns, clk cycle 39733)
   no second read:
   BENCH FAIL review: step 1637: register 00000030 reads 745, the model expects 3 to 3 live versions (time 46441.600 ns, clk cycle 39491)

In the first, the stage finished from data that no read had given it, and the pool stayed one version short. The review run without case V7 passes on that copy, so within the review run only case V7 catches it.

Sign-off runs
-------------

::

   signoff run signoff/tsu.toml --only lock,design,bench -j 2 --out build/signoff/v7_bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 136 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

   make revb-rtl
   signoff run signoff/tsu_revb.toml --only lock,design,bench -j 2 --out build/signoff/v7_revb_bench
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 141 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

   signoff run signoff/tsu.toml --only coverage -j 2 --out build/signoff/v7_coverage
   PASS  coverage     3 of 3 items passed, 162 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before case V7
     - With case V7
   * - review run tasks
     - 5,950
     - 6,974
   * - simulation time of the 12 runs (``rtl_simulation_s``)
     - 18.3 s
     - 23.6 s
   * - bench check, revision A
     - 16 of 16, 113 s
     - 16 of 16, 136 s
   * - coverage, lines and branches
     - not run here
     - 100 % (1,670) and 100 % (532)

The mutants read the same case files, and we ran them once with the case in place (16 min 46 s):

::

   signoff run signoff/tsu.toml --only mutants -j 2 --out build/signoff/v7_mutants
   PASS  mutants      2 of 2 items passed, 1003 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 19 (all): rtl/tsu.sv:413: 'releasing == 4'b0' stuck at 1 in 'idle & (releasing == 4'b0)', in the logic of u_csr.idle

That is 29 of 30 caught over all modules and 20 of 20 in control logic. Survivor 19 is the known one of row V5. No mutant of the draw touches ``head_blocked``. Coverage and mutants were not run on revision B.

Not checked
-----------

- The hold's redundancy rests on the reading above and on the simulations in the table. No formal proof was run.
- The case does not catch the loss of the hold even on the copy whose stage lets write-backs go first, because there the stage reads again for one cycle only after the fresh row lands. The case that keeps the predecessor queue full for two cycles behind the fresh row, with a full free FIFO, is in run record *Review case V7 with a held predecessor queue*.
- Revision B was run only through its bench, with the case files that ``model/gen_cases.py --revision B`` gives. Gate-level simulation of either revision was not run.
