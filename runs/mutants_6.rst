Directed test for survivor 93
=============================

Mutant 93 ties ``beside_push`` to 0 in VST bank 0. A fresh row that arrives while a push is at the head of that bank's macro FIFO then joins the FIFO and takes its own turn at the head instead of going into the row buffer beside the push. No result changes, so only the intake rate can show it. Since e32bcf5 the stream run caught it on seed 110's draw of core run times (``runs/mutants_5.rst``). The early walk read of 0d88bb0 changed how the macro is used while the FIFO is idle, and that draw no longer loses a cycle with the mutant. ``make mutants JOBS=3`` on the cases of ac43b38 reported (the whole output is under Results):

.. code-block:: text

   note: survivor 93 (control): rtl/tsu_vst_bank.sv:1148: '!fill' stuck at 0, in the logic of u_vst.g_bank[0].u_bank.beside_push

We replaced the lucky draw with a directed segment that loses cycles on every run. The RTL, the sign-off configuration and the stream run's draw are unchanged.

Segment
-------

The banks run ends with a read-write chain in each VST bank in turn. Each of 40 tasks has four read-writes on the same four lines of one bank, in four sets, so every read-write pushes on the version that the task before made and brings a fresh row. The pushed row is the previous fresh row, which is dirty and still in the row buffer, so the push hits and the fresh row can go beside it. The tasks run 4 cycles and are held in their group until the count is done, so no completion puts a walk or predecessor read at the head of the FIFO. ``PACE`` then bounds the intake of tasks 4 to 36 of each chain (32 tasks).

The bound follows from the macro pipeline and the map bank:

- With the fresh rows beside the pushes, the macro FIFO carries out four ops a task, one a cycle, so it needs 4 cycles a task.
- The map bank sends one op a cycle to the VST rename port and writes its installs two a cycle, one per way, in cycles without a lookup. The four lines miss into empty sets in the chain's first task, which the map fills from the two ways in turn, so two lines sit in each way. Four lookups and four installs then take at most 6 cycles a task. Installs to one location that meet in the posted-write buffer merge, so the RTL can be faster.
- With every fresh row at the head, the FIFO needs 8 ops a task.

The bound is 6 cycles a task, 2 below the mutant's 8, plus the 16 cycles that the other ``PACE`` steps of the run allow: 32 x 6 + 16 = 208 cycles. It is not fitted to the measured counts, which sit 39 cycles under it on the RTL and 36 over it with the mutant.

The segment was first placed after the one-bank bursts near the start of the run. There it caught mutant 93, but its 160 tasks moved the slots and row buffer use of every later segment, and ``make mutants JOBS=3`` (15:31 to 15:41 UTC) reported a new survivor in the draw over all modules, which the unchanged banks case had caught at task 3379::

   note: survivor 29 (all): rtl/tsu_vst_bank.sv:1208: u_vst.g_bank[2].u_bank.g_row_entry[10].entry_lower[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 13)

At the end of the run the earlier script is unchanged, and mutant 29 fails the banks run again as before (``BENCH FAIL banks: task 3379 not dispatched within 2000 cycles``). Only ``banks.hex`` changed, in both case folders. Every other case file was generated again without a byte changed.

Seen failing
------------

Each copy is the tree's RTL and testbench with the bench's Verilator options, built outside signoff, and runs the banks case at seed 1. The mutant copies change line 1148 as the mutant does, in one bank (``BANK == 0 ? 1'b0 : !fill``, and the same for bank 2).

.. list-table::
   :header-rows: 1

   * - RTL
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
     - Verdict
   * - tree, revision A and B
     - 169
     - 169
     - 169
     - 169
     - ``BENCH PASS``
   * - mutant in bank 0
     - 244
     -
     -
     -
     - ``BENCH FAIL``
   * - mutant in bank 2
     - 169
     - 169
     - 244
     -
     - ``BENCH FAIL``

The figures are the intake cycles of the 32 counted tasks, 5.28 cycles a task on the RTL and 7.63 with the mutant. A run stops at its first failing step, so the later banks are not counted. A debug copy of the map bank (not committed) printed the installs of bank 0's chain on the RTL: sets 3 and 35 in way 1, sets 19 and 51 in way 0, and about a third of the installs merged in the buffer.

The bank 0 copy fails the same way with ``+verilator+rand+reset+1``::

   BENCH FAIL banks: step 1380: tasks 3601 to 3633 taken in 244 cycles, at most 208 expected (time 32033.064 ns, clk cycle 27239)

The same copy reads 8,192 cycles on the stream case (425.17 M tasks/s, ``BENCH PASS``), which confirms that the draw no longer catches it. Run as the mutant check runs it (``mutants/runs/93.log.cmd``), mutant 93 passes the banks case of ac43b38 and fails the new one on the line above.

Results
-------

All runs used 3 threads, on ac43b38 with the new banks case in the tree, which the next commit holds.

.. code-block:: text

   make bench JOBS=3                                  15:43 to 15:44 UTC
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 69 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

   make revb-bench JOBS=3                             15:44 to 15:45 UTC
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 66 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

   make coverage JOBS=3                               15:45 to 15:46 UTC
   PASS  coverage     3 of 3 items passed, 85 s
   lines 100 % (at least 90), 1728 of 1728 covered
   branches 100 % (at least 90), 553 of 553 covered

   make mutants JOBS=3                                15:47 to 15:56 UTC
   PASS  mutants      2 of 2 items passed, 561 s
   all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Mutant 93's row in ``mutants.csv`` and the end of its log::

   93,control,caught,test=banks,"rtl/tsu_vst_bank.sv:1148: '!fill' stuck at 0, in the logic of u_vst.g_bank[0].u_bank.beside_push"
   step 1380: tasks 3601 to 3633 taken in 244 cycles
   BENCH FAIL banks: step 1380: tasks 3601 to 3633 taken in 244 cycles, at most 208 expected (time 32033.064 ns, clk cycle 27239)

For the before column, ``make mutants JOBS=3`` ran again with the banks case of ac43b38 put back in the tree (15:59 to 16:09 UTC)::

   PASS  mutants      2 of 2 items passed, 593 s
   all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   note: survivor 93 (control): rtl/tsu_vst_bank.sv:1148: '!fill' stuck at 0, in the logic of u_vst.g_bank[0].u_bank.beside_push

``make bench JOBS=3`` with the cases of ac43b38 (15:20 UTC) passed 16 of 16 at 425.17 M tasks/s. The banks run took 2.2 s of wall time in the bench with the segment.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cases of ac43b38
     - With the segment
   * - mutants, control logic
     - 19 of 20, survivor 93
     - 20 of 20
   * - mutants, all modules
     - 30 of 30, 1 set aside
     - 30 of 30, 1 set aside
   * - coverage, lines and branches
     - not run
     - 100 % (1,728) and 100 % (553)
   * - bench, revision A
     - 16 of 16, 425.17 M tasks/s
     - 16 of 16, 425.17 M tasks/s
   * - bench, revision B
     - not run
     - 16 of 16, 425.17 M tasks/s
   * - mutant 93 caught by
     - none
     - banks, step 1380

The figures above are from the RTL of 0d88bb0. fc657ca then let a bare walk share its cycle with a write-back. On that RTL with this segment, ``make bench JOBS=3`` passed 16 of 16 and ``make mutants JOBS=3`` (466 s) caught 30 of 30 over all modules and 20 of 20 in control logic, with no survivor.

Not run
-------

- The mutant copies for banks 1 and 3 were not built. The four chains are the same apart from the bank, and banks 0 and 2 gave the same counts.
- The segment was run only at the bench's setting (768 versions, 8 credits). Each chain holds 160 versions of one bank, within its 192.
- The gate-level bench, the layout flow, the cycle model and the Murphi models were not run.
- Mutants and coverage on revision B were not run.
- The specification's verification table already lists intake pace under the banks run and was not changed.
