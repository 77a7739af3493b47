Written-once rate at the VST macro FIFO
=======================================

The written-once pattern missed 425.0 M tasks/s on most draws of the core run times (``runs/throughput_2.rst``). The map's clear order and the depth of the VST macro FIFO each moved the figure but did not close it. We traced the stream run cycle by cycle with a monitor bound into a copy of the bench (not committed, because the bench may not reach inside the design) and found the cause in the VST row pipeline. The mend is in ``tsu_vst_bank`` alone.

Cause
-----

In the written-once pattern each version of a bank takes four operations in the macro FIFO: its fresh row, the push of its one reader (97% of reads found the version not ready), the walk read at its writer's completion and the retire read at its reader's release. A bank gets one version every four cycles, so the FIFO, which carries out one operation a cycle, has to run at one operation a cycle. The macro was busy in 99.8% of the cycles, because a push read it whether it hit or not, and write-backs only had the cycles of fresh rows and empty heads. The monitor's figures for bank 0 over the measured window of the stream run (seed 1, tasks 256 to 4352, before the mend):

.. code-block:: text

   window 833 9054 8221 cycles for 4096 tasks, lost 29
   head valid                7994 0.972
   macro read                5930 0.721
   macro write               2278 0.277
   pop fresh                 2046 0.249
   pop push                  1992 0.242
   pop read                  3892 0.473
   mop hold (fifo_used 7)     286 0.035

Every lost intake cycle was a lane stall, on a full map rename queue (22 cycles) or on a full rename window (7 cycles). Both follow from the FIFO: while it held 7 of its 8 entries the VST rename port held the map's output queue, and a push deep in the FIFO returned its link late. Renames ahead of clears in map M0 and a deeper FIFO only moved where the queue formed, which is why they helped on some draws and not on others.

Mend
----

The cycle model writes a fresh row into the row buffer at rename, and the bank budget of the specification counts macro accesses only on row buffer misses. The mend brings the RTL closer to both:

- A fresh row goes straight into the row buffer, in the cycle in which it would join the FIFO, when the head operation cannot write the victim (a row read, or a push that neither hit a clean row nor missed in an earlier cycle) and no operation in the FIFO names its row. Otherwise it joins the FIFO as before, so a read-write's row read of a freed version still keeps the new grant's row behind it (review case M1).
- A push reads the macro only in the cycle after its lookup missed. A push that misses now spends three cycles at the head instead of two, and pushes that hit leave the macro to write-backs.
- The write-back has its own row select, so it shares a cycle with a push that hits. This undoes the shared select of 1996ef4.
- A fresh row is written back only when no row is clean or empty, the fix that row V6 of the design review proposed. Without it the new write-back cycles cleaned fresh rows, which were then taken as victims before their push.

Each part alone gains little. In a copy outside the tree, seeds 1 to 9 at ``VERSIONS`` 768 and ``DSP_CREDITS`` 8 gave (draws at or over 425.0, and the lowest rate in M tasks/s):

.. list-table::
   :header-rows: 1

   * - RTL
     - Workload run
     - Stream run
   * - before the mend
     - 1 of 9, 421.41
     - 0 of 9, 415.53
   * - fresh rows beside a row read only
     - 3 of 9, 422.64
     - 2 of 9, 421.01
   * - push reads after a miss, own write-back select
     - 0 of 9, 416.18
     - 0 of 9, 420.25
   * - both of the above
     - 2 of 9, 401.17
     - 2 of 9, 405.23
   * - push reads after a miss, own write-back select, fresh rows back last
     - 1 of 9, 421.57
     - 1 of 9, 419.28
   * - all but fresh rows back last
     - 2 of 9, 411.41
     - 2 of 9, 411.65
   * - fresh rows beside a row read only, the other three parts
     - 9 of 9, 425.12
     - 9 of 9, 425.17
   * - the mend (fresh rows also beside a push)
     - 9 of 9, 425.17
     - 9 of 9, 425.17

The variant with fresh rows beside row reads only lost a cycle on seed 3 and read 424.91 on seed 11 of a further twelve draws, so the mend also lets a fresh row go in beside a push. The mend lost no intake cycle on any of seeds 1 to 21.

After the mend, the same window of the stream run (seed 1):

.. code-block:: text

   window 829 9021 8192 cycles for 4096 tasks, lost 0
   head valid                6656 0.812
   macro read                4101 0.501
   macro write               2046 0.250
   pop fresh                  644 0.079
   pop push                  1911 0.233
   pop read                  3899 0.476
   mop hold (fifo_used 7)       0

Over the whole run bank 0 put 1,483 of its 2,208 fresh rows straight into the buffer, wrote back no row that was still fresh and had no push that missed.

Logic and flops
---------------

The mend adds one flop per bank (``push_missed``), 4 in all. No run of the flow synthesized or timed it, so the paths below are read from the RTL:

- Macro inputs: no added level. The push's read takes one more input on an existing AND, and the write data now come from the write-back pick alone instead of through ``writeback_found`` and the head lookup.
- Row buffer entries: the new decision starts at flops (the new fresh row's register, the FIFO rows and count, the buffer indices and the head lookup) and runs beside the existing term into the 16 entries' clock-gate enables, which it joins through one OR. Its deepest input is the head lookup, through the test for a clean row that a push hit. The entries' index and data inputs get one 2:1 select, which also lies behind the macro read data on the push fill path.
- FIFO count and tail: the same decision, through one more subtraction and one select.

The logic added per bank is 24 row compares of 8 bits (16 against the buffer, 8 against the FIFO), a second 16-way select of 32 bits and 16 selects of 40 bits at the entry inputs. A stand-alone synthesis of one bank at ``VPB`` 192 (Yosys with the slang front end and ABC on the kit's RVT typical libraries, outside the flow, with no scan swap and no buffering) gave 11,847 cells and 2,199.8 um2 against 9,841 cells and 2,045.5 um2 before, so about 154 um2 more per bank and 620 um2 for the four. The 16 entry selects take about 66 um2 of it, the second select 25 um2 and the compares 28 um2. signoff-18's die of 65,346 um2 would grow by roughly 1,200 um2 at 52%, which stays inside the cap of 67,000 um2.

In the same netlist, timed in OpenSTA at the typical corner with an ideal clock, the worst path into a row entry's clock-gate enable has 14 cells before and after, but two of its nets now fan out to 41 and 57 loads and it arrives 291 ps later without buffering. The worst path from the macro read data has 9 cells against 7 and arrives 29 ps later, and the macro inputs arrive earlier than before. These figures come from an unbuffered netlist and serve only to compare the two.

Bench, coverage and mutants
---------------------------

On the mended RTL (commit b1c7b45), with ``VERSIONS`` 768 and ``DSP_CREDITS`` 8:

.. code-block:: text

   make bench JOBS=3
   PASS  bench        16 of 16 items passed, 79 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

   make coverage JOBS=3
   lines pass 100 % (at least 90), 1708 of 1708 covered
   branches pass 100 % (at least 90), 545 of 545 covered

.. code-block:: text

   make mutants JOBS=3
   PASS  mutants      2 of 2 items passed, 648 s
   all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The survivor is mutant 93 of the control draw, ``!fill`` stuck at 0 in ``beside_push`` of bank 0. It only keeps fresh rows from going in beside a push, which costs rate and no function, and the bench judges the rate only through the sign-off goal, so no run can fail on it.

The bench's runs print:

.. code-block:: text

   intake of tasks 256 to 3584 took 6656 cycles, 425.17 M tasks/s      (workload, recurring)
   intake of tasks 3956 to 8052 took 8192 cycles, 425.17 M tasks/s     (workload, written once)
   intake of tasks 256 to 4352 took 8192 cycles, 425.17 M tasks/s      (stream, written once)

Revision B's bench (``make revb-bench JOBS=3``, with ``eco/revb.patch`` applied at an offset of 13 lines) passed 16 of 16 items with the same three figures, 425.17 M tasks/s in both written-once runs.

Two assertions were added to the bank: no fresh row goes straight into the buffer while an operation on its row waits to join the FIFO in the same cycle, and no row is written by both the fresh row and the head operation. Each failed on a copy made to break it, the first with the fresh row's row taken from the push register (stream and workload runs), the second without the clean-row term of the push condition (chains run).

Rates per seed
--------------

Each draw regenerates the workload and stream cases with ``python3 model/gen_cases.py --seed N --versions 1024`` and the credits of the configuration, and runs the bench's Verilator build of a copy of the RTL and bench with the parameters set. Seed 1 gives the committed cases. The workload column is its written-once half (tasks 3956 to 8052), and its recurring half read 425.17 on every draw, before and after. Figures are in M tasks/s.

.. list-table::
   :header-rows: 1

   * - Seed
     - Workload, before
     - Stream, before
     - Workload, after
     - Stream, after
   * - 1
     - 423.77
     - 423.67
     - 425.17
     - 425.17
   * - 2
     - 424.24
     - 424.70
     - 425.17
     - 425.17
   * - 3
     - 421.41
     - 419.54
     - 425.17
     - 425.17
   * - 4
     - 423.62
     - 423.26
     - 425.17
     - 425.17
   * - 5
     - 424.86
     - 424.86
     - 425.17
     - 425.17
   * - 6
     - 424.55
     - 421.77
     - 425.17
     - 425.17
   * - 7
     - 425.07
     - 423.93
     - 425.17
     - 425.17
   * - 8
     - 424.39
     - 424.76
     - 425.17
     - 425.17
   * - 9
     - 424.29
     - 415.53
     - 425.17
     - 425.17

The table holds for both configurations, ``VERSIONS`` 768 with ``DSP_CREDITS`` 8 and ``VERSIONS`` 1024 with ``DSP_CREDITS`` 15: every draw gave the same figure to the cycle in both, before and after the mend, so neither the pool size nor the credits bound these runs. At 1024 and 15 the mended copy also passed all twelve runs of the bench on cases regenerated with 15 credits (seed 1), with intake latency 10 and wake latency 9. Seeds 10 to 21 at 768 and 8 gave 425.17 in both runs on every draw.

Not run
-------

- No run of the flow (synthesis, placement, timing) was made of the mended RTL. The area and delays above come from a stand-alone, unbuffered netlist at the typical corner and are estimates. The row buffer entries' clock-gate enables, the FIFO count and the macro read path into the row buffer are the paths to watch in the next placement.
- The gate-level bench and the four-state check were not run.
- The Murphi models were not run. They write the fresh row at rename and already write a fresh row back only from a full buffer, so their rules are unchanged.
- No review of the change was held.
- ``eco/revb.patch`` still applies, at an offset of 13 lines, and was not regenerated.
- ``signoff/pending`` and the README still describe the miss. The row ``tsu*:goals:bench_mtasks_per_s`` no longer has anything failing under it, and the README's rate row and open list need the new figure. Neither file was changed here.
