Rate test for survivor 93
=========================

The VST bank mend of b1c7b45 lets a new version's fresh row go straight into the row buffer beside the op at the FIFO head, so it takes no turn at the head. ``make mutants JOBS=3`` on that commit caught 19 of 20 control mutants (``runs/throughput_3.rst``). The survivor only costs rate, and at that commit no run failed on rate, because 7114365 had left the rate to sign-off's goal while the written-once pattern missed it. We restored the rate check of the runs and gave the stream run a draw of core run times on which the mutant loses intake cycles. The RTL and the sign-off configuration are unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Text in ``mutants.csv``
   * - 93
     - ``rtl/tsu_vst_bank.sv:1126: '!fill' stuck at 0, in the logic of u_vst.g_bank[0].u_bank.beside_push``

Survivor 93
-----------

With the mutant ``beside_push`` is always 0 in bank 0. A fresh row that arrives while a push is at the head of that bank's FIFO then joins the FIFO and takes a turn at the head, as it did before the mend, and only fresh rows beside a row read still go straight into the buffer. No result changes, so only the intake rate can show it. The extra turns cost intake cycles on few draws, and we did not trace which cycles they were.

The mutant sits in bank 0 alone, which we first missed. Our first copy tied ``beside_push`` to 0 in all four banks, and on seeds 1 to 200 of the workload and stream cases it lost cycles on nine draws, the most on seed 118 (9 cycles, 424.70 M tasks/s in the workload run's written-once half). A draft that gave the workload run seed 118's draw failed that copy, but ``make mutants JOBS=2`` on the draft (10:19 to 10:34 UTC, 909 s) still caught only 19 of 20 control mutants and reported::

   note: survivor 93 (control): rtl/tsu_vst_bank.sv:1126: '!fill' stuck at 0, in the logic of u_vst.g_bank[0].u_bank.beside_push

With bank 0 alone mutated, seed 118 loses nothing. We searched again with a copy in which only bank 0 has the mutant (``BANK == 0 ? 1'b0 : !fill``). Over seeds 1 to 200 it lost cycles on five draws. Each window measures 4,096 tasks, so 8,192 cycles is one task every two cycles (425.17 M tasks/s at 1.176 ns) and 8,195 is the most that still reads 425.0 or over. The recurring half read 6,656 cycles on every draw.

.. list-table::
   :header-rows: 1

   * - Seed
     - Window
     - Bank 0 mutant, cycles
     - M tasks/s
     - RTL, cycles
   * - 11
     - workload, written once
     - 8,195
     - 425.01
     - 8,192
   * - 15
     - stream
     - 8,198
     - 424.86
     - 8,192
   * - 19
     - workload, written once
     - 8,199
     - 424.81
     - 8,192
   * - 80
     - stream
     - 8,193
     - 425.12
     - 8,192
   * - 110
     - stream
     - 8,206
     - 424.44
     - 8,192

The RTL, with the restored check, passed both runs on all 200 draws. It read 8,192 cycles in each window except seed 95's written-once half, where it took 8,195 (425.01 M tasks/s, over the target) and the four-bank copy took 8,210. So the RTL does not always keep one task every two cycles, and that draw is the closest to the target that we found.

Test
----

The test has two parts:

- ``tb/tsu_tb.sv`` fails a run whose lowest measured window is under 425.0 M tasks/s again (commit 9442f66). This covers both halves of the workload run, the stream run and the review run's window of 1,024 recurring tasks.
- ``model/gen_cases.py`` gives the stream run the core run times of seed 110 (``DRAWS``), and ``--seed N`` still sets every run's draw. The stream run is still the reference mix on addresses written once, with core run times drawn from 4 to 44 cycles. Only ``stream.hex`` changed in both case folders, and every other case file was generated again without a byte changed.

Seed 110 gives the largest loss of the five draws, and it is the only one on which both copies fail. The check is the specification's target for the reference mix. It reads no internal signal.

Seen failing
------------

Each copy is the tree's RTL and testbench with the bench's Verilator options, built outside signoff. The stream run:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases of 9442f66 (seed 1)
     - Stream case of seed 110
   * - tree
     - ``BENCH PASS``, 8,192 cycles
     - ``BENCH PASS``, 8,192 cycles
   * - mutant in bank 0
     - ``BENCH PASS``, 8,192 cycles
     - ``BENCH FAIL stream: sustained rate 424.44 M tasks/s, target 425.0``, 8,206 cycles
   * - mutant in every bank
     - ``BENCH PASS``, 8,192 cycles
     - ``BENCH FAIL stream: sustained rate 424.91 M tasks/s, target 425.0``, 8,197 cycles

The bank 0 copy fails the same way with ``+verilator+rand+reset+1``, as the mutant check runs it. On the new stream case revision B's RTL (``eco/revb.patch`` on a copy) also reads 8,192 cycles.

Results
-------

All runs used 2 threads, on 9442f66 with the new stream case in the tree, which the next commit holds.

.. code-block:: text

   make bench JOBS=2                                  10:44 to 10:46 UTC
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 94 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

   make mutants JOBS=2                                10:46 to 11:00 UTC
   PASS  mutants      2 of 2 items passed, 850 s
   all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   make coverage JOBS=2                               11:00 to 11:02 UTC
   PASS  coverage     3 of 3 items passed, 111 s
   lines pass 100 % (at least 90), 1708 of 1708 covered
   branches pass 100 % (at least 90), 545 of 545 covered

   make revb-bench JOBS=2                             11:02 to 11:04 UTC
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 94 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

Mutant 93's row in ``mutants.csv`` and the end of its log::

   93,control,caught,test=stream,"rtl/tsu_vst_bank.sv:1126: '!fill' stuck at 0, in the logic of u_vst.g_bank[0].u_bank.beside_push"
   intake of tasks 256 to 4352 took 8206 cycles, 424.44 M tasks/s
   BENCH FAIL stream: sustained rate 424.44 M tasks/s, target 425.0 (time 11550.672 ns, clk cycle 9822)

Every measured window read 425.17 M tasks/s in both revisions' benches: the workload run's halves (6,656 and 8,192 cycles), the stream run (8,192) and the review run (2,048). The bench took 12.5 s of simulation (``rtl_simulation_s``), and the new stream case 0.8 s of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (b1c7b45)
     - With the test
   * - mutants, control logic
     - 19 of 20, survivor 93
     - 20 of 20
   * - mutants, all modules
     - 30 of 30, 1 set aside
     - 30 of 30, 1 set aside
   * - coverage, lines and branches
     - 100 % (1,708) and 100 % (545)
     - 100 % (1,708) and 100 % (545)
   * - bench, revision A and B
     - 16 of 16, 425.17 M tasks/s
     - 16 of 16, 425.17 M tasks/s
   * - runs that fail below 425.0 M tasks/s
     - none
     - workload, stream, review

The before column is from ``runs/throughput_3.rst`` (3 threads). ``signoff run signoff/tsu.toml --only bench,goals`` on e32bcf5 passed the goal at 425.17 and printed nothing about the removed pending row. Its goals check reads ERROR only on ``die_area_um2``, which needs a layout that this run did not have::

   pass bench_mtasks_per_s: 425.17 (at least 425)
   error die_area_um2: this run measured no figure die_area_um2; ...

Not checked
-----------

- Draws beyond seed 200 were not tried, so the restored check can still fail on a draw that we did not try (seed 95 came within 0.02 M tasks/s).
- The draw is picked for this mutant. A mutant that costs fewer cycles, or costs them in another bank, can still pass the bench.
- The gate-level bench, the layout flow and the Murphi models were not run.
- Mutants and coverage on revision B were not run.
- The specification's verification table still describes the workload run as recurring addresses alone, which it has not been since 4143276. It was not changed here.
