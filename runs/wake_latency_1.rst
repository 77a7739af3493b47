Wake latency of a dependent that was not loaded last
====================================================

A dependent task must be offered within 9 cycles of its last input's completion without contention (*Salmon-TSU interface*, Dispatch). The latency run only measured dependents that were the last task loaded, and those met 9. Two other cases took 10:

- a dependent followed by any other load, even a task without operands and 500 quiet cycles before the completion
- a dependent reading two versions of one producer whose addresses fall in different banks, so that both wake events arrive in one cycle

Cause
-----

``tsu_dispatch`` took the task ID from its load bypass only when the slot matched the last task loaded. Every other slot went to the queue head and then read the table, which returns a cycle later than the bypass. In ``tsu_wake`` port 1 refused the slot that port 0 was counting, so the second of two wake events for one slot was counted on the next edge.

Fix
---

Wake now passes port 0's slot to dispatch. Dispatch registers it and reads that slot's task ID in the next cycle, which is the first cycle in which the slot can be picked, as long as no queue head needs the table. The row comes back as the slot reaches the head and is loaded into the flit register at once. A row that finds another head replaces the bypass register. A load still wins over a fetch in the same cycle, because a fetch may read a slot before its load and return the previous task. Fetch rows hold no credit.

Both wake ports may now count one slot on one edge, and the slot's counter and the early count table take two steps. Only at that slot's load does port 1 keep its step, because the replay carries a single count. The added logic is 11 flops, a 9-bit compare and a 9-bit mux in dispatch, a 48-bit mux on the bypass register, and an AND2 and a wider decrement for each of the 512 slots in wake.

Cases
-----

The latency run in ``model/gen_cases.py`` gained three groups, ahead of the older cases:

- tasks 0 to 2: producer {write a}, dependent {read a, write c}, a task with no operands, 500 quiet cycles, then the completion
- tasks 3 to 14: the dependent followed by one to three loads, in both table halves
- tasks 15 to 22: producer {write a, write c} with a and c in different map banks, and dependents {read a, read c}, {read c, read a}, {read a, write x, read c} and {write x, read-write a, read c}

Results
-------

``make bench JOBS=4`` at 939da19 (cases only)::

   FAIL  bench        15 of 16 items passed, 151 s
           fail run/test=latency: BENCH FAIL latency: wake latency 10 cycles, limit 9 (time 6211.632 ns, clk cycle 5282)
   FIGURE wake_latency_cycles 10

and at fd0b3e4 (mend)::

   PASS  bench        16 of 16 items passed, 141 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

.. list-table::
   :header-rows: 1

   * - Latency run tasks
     - 939da19
     - dispatch change only
     - fd0b3e4
   * - 1 (dependent then a task without operands)
     - 10
     - 9
     - 9
   * - 4, 7, 11 (dependent then one to three loads)
     - 10
     - 9
     - 9
   * - 16, 18, 20, 22 (two versions woken in one cycle)
     - 10
     - 10
     - 9
   * - 35 to 52 (older cases)
     - 9
     - 9
     - 9
   * - workload, M tasks/s
     - 425.17
     - 425.17
     - 425.17

The middle column is a scratch copy with the dispatch change and the old wake, run through the same bench and not committed.

We traced task 1 of the mended RTL with a probe built beside the bench, outside the repository. Counted from the completion's edge K, the completion read is granted in the next cycle, the release lane enters the VST bank at K+3, the walk read hits the row buffer in the cycle to K+5, the wake event is counted at K+6, the slot is picked and its task ID fetched at K+7, the flit register loads at K+8, and the bench sees ``dsp_valid`` at K+9. The specification's table now lists these steps, where it had a 2-cycle table read at the end and no status cycle in the VST bank.

Mutants and revision B
----------------------

``make mutants JOBS=4`` at f9c7bfc passed, with 29 of 30 caught over all modules and 20 of 20 in control logic. The new draw includes ``!read_fetch`` stuck at 0 in ``row_flit``, which the reset_fabric run catches. The one survivor is outside this change::

   note: survivor 30 (all): rtl/tsu_map_bank.sv:340: u_map.g_bank[1].u_bank.drain_index[2] inverted in 'drain_index[pwb_way[i]]', in the logic of u_map.g_bank[1].u_bank.draining (Yosys's $mux, pin B, bit 0 of 2)

It has no better test yet. ``make revb-bench JOBS=4`` passed 16 of 16 items with the regenerated revision B cases, wake latency 9 cycles, and ``make coverage JOBS=4`` passed 3 of 3 items.

Not checked
-----------

- Synthesis, timing at SS and area were not run. The fetch adds a mux and a compare on the path from the queue head to the table macro address, and port1_go gains a 9-bit compare beside its own.
- A walk read that misses the row buffer still adds a cycle. A scratch variant with 16, 48 and 128 two-write tasks between the push and the completion still hit, so no case here covers a miss.
- The case in which two wake events for one slot meet its load is not aimed at by any case.
- The cycle model was not changed. It does not measure latency, and its task ID column counts leave out fetches, which only use cycles that the table has free.
- Gate simulation was not run.
