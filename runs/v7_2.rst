Review case V7 with a held predecessor queue
============================================

Run record *Read stage hold* left one weakness. Review case V7 passed on a copy of the VST bank whose waiting read stage gives the macro to a write-back and whose hold (``head_blocked``) is removed. In V7 the predecessor queue stays full for only one cycle after N's fresh row reaches the head, so the stage has finished from the old row before a write-back can take the fresh row to the macro. We wrote the case that the record asked for. The RTL, the mutant draw and the sign-off configuration are unchanged.

The case
--------

The case follows V7 at the end of the review run (``throughput_review`` in ``model/gen_cases.py``) and is made once in each bank. It keeps V7's walk reads, its three read-writes with T1 last, the next writer of T1's line, the held writers that take every free version of the bank and the writer that waits in map M1 for N. Three things are new:

- The two read-writes ahead of T1 read versions that have no other reader by then, so each of their ``REL_PRED`` operations frees a version.
- Readers of 24 superseded versions in the bank and of 32 in the other bank of its allocator half complete right behind the read-writes. Each release frees a version, and the half reclaims one version a cycle for both banks (*Salmon-TSU specification*, section Allocator), so the bank's free FIFO stays full.
- A ``REL_PRED`` whose free finds no room holds the release port (section VST status stage). The predecessor queue therefore stays full while the stage holds T1's row read and N's fresh row waits at the head.

The checks are V7's. ``POOL_FREE`` is read once every other held task has completed, when only T1's predecessor may be live, and again after the predecessor's held reader completes, when no version may be live.

The scratch copy
----------------

The copy is ``rtl/`` with four changes to ``tsu_vst_bank.sv``. It was kept in the build folder and never committed. A stage that has to wait gives the macro to a write-back whenever one is due and reads its row again in the next cycle. A new register marks the cycles that carry the stage's macro data, and the stage finishes only in those. The hold is tied off.

::

   @@ -949 +949,15 @@
   -  assign stage_reread = stage_valid & (stage_walk & !wake_room | stage_rw & !pred_room);
   +  logic                   stage_fetched;
   +  logic                   stage_wait;
   +  logic                   stage_yield;
   +
   +  always_ff @(posedge clk) begin
   +    if (rst) begin
   +      stage_fetched <= 1'b0;
   +    end else begin
   +      stage_fetched <= bypass_issue | stage_reread;
   +    end
   +  end
   +
   +  assign stage_wait = stage_valid & (stage_walk & !wake_room | stage_rw & !pred_room | !stage_fetched);
   +  assign stage_yield = stage_wait & stage_fetched & (writeback != '0);
   +  assign stage_reread = stage_wait & !stage_yield;
   @@ -952 +966 @@
   -  assign stage_done = stage_valid & (!stage_wake | wake_room) & (!stage_pred | pred_room);
   +  assign stage_done = stage_valid & stage_fetched & (!stage_wake | wake_room) & (!stage_pred | pred_room);
   @@ -991 +1005 @@
   -  assign head_blocked = stage_valid & (stage_row == head_row);
   +  assign head_blocked = 1'b0;
   @@ -1039 +1053 @@
   -  assign read_possible = !stage_reread & !fill & !head_blocked & (head_push & victim_found | head_read);
   +  assign read_possible = !stage_reread & !stage_yield & !fill & !head_blocked & (head_push & victim_found | head_read);

Revision B's copy is this copy with ``eco/revb.patch`` applied, which it takes without fuzz. Both copies were built with the bench's Verilator options and sign-off's models of the macros and the clock gate cell.

Seen failing
------------

On both copies the review run fails in the first bank of the case, at the ``POOL_FREE`` read after T1's predecessor loses its held reader:

::

   revision A: BENCH FAIL review: step 1781: register 00000030 reads 767, the model expects 0 to 0 live versions (time 54871.600 ns, clk cycle 46660)
   revision B: BENCH FAIL review: step 1781: register 00000030 reads 767, the model expects 0 to 0 live versions (time 54899.600 ns, clk cycle 46683)

Case files with the case in one bank only fail in the same way for each of the four banks. The other 11 runs pass on both copies. The review run of the earlier case files (d486d79) passes on both copies, which is the weakness of *Read stage hold*.

The two changes were also tried one at a time on revision A. With ``head_blocked`` tied to 0 alone, or with the write-backs first and the hold kept, all 12 runs pass. The case therefore fails only when the stage can let a write-back go first and the hold is missing.

A monitor bound into ``tsu_vst_bank``, built in the build folder as in *Read stage hold*, shows bank 0 of revision A. F is the first cycle in which the stage holds T1's row read of row 51 (cycle 44,844 on the RTL, 44,855 on the copy).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Shipped RTL
     - Copy
   * - F
     - stage reads row 51 again, predecessor queue full, free FIFO without room, fresh row 51 waits at the head
     - as on the RTL, but the fresh row goes into the row buffer
   * - F+1
     - stage reads again, queue still full, fresh row still waits
     - the stage gives the macro to the write-back of the new row 51
   * - F+2
     - stage finishes from the old row and sends ``REL_PRED``
     - stage reads row 51 again and gets the new row
   * - F+3
     - fresh row leaves the head
     - stage finishes with ``pred_valid`` 0 and sends no ``REL_PRED``

Over the review run on the RTL, each bank of each revision now has 5 cycles with a fresh row at the head on the stage's row (2 before) and 3 cycles in which a read-write's stage reads again (1 before).

First forms
-----------

An earlier form and other burst sizes, run in short scratch case files, did not always catch the copy:

- Plain writes with predecessors loaded the free FIFO. Revision B's ``REL_NWD`` frees nothing, so the two banks sent about one free a cycle between them, the half kept up, and the copy passed on revision B in every form tried.
- With read releases, the copy failed in every bank of both revisions with 5, 6, 9 or 10 reader tasks of four lines in the bank, and passed in bank 0 with 7 or 8. With those two counts the ``REL_PRED`` met a cycle with room and left at F, as in V7. The case uses 6.

Results
-------

All runs used 3 threads beside a physical design run on the same machine.

::

   make bench JOBS=3
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 112 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

   make coverage JOBS=3
   PASS  coverage     3 of 3 items passed, 138 s

   make mutants JOBS=3
   PASS  mutants      2 of 2 items passed, 698 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

   make revb-bench JOBS=3
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 127 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

The figures before the case are from ``make bench JOBS=3`` at 3cd8c52 on this machine and, for revision B, coverage and mutants, from run mutants-3 (run record *A test of STATUS.IDLE for survivor 19*) on the same RTL and draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the case (22a6d15)
   * - bench, revision A
     - 16 of 16, 425.17 M tasks/s, intake 10 and wake 9 cycles
     - 16 of 16, 425.17 M tasks/s, intake 10 and wake 9 cycles
   * - bench, revision B
     - 16 of 16, 425.17 M tasks/s, intake 10 and wake 9 cycles
     - 16 of 16, 425.17 M tasks/s, intake 10 and wake 9 cycles
   * - coverage, lines and branches
     - 100 % (1,670) and 100 % (532)
     - 100 % (1,670) and 100 % (532)
   * - mutants, all modules and control logic
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20
   * - review run
     - 6,974 tasks, 51 us
     - 8,070 tasks, 60 us
   * - simulated time of the 12 runs
     - 174 us
     - 183 us
   * - ``rtl_simulation_s``, revision A
     - 24.6 s
     - 25.2 s
   * - review run on the copy without the hold
     - passes
     - fails (``POOL_FREE`` 767)

The review run now holds 8,070 of the 8,192 tasks that a case file can carry, so a further review case needs a run of its own or fewer fill tasks. ``rtl_simulation_s`` is wall time on a loaded machine and varies by a second or more between runs.

Not run
-------

- Gate-level simulation, the flow and ``make signoff``. The case uses the ports only, so it will also run on the netlists.
- Coverage and mutants on revision B.
- No mutant of the draw touches the hold, so the catch rests on the scratch copies above.
- The catch depends on cycle alignment. A change to the release lanes, the allocator or the wake walk can move the held ``REL_PRED`` onto a cycle with room, and the case then passes on the copy again. The monitor figures above should be checked after such a change.
- The hold's redundancy in the shipped stage still rests on the reading in *Read stage hold* and on simulation. No formal proof was run.
