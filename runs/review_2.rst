Review of the throughput change
===============================

We reviewed the throughput change as it stands at 24a5af7 (RTL and specification from fa1d0d8 on), looking for ordering and ownership faults in the VST pipeline: versions freed twice or while referenced, lost or duplicated wakes, stale row reads, split paired releases, retire credits leaked or returned twice, deadlock and starvation between the two status ports, reset and ``STATUS.IDLE``, and the bank budgets. The findings are rows V1 to V9 of *Salmon-TSU design review*. No case failed on the RTL.

What was read
-------------

- ``git diff fa1d0d8 24a5af7`` of ``tsu_vst_bank``, ``tsu_map_bank``, ``tsu_release``, ``tsu_vst``, ``tsu_map`` and ``tsu``, and the parts of ``tsu_wake`` and ``tsu_optable`` that the macro FIFO waits on (wake queue room, table link port).
- The specification's VST status stage, macro pipeline and row buffer, release, map M1 capacity check, bank budget and model results, and ``STATUS`` and ``POOL_FREE`` in *Salmon-TSU interface*.
- The run records *Throughput change* and *Model check of the throughput change*.

We worked these cases by hand, cycle by cycle: a row read that misses next to a dirty row, a push in its fill cycle, a write-back in the same cycle as a fresh row that hits the same row, a victim taken right after its write-back, the read stage reading again with an op on its row behind it, the paired entry with a ``REL_PRED`` between its halves, the release port held for a credit with the rename port on the same row, the capacity count with four reads on their way, and the chain from a held release port through map M0, the output queue, the rename port, the macro FIFO and the wake and predecessor outputs back to the release port. They hold by reading, except for the points below.

Cases added
-----------

Six cases were added at the end of the review run (``throughput_review`` in ``model/gen_cases.py``, 2,116 tasks), so the run's earlier steps and their random draws are unchanged:

- T1, in every bank: version A with 12 held readers keeps the bank crowded, version B gets 15 waiting readers and then a sixteenth and seventeenth read back to back.
- T2, in bank 2: 8 tasks with 32 new versions complete together against 4 retire credits, and reads of the same versions are offered 0 to 11 cycles later.
- T3, in bank 3: bursts of 8 completions with a read-write and a plain write with a predecessor, in one task or in two.
- T4, in every bank: case M1 with the predecessor's other reader released first, then ``POOL_FREE`` 64 cycles after ``STATUS.IDLE``.
- T5, in every bank: a chain of three waiters with its head on operand 3 and the next waiter on operand 1, whose row is pushed out of the buffer by the fresh rows of 24 held writers, so the walk reads the head from the macro.
- T6, in every bank: ten held readers keep the bank crowded while 188 held writers and their readers take nearly the whole pool of the bank, and a probe task behind them must be dispatched before the writers complete.

``make bench JOBS=3`` at d15a167:

::

   PASS  bench        16 of 16 items passed, 71 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

T1 to T4 alone (9e02213) gave the same figures, 16 of 16 in 74 s.

Event monitor
-------------

The bench may not reach inside the design, so the events were counted by a monitor module outside the repository. It was compiled with the bench's own Verilator command line (from signoff's ``build.log.cmd``) into a separate folder, with a copy of the bench that instantiates the monitor, and run with each run's plusargs on the RTL of 24a5af7, which this branch does not change. The counts, summed over the four banks, with the cases of d15a167:

.. list-table::
   :header-rows: 1

   * - Run
     - Crowded cycles
     - Capacity replays
     - Release yields
     - ``REL_PRED`` between halves
     - Read stage rereads
     - Head op blocked by the stage
   * - review
     - 7,652
     - 1,449
     - 9
     - 0
     - 0
     - 0
   * - capacity
     - 227
     - 111
     - 0
     - 0
     - 0
     - 0
   * - chains
     - 0
     - 0
     - 0
     - 2
     - 0
     - 0
   * - readwrite
     - 0
     - 0
     - 0
     - 3
     - 1
     - 0
   * - workload
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
   * - banks
     - 0
     - 0
     - 4
     - 0
     - 0
     - 0

The other six runs reach none of these events. No read took a consumer count from 15 in any run. Apart from the new cases, only bank 0 of the capacity run is ever crowded.

``STATUS.IDLE`` with release work left (V5), from case T4 in bank 0 (cycle, ``status_idle``, ``releasing``, ``POOL_FREE`` and selected signals of bank 0's release port and row pipeline):

::

   23671 status_idle=0 releasing=0001 pool_free=766 | release_done=1 free=1 read_row_write=1
   23672 status_idle=1 releasing=0000 pool_free=766 | new_read=1 rw=1 head_finish=1 pred_push=1 free_valid=01
   23673 status_idle=1 releasing=0000 pool_free=767 | pred_count=1 pred_busy=0
   23674 status_idle=0 releasing=0001 pool_free=767 | from_pred=1 release_done=1 free=1
   23675 status_idle=1 releasing=0000 pool_free=767 | free_valid=01
   23676 status_idle=1 releasing=0000 pool_free=768

The same pattern shows in every bank (cycles 24,042, 24,417 and 24,817). ``STATUS.IDLE`` was also 1 while a retirement's clear or recheck was still in the map for 135 cycles of the review run, 93 of banks, 20 of capacity and 3 each of stream and workload.

Row pipeline budget (V6) in the workload and stream runs, bank 0. Bank 2 gives the same figures and banks 1 and 3 nearly the same.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles with a slot in flight
     - FIFO head busy
     - Macro busy
     - Fresh rows
     - Write-backs
     - Of them fresh
     - Push misses
   * - workload
     - 9,315
     - 7,078
     - 8,858
     - 2,240
     - 4,060
     - 1,948
     - 40
   * - stream
     - 9,446
     - 8,739
     - 9,017
     - 2,208
     - 2,497
     - 337
     - 11

The stream run measured 425.07 M tasks/s in the same simulation. Its FIFO head is busy in 93% of the active cycles, so little margin is left on addresses written once.

Mutants
-------

``make mutants JOBS=3`` (``signoff run signoff/tsu.toml --only mutants -j 3``) passed twice, with 10 mutants set aside by rule each time:

.. list-table::
   :header-rows: 1

   * - Commit
     - Cases
     - All modules
     - Control logic
     - Survivors
   * - 9e02213
     - T1 to T4
     - 28 of 30
     - 18 of 20
     - 13 (bit 1 of VST bank 1's macro write data stuck at 0), 19 (``releasing == 4'b0`` stuck at 1 in ``status_idle``), 95 and 103 (the full lookup's compare of one version inverted in bank 3 and stuck at 1 in bank 1)
   * - d15a167
     - T1 to T6
     - 29 of 30
     - 20 of 20
     - 19

We first ran survivors 13, 95 and 103 by hand on the review run, with the mutant bench of the 9e02213 run and the final T5 and T6, and each failed:

::

   95: BENCH FAIL review: task 5627 not dispatched within 20000 cycles (state 0) (time 60362.904 ns, clk cycle 51329)
   103: BENCH FAIL review: task 4851 not dispatched within 20000 cycles (state 0) (time 56957.208 ns, clk cycle 48433)
   13: BENCH FAIL review: task 3993 not dispatched within 20000 cycles (state 1) (time 53445.672 ns, clk cycle 45447)

Mutant 103 fixes ``full`` to 1 for row 111 of bank 1 (found in the mutated netlist). A copy of the RTL with that change showed why the first form of T6 passed: the read of row 111 replayed from cycle 28,341 to 29,244, and went on when its version retired and the read no longer hit. The first form of T5 passed because its 24 writers retired at once, so their versions were granted again and hit their old rows, and the chain's row never left the buffer (the walk read hit at cycle 25,450). Two survivors of the throughput change's record are caught by the review run in both draws: ``out_pop`` inverted in ``popped_read`` (bank 2), at task 3,603 of T1 in the first, and ``stage_walk`` stuck at 1 (bank 1), at task 1,619 of the run's earlier part in the first.

Survivor 19 cannot be caught within *Salmon-TSU interface*, because the pool is full within 64 cycles of ``STATUS.IDLE`` without the ``releasing`` term (finding V5).

What was not examined
---------------------

- Revision B, the gate-level bench and timing. The Murphi models were neither run nor changed.
- ``head_blocked`` and the read stage's second read (V7) have no case. T3 does not bring a ``REL_PRED`` between the halves of a pair, which only chains and readwrite reach.
- The map pipeline beyond the capacity check, the wake unit beyond the room it gives the macro FIFO, and the drain queue of three beyond reading.
- Reset in mid-traffic was not extended for the new state. By reading, every new control register is reset (credit-wait flag, crowded count, credits out, read stage and fill valid bits, buffer valid, dirty and fresh bits, drain op valid bits, the map's lookup-valid and popped-read bits), and the lookup row and answer are used only under the reset lookup-valid bit. The reset_core and reset_fabric runs pass.
