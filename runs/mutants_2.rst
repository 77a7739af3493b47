Better tests for the surviving mutants
======================================

The throughput change left mutants that no bench run caught (*Throughput change*, section Mutants). Every survivor gets a better test, and the RTL stays as it is. We wrote the new cases from the specification into the generator (``model/gen_cases.py``), inside the existing capacity, review and banks runs, because the bench already has the twelve runs that signoff allows. The testbench itself is unchanged.

How signoff draws a mutant
--------------------------

``signoff help function`` describes a mutant as one bit of one operator, condition, constant or register, inverted or stuck, drawn from each expression's own text. The description in ``mutants.csv`` names the line and the instance but not the loop index, and a loop that unrolls gives one expression per index. We traced each survivor through ``mutated.v`` of the run's output folder (the select ``signoff_select`` drives one enable per mutant) to find what it really changes:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Text in ``mutants.csv``
     - What it changes
   * - 3
     - ``tsu_wake.sv:410``, ``free_entry == WIN_W'(e)`` stuck at 1
     - entry 3 of the early count table takes the slot and a zero count at every early start
   * - 95
     - ``tsu_vst_bank.sv:235``, ``status[v][3:0] == 4'hf`` inverted, bank 3
     - the full lookup of version row 10 answers full below 15 consumers and not full at 15
   * - 101
     - the same line, the whole term inverted, bank 3
     - every full lookup of bank 3 answers full, from the term of row 34
   * - 103
     - the same line, the compare stuck at 1, bank 1
     - the full lookup of version row 111 always answers full

A case that covers one version or one table entry can therefore miss a mutant of the same line. The new capacity case reads every version of each bank, and the early count case puts the woken task in every entry it can reach.

Survivors at the start
----------------------

``make mutants JOBS=3`` (``signoff run signoff/tsu.toml --only mutants -j 3``) at 24a5af7 passed its bars with 27 of 30 caught over all modules (bar 26) and 16 of 20 in control logic (bar 14), with 10 mutants set aside by rule. ``stage_walk`` stuck at 1, a survivor in *Throughput change*, was caught there by the review run. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Survivor
   * - 3
     - ``tsu_wake.sv:410``, early count entry select stuck at 1
   * - 13
     - ``tsu_sram_256x64.sv:11``, bit 1 of the VST bank 1 macro's write data stuck at 0
   * - 19
     - ``tsu.sv:413``, ``releasing == 4'b0`` stuck at 1 in ``STATUS.IDLE`` (new with the IDLE change of 0d84877)
   * - 91
     - ``tsu_map_bank.sv:836``, ``out_pop`` inverted in ``popped_read``, bank 2
   * - 95, 101, 103
     - ``tsu_vst_bank.sv:235``, the full lookup's compare inverted or stuck (banks 3, 3 and 1)

New cases
---------

- capacity, every bank: a version with fifteen consumers and a sixteenth reader, back to back, with the version not ready (the run's first case) and ready (a held reader keeps it mapped), and with zero, one or two empty descriptors between the fifteenth and the sixteenth read. The sixteenth must wait and then be dispatched within 2,000 cycles of the first release.
- capacity, every bank, at the end of the run: ten held readers make the bank crowded, then a write and a held read of every remaining version of the bank (``FILL`` sizes the run to the design's pool), then a probe read of the crowded version, which must be dispatched within 3,000 cycles while the bank is still crowded.
- banks, every bank: two chains of two waiters whose head waits on operand 1 or 3, with 96 fresh rows of the bank written in between, so that the rows go back to the macro and leave the buffer before the walk. Both waiters must be dispatched within 2,000 cycles.
- banks, every bank: a chain whose head completes while a held reader keeps the version. After 96 fresh rows, a task with the head's slot waits on a held producer, and the held reader is released, which retires the version. The waiting task must not be dispatched before its producer completes.
- review, after case 1 on a full map set: the woken task in entries 0 to 6 of the early count table (the stalled write and the reads behind it in the rename queue take the lower entries), and three tasks in the other banks started after the wake and before the load. The woken task must be dispatched within 2,000 cycles of the set's release.

Seen failing on the mutants
---------------------------

We ran each new case file against each survivor in two builds. One is signoff's own mutant bench of the run at 24a5af7 (``bench0/obj/bench`` with ``+signoff_mutant=N``), which reads the case files at run time, and the testbench source is unchanged. The other is a Verilator build, with signoff's bench command line, of a scratch copy of the RTL in ``build/`` with the mutations written in as traced above, each switched on by a plusarg (not committed). With the case files of 24a5af7 every survivor passed the run that now catches it, in both builds. A build of the unchanged RTL passed all twelve runs with the new case files.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Signoff's mutant bench, new cases
     - Scratch copy, new cases
   * - 2
     - banks, retire read
     - ``BENCH FAIL banks: task 3367 dispatched before the completion of its producer 3366 (operand 1)``
     - the same line
   * - 3
     - review, early count entries
     - ``BENCH FAIL review: task 690 not dispatched within 2000 cycles (state 1)``
     - the same line
   * - 13
     - banks, chain heads on operands 1 and 3
     - ``BENCH FAIL banks: task 3334 not dispatched within 2000 cycles (state 1)``
     - the same line
   * - 91
     - capacity, sixteen readers
     - ``BENCH FAIL capacity: task 263 dispatched early``
     - the same line
   * - 95
     - capacity, every version of a crowded bank
     - ``BENCH FAIL capacity: task 2963 not dispatched within 3000 cycles (state 0)``
     - the same line
   * - 101
     - capacity, sixteen readers
     - ``BENCH FAIL capacity: task 370 never ran to its held completion``
     - the same line
   * - 103
     - capacity, every version of a crowded bank
     - ``BENCH FAIL capacity: task 2427 not dispatched within 3000 cycles (state 0)``
     - the same line

The drawn mutants sit in one bank each. We also moved the scratch mutations of ``stage_walk``, the macro write bit, ``popped_read`` and the full compare (on every version row) to each of the four banks in turn. All 20 runs failed in the new banks or capacity cases or, in bank 0, in the first capacity case, for example ``task 3332 dispatched before the completion of its producer 3331`` for ``stage_walk`` in bank 0 and ``task 371 dispatched early`` for ``popped_read`` in bank 3. In bank 0 the run's first capacity case already failed on ``popped_read`` and on the full compare, which is why the drawn bank 2 and bank 3 mutants had survived.

Survivor 19
-----------

Mutant 19 lets ``STATUS.IDLE`` rise as soon as no slot is in flight, before the VST banks have emptied their release queues and got their retire credits back. *Salmon-TSU interface* promises only that ``POOL_FREE`` equals ``VERSIONS`` once ``IDLE`` has been 1 for 64 cycles. We measured it with a scratch copy of ``tsu.sv`` that counts the cycles with no slot in flight and release work left (the tail), and the cycles from the real ``IDLE`` to a full pool (the lag). Over the twelve runs the longest tail was 25 cycles (review) and the longest lag 11 cycles (capacity). A directed burst of 96 frees in one allocator half (a generator sketch outside the repository) gave a tail of 13. So the mutant's ``IDLE`` comes at most about 36 cycles before a full pool, well inside the 64 cycles. No case that we could build within the interface fails on it, and it stays a survivor. A test needs a tighter promise in the interface, for example a full pool within 16 cycles of ``IDLE``, which the RTL met in these runs. That is a question for the interface, not for the bench.

Results
-------

``make bench JOBS=3`` at b8c7d23 passed 16 of 16 items with 425.17 M tasks/s (workload), intake latency 10 cycles and wake latency 9 cycles. Its RTL simulation time was 8.5 s for the twelve runs against the 16 s of ``design.json``. The simulated length of the changed runs grew from 12 to 27 us (capacity), 19 to 21 us (review) and 28 to 31 us (banks), against a watchdog of 150 us.

``make mutants JOBS=3`` at b8c7d23 passed with 29 of 30 caught over all modules and 20 of 20 in control logic, against 27 and 16 at 24a5af7. The draw was the same, because the RTL did not change. Mutant 19 is the one survivor.

.. list-table::
   :header-rows: 1

   * - Mutant
     - 24a5af7
     - b8c7d23
   * - 2
     - caught (review)
     - caught (review)
   * - 3
     - survived
     - caught (review)
   * - 13
     - survived
     - caught (banks)
   * - 19
     - survived
     - survived
   * - 91, 95, 101, 103
     - survived
     - caught (capacity)

``make coverage JOBS=3`` at 881b7fd passed with 100% of lines (1,666) and of branches (532).

Not run: the gate-level bench and the flow. The new cases touch only the case files, so the netlists were not simulated with them.
