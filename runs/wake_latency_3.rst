Wake latency behind the producer's own reads
============================================

A dependent must be offered within 9 cycles of its last input's completion without contention (*Salmon-TSU interface*, Dispatch). The latency run had no producer that reads, and a producer whose reads were released ahead of the write that the dependent waits on cost the dependent one or two cycles.

Cause
-----

The release lanes sent a completion's operations two a cycle in operand order. A write behind two other used operands reached its VST release queue a cycle after them, and a read of the write's own VST bank queued ahead of it, so the release port carried out the read first and the walk a cycle later. When that read left its version current, ready and without consumers, the port also queued the version's retire row read into the macro FIFO, and the walk then joined a FIFO that was not empty. The release port reads the walk's row early only into an empty FIFO (*Wake latency after the producer's row has left the row buffer*), so a walk whose row had left the row buffer missed at the head and finished in the read stage, a second cycle later.

Fix
---

The lane pick of ``tsu_release`` takes a completion's writes first and then its reads, each in operand order. A write that a dependent waits on is therefore in its release queue ahead of every read of the same completion, and with at most two versions made ready, in different VST banks, both writes leave in the first lane cycle. Its walk is then the first operation of the completion in its bank and joins an empty FIFO, so the early read covers it. The order of a read and a write of one version no longer follows operand order, so the message model now pushes a completion's writes ahead of its reads as well, and the cycle model has the order as ``--writes-first``.

Case
----

The latency run in ``model/gen_cases.py`` gained two groups, at both revisions. Each producer waits on a held task that writes the versions it reads, and that task's completion is not sampled. The dependent is {read a, write c}.

- For each map bank k as a's bank: producer {read b, read e, write a, write f} with b, e and f in the three other banks; {read b, read e, read f, write a}; {read x0, read y0, write a, write y1} with x0 in bank k and y0 and y1 in bank k+2; and as controls {read b, write a}, {read x0, write a} and {write a, read x0}, x0 in bank k.
- For a in banks 0 and 3: {read x0, write a} and {write a, read x0}, with x0 in bank k, after 40 pairs of {write x, write y} and {read x, read y} in bank k, once with readers that complete at once and once with readers held until all 80 versions are in, then 1,000 quiet cycles.

Results
-------

``make bench JOBS=12`` with the new cases, on the RTL of c3cb966 (``rtl/tsu_release.sv`` restored from it) and on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Producer
     - c3cb966
     - Mended
   * - {read b, read e, write a, write f}, {read b, read e, read f, write a}, {read x0, read y0, write a, write y1}
     - 10 cycles
     - 9 cycles
   * - {read x0, write a}, x0 in a's bank
     - 10 cycles
     - 9 cycles
   * - the same after 80 versions, readers held
     - 11 cycles
     - 9 cycles
   * - the same after 80 versions, readers completed at once
     - 10 cycles
     - 9 cycles
   * - {read b, write a}, {write a, read x0}, with and without the 80 versions
     - 9 cycles
     - 9 cycles

On c3cb966's RTL the run ends with::

   BENCH FAIL latency: wake latency 10 cycles, limit 9 (time 40457.928 ns, clk cycle 34403), after: latency samples: 65 intake, worst task 33; 46 wake, worst task 55

which is the first failing sample; the held-reader cases read 11 (tasks 293 and 625). On the mended RTL the bench passes 16 of 16 items with 50 wake samples, all at or under 9 cycles, intake latency 10 and 425.17 M tasks/s, and ``make revb-bench`` passes 16 of 16 with the same figures.

At 1,024 versions and 15 credits a scratch copy of the RTL and bench with the two parameters set, and the latency case regenerated with ``--versions 1024 --credits 15``, failed on c3cb966's ``tsu_release`` (``BENCH FAIL latency: wake latency 11 cycles, limit 9``) and passed on the mended one (intake 10, wake 9). That copy is not committed.

On the mended RTL:

- ``make coverage``: 3 of 3 items pass, lines 100% (1,731 of 1,731) and branches 100% (553 of 553),
- ``make mutants JOBS=6``: 30 of 30 caught, control 20 of 20,
- ``make check-assertions``: ``CHECK assertions PASS 12 of 12 runs passed with the RTL's assertions on``,
- ``make model-murphi`` with the message model's new order: all sixteen variants give their expected result, and ``python3 model/cycle_model.py --suite`` gives the reference patterns 0.5 tasks per cycle at every lag, with the random rows within the ranges of the specification's table.

The rate draws of ``model/rate_draws.py`` (method of *Rate draws on the current RTL*, benches built without sign-off's probe module) over seeds 1 to 200 read 425.17 M tasks/s and PASS in all 600 windows, both at 768 versions with 8 credits and at 1,024 versions with 15 credits (the scratch copy above). Seeds 201 to 1000 were not drawn on this RTL.
