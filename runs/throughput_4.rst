Rate draws on the current RTL
=============================

The 200 draws of core run times in run record *Rate test for survivor 93* were made on b1c7b45, the first form of the VST bank mend. b76f22c then clocked each row buffer entry in two parts and shared the read selects of the location and predecessor, which should not move any cycle, but no draw beyond seed 9 had been made on it. We repeated the sweep on b592b3d, which holds b76f22c, with the RTL, testbench and committed cases unchanged.

Method
------

Each draw regenerates the workload and stream cases for one seed and runs the two runs on them, as in run record *Written-once rate at the VST macro FIFO*. ``model/rate_draws.py`` made every figure below. It writes each draw's cases to its own folder under a scratch folder outside the tree (the bench reads ``tests/cases/`` from its working folder), runs

.. code-block:: text

   python3 model/gen_cases.py --seed N --versions 1024 --credits C --out DRAW/tests/cases workload stream
   BENCH +verilator+seed+1 +test=workload +period_ns=1.176
   BENCH +verilator+seed+1 +test=stream +period_ns=1.176

and prints one CSV row per measured window with the run's verdict. A run counts as passed only when its last line before Verilator's report is ``BENCH PASS``. The script read FAIL on both runs when given cases made for 15 credits on the 8-credit build.

The bench was built once for each configuration with the Verilator command and options of ``make bench`` (from ``build/signoff/bench/bench/build.log.cmd`` of ``make bench JOBS=2`` on this commit, which passed 16 of 16 items at 425.17 M tasks/s), with the macro models that run wrote, without sign-off's probe module, and with its object folder in the scratch folder:

- the bench's own configuration, ``VERSIONS`` 768 and ``DSP_CREDITS`` 8, from the tree's files as they are;
- ``VERSIONS`` 1024 and ``DSP_CREDITS`` 15, from a scratch copy of ``rtl/`` and ``tb/`` with the two defaults of ``tsu`` and the testbench's ``DSP_CREDITS`` edited. On seed 1's cases made with 15 credits this copy passed all twelve runs, with intake latency 10 and wake latency 9.

.. code-block:: text

   python3 model/rate_draws.py --bench WORK/obj_768/bench --work WORK/draws_768 --first 1 --last 200 --jobs 2
   python3 model/rate_draws.py --bench WORK/obj_1024/bench --work WORK/draws_1024 --first 1 --last 200 --credits 15 --jobs 2
   python3 model/rate_draws.py --bench WORK/obj_768/bench --work WORK/draws_768b --first 201 --last 1000 --jobs 2

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seeds
     - Wall time (2 threads, UTC)
     - Runs passed
   * - 768 versions, 8 credits
     - 1 to 200
     - 14:52:30 to 14:56:50
     - 400 of 400
   * - 1,024 versions, 15 credits
     - 1 to 200
     - 14:57:58 to 15:02:27
     - 400 of 400
   * - 768 versions, 8 credits
     - 201 to 1000
     - 15:02:57 to 15:20:24
     - 1,600 of 1,600

Results
-------

Each window measures 4,096 tasks (3,328 in the recurring half), so one task every two cycles is 8,192 cycles (6,656) and 425.17 M tasks/s at 1.176 ns. The recurring half took 6,656 cycles on every draw. One window took more than 8,192 cycles:

.. list-table::
   :header-rows: 1

   * - Seed
     - Window
     - Cycles
     - M tasks/s
   * - 95
     - workload, written once (tasks 3956 to 8052)
     - 8,195
     - 425.01

Seed 95 read the same in both configurations, and every other window of seeds 1 to 200 gave the same cycle count in both. The lowest rate is therefore 425.01 M tasks/s, on seed 95's written-once half. No draw read under 425.0, so the rate requirement is met on every draw tried. The worst draw is one cycle from a miss, because 8,196 cycles would read 424.96. Seeds 201 to 1000 lost no cycle in any window.

.. code-block:: text

   intake of tasks 256 to 3584 took 6656 cycles, 425.17 M tasks/s
   intake of tasks 3956 to 8052 took 8195 cycles, 425.01 M tasks/s
   FIGURE mtasks_per_s 425.01
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - b1c7b45 (*Rate test for survivor 93*)
     - b592b3d (this run)
   * - draws over 8,192 cycles, seeds 1 to 200
     - seed 95, written once, 8,195 cycles
     - seed 95, written once, 8,195 cycles
   * - lowest rate
     - 8,195 cycles, given as 425.02 M tasks/s
     - 8,195 cycles, 425.01 M tasks/s
   * - draws under 425.0 M tasks/s
     - none
     - none

The cycle counts are unchanged by b76f22c. The earlier record gave 8,195 cycles as 425.02 M tasks/s, but 4,096 tasks in 8,195 cycles of 1.176 ns is 425.014, which the bench prints as 425.01. The difference is in the rounding of that figure only, and fc657ca corrects it there.

After the early walk read
-------------------------

The early walk read of 0d88bb0 (*Wake latency after the producer's row has left the row buffer*) changes when the VST macro is free for write-backs, so the sweep was run again with the same script and benches built the same way. On 0d88bb0, at 768 versions and 8 credits, seeds 1 to 1000 (15:27 to 15:54 UTC, 2 threads) gave one fail:

.. list-table::
   :header-rows: 1

   * - Seed
     - Window
     - Cycles
     - M tasks/s
   * - 161
     - workload, recurring
     - 6,660
     - 424.91 (fail)
   * - 701
     - workload, recurring
     - 6,658
     - 425.04

and seed 95's written-once half took 8,192 cycles. The sweep at 1,024 versions and 15 credits was stopped after about 130 seeds, none of them over 8,192 cycles, when fc657ca was made.

fc657ca lets a walk without the retire or read-write flag share its cycle with a write-back. Its benches were built from a copy of 0d88bb0's RTL with that change (the same logic as fc657ca, whose commit only puts the expression on two lines under a comment):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Seeds
     - Wall time (UTC)
     - Runs passed
     - Windows over 8,192 (6,656) cycles
   * - 768 versions, 8 credits
     - 1 to 1000
     - 15:58 to 16:16, 3 threads
     - 2,000 of 2,000
     - none
   * - 1,024 versions, 15 credits
     - 1 to 200
     - 16:19 to 16:24, 2 threads
     - 400 of 400
     - none

Every window of every draw read 425.17 M tasks/s on that RTL, seed 95's written-once half included.

Not run
-------

- Seeds 201 to 1000 were run at the bench's configuration only, not at 1,024 versions and 15 credits, on every RTL above.
- Only the workload and stream runs were drawn. The other ten runs, the review run's rate window among them, ran on the committed cases alone (``make bench``).
- Revision B, the gate-level bench, coverage, mutants and the layout flow were not run. The cause of seed 95's three lost cycles was not traced.
