Tests for survivors 16 and 30
=============================

``make mutants JOBS=4`` at 7114365 passed its bars with two survivors. We added a case for each to existing runs of the bench (``reset_core`` and ``banks``) and regenerated both case folders. The RTL and the sign-off configuration are unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Text in ``mutants.csv``
   * - 16
     - ``tsu_sync.sv:11``, ``u_ahb.u_core_link_sync.first`` stuck at 0
   * - 30
     - ``tsu_map_bank.sv:340``, ``u_map.g_bank[1].u_bank.drain_index[2]`` inverted in ``drain_index[pwb_way[i]]`` (pin B of a ``$mux``, bit 0 of 2)

Survivor 16
-----------

With the mutant the hclk side never sees ``core_link_rst``, so its crossing reset follows only ``rst`` and the hclk copy of the core reset (``u_core_reset_hclk``). The core side raises ``core_link_rst`` while ``rst`` is high and drops it only after it has seen the hclk side in reset. While ``clk`` runs at its rated period during the reset, both copies of the core reset hold the hclk side long enough for that answer, so every existing reset case passed.

The two differ when the hclk side leaves reset before the core side has seen a ``clk`` edge. *Salmon-TSU interface* (section Resets) states that a transfer that starts while the core domain is in reset is held until the core domain is out of reset and is then carried out, and nothing in it ties the release of ``rst_n`` to ``clk``. In the new core reset mode 3 a ``TASKS_IN`` read starts while ``rst_n`` is low, as in mode 0, and the testbench adds 12 ns to the low phase of ``clk`` in which ``rst_n`` rises. ``u_core_reset_hclk`` lets go two hclk edges later, at most 4 ns after the release. In the RTL the hclk side stays in its crossing reset until ``core_link_rst`` falls, and the read completes. With the mutant the hclk side has left its crossing reset before the first ``clk`` edge. As we read the RTL, the core side then keeps ``core_link_rst`` high while it waits for an answer that never comes, so the request is never synchronized and the read is never acknowledged. The bench sees only the hang at the port, which its limit of 64 hclk cycles for a transfer reports.

The case runs once in ``reset_core``, after the CTRL and CPL_DUP cases, with 24 cycles of ``rst_n`` low.

Survivor 30
-----------

Line 340 unrolls into one compare per entry of the posted-write buffer, and the text in ``mutants.csv`` does not say which. The mutated input is bit 0 of way 1's drain index, so for the entry in question a way-1 write leaves the buffer when the drain index names the neighboring entry (index XOR 1) and stays when it names the entry itself. We applied each of the four to a scratch copy of ``tsu_map_bank.sv`` in bank 1 and ran ``banks`` with the old case files:

.. list-table::
   :header-rows: 1

   * - Entry
     - Old ``banks`` cases
   * - 0
     - ``BENCH FAIL banks: task 97 not dispatched within 2000 cycles (state 1)``
   * - 1
     - ``BENCH FAIL banks: task 2396 not dispatched within 3000 cycles``
   * - 2
     - ``BENCH FAIL banks: step 204: tasks 304 to 368 taken in 83 cycles, at most 80 expected``
   * - 3
     - ``BENCH PASS``

Entry 3 is therefore the survivor. It stays in the buffer while it is the lowest way-1 entry and is written to the macro in every free cycle, which is harmless. When entry 2 holds a way-1 write as well, entry 3 leaves with entry 2 in the cycle that writes entry 2, and its own write is lost. The bench rarely fills the buffer with way-1 writes, because installs into empty sets alternate between the ways.

The new case opens the ``banks`` run, where map bank 1 has seen no install since reset:

- a held writer (group 12) installs eight lines of bank 1 (sets 200 to 207), which go to ways 0 and 1 in turn,
- a second held writer (group 13) writes the four way-1 lines in one task. These hit in way 1, and the four posted writes fill the buffer while M0 reads,
- after the buffer has drained, one reader of each of the four lines is offered,
- group 12 opens, and the readers must still wait for the second writer,
- group 13 opens, and the readers must be dispatched.

A monitor in the scratch copy showed the second writer's posted writes in entries 0 to 3, all in way 1, drained one per cycle in the RTL. With the mutant, entry 3 still held the first writer's line of set 203 from the installs, the second writer's write merged into it, and it left the buffer with entry 2 without being written. The reader of that line then found the first writer's version.

Seen failing
------------

Both mutants were applied by hand to scratch copies of the RTL outside the repository (mutant 16 as a copy of ``tsu_sync`` with ``first`` loaded with 0 in ``u_core_link_sync`` alone, mutant 30 as the entry 3 compare of bank 1), and each copy was built with the bench's Verilator options.

.. list-table::
   :header-rows: 1

   * - Mutant and run
     - Old cases
     - New cases
   * - 16, ``reset_core``
     - ``BENCH PASS``
     - ``BENCH FAIL reset_core: transfer at 010 waits over 64 hclk cycles (time 7935.000 ns, clk cycle 6737)``
   * - 30, ``banks``
     - ``BENCH PASS``
     - ``BENCH FAIL banks: task 4 dispatched before the completion of its producer 2 (operand 0) (time 693.252 ns, clk cycle 590)``

Results
-------

All runs used 4 threads on the clone at 9cb527f.

::

   make bench JOBS=4
   PASS  bench        16 of 16 items passed, 152 s
   figures: bench_mtasks_per_s=423.77 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

   make revb-bench JOBS=4
   PASS  bench        16 of 16 items passed, 146 s
   figures: bench_mtasks_per_s=424.39 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

   make coverage JOBS=4
   PASS  coverage     3 of 3 items passed, 168 s

   make mutants JOBS=4
   PASS  mutants      2 of 2 items passed, 685 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The lines of ``mutants/runs/16.log`` and ``mutants/runs/30.log`` in the output folder are the same as those of the scratch copies::

   BENCH FAIL reset_core: transfer at 010 waits over 64 hclk cycles (time 7935.000 ns, clk cycle 6737)
   BENCH FAIL banks: task 4 dispatched before the completion of its producer 2 (operand 0) (time 693.252 ns, clk cycle 590)

Signoff's draw did not move, and its mutant 30 is the compare of entry 3. Our own mutant run at 7114365 is not usable, because it built the bench before the testbench change and read the new case files, and it stopped with the RTL failing ``reset_core``. The before column therefore gives the two survivors as they stood at 7114365 without a figure of our own, and the bench figures are those recorded with that commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (7114365)
     - With the cases (9cb527f)
   * - bench, revision A
     - 16 of 16, 423.77 M tasks/s
     - 16 of 16, 423.77 M tasks/s, intake 10 and wake 9 cycles
   * - bench, revision B
     - 424.39 M tasks/s
     - 16 of 16, 424.39 M tasks/s, intake 10 and wake 9 cycles
   * - mutants, all modules
     - 28 of 30, survivors 16 and 30 (not rerun here)
     - 30 of 30, 1 set aside
   * - mutants, control logic
     - not rerun here
     - 20 of 20
   * - coverage, lines and branches
     - not run here
     - 100 % (1,688) and 100 % (541)
   * - ``banks`` run
     - 3,590 tasks
     - 3,597 tasks, 3.6 s
   * - ``reset_core`` run
     - 920 tasks
     - 921 tasks, 0.8 s

The twelve runs took 27.4 s of simulation (``rtl_simulation_s``) in the bench run, against the budget of about 40 s.

Not checked
-----------

- The gate-level bench and the layout flow were not run.
- Mutants and coverage on revision B were not run.
- The clock pause of mode 3 is tried at one length (12 ns) and with one transfer, a read.
