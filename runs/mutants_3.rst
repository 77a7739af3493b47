A test of STATUS.IDLE for survivor 19
=====================================

Mutant 19 of the mutant draw sets the term ``releasing == 4'b0`` of ``STATUS.IDLE`` (``tsu.sv:413``) to 1, so ``IDLE`` rises as soon as no slot is in flight. *Salmon-TSU interface* (section AHB-Lite registers) defines ``IDLE`` as no slot in flight and the version state banks' release queues empty. The bench only checked the weaker rule that ``POOL_FREE`` equals ``VERSIONS`` 64 cycles after ``IDLE``, and the mutant meets that rule (run record *Better tests for the surviving mutants*, section Survivor 19). We added a case that checks the definition itself. The RTL, the mutant draw and the sign-off configuration are unchanged.

Where the check is made
-----------------------

A check on the banks' own queue state cannot go into the bench. ``signoff help function`` says that the bench does not reach inside the design, and sign-off's design check counts such places (item ``bench/inside``). ``signoff help`` names no define that tells an RTL run from a netlist run either. The check is therefore made at the ports, and it needs no guard for the netlists.

The rule follows from two statements of *Salmon-TSU specification*. A VST bank's release port makes the free test of ``REL_W`` and ``REL_NWD`` and sends a freed version to its bank's free FIFO (section VST status stage), and ``POOL_FREE`` gains one for every free that a FIFO accepts (section Allocator). When the last release work of a case is only such frees, with no retirement and no read-write left, ``IDLE`` at 1 means that every one of them has been counted. The first ``POOL_FREE`` read after the ``STATUS`` read that shows ``IDLE`` must then give ``VERSIONS``. The predecessor release and the retirement's map clear that the interface lets trail ``IDLE`` do not occur in such a case.

The case
--------

The case sits at the end of the capacity run (``release_burst`` in ``model/gen_cases.py``) and is made four times on new lines:

- 16 tasks, held, each write four new lines of map banks 0 and 1, whose versions come from allocator half 0,
- 16 tasks write the same lines again and are held in the burst group,
- 16 more tasks write the lines a third time.

The first and third writers then complete. The third writers' versions retire, and the second writers' versions have their next writer done. When the burst group opens, each release queue entry of a second writer frees two versions in revision A, its own at ``REL_W`` and its predecessor at ``REL_NWD``. Half 0 reclaims one version a cycle, so the release queues of banks 0 and 1 fill and can still hold up to 32 frees when the last slot goes idle. The bench then polls ``STATUS`` and reads ``POOL_FREE`` as soon as ``IDLE`` shows (the bench step ``IDLE_POOL`` with 0 cycles). The four bursts start polling 0, 3, 6 and 9 cycles after the group opens, so the first status read falls at other phases of the drain.

In revision B the predecessors are already freed when the first writers complete, so each entry frees one version, and the same check holds. The bench step took a cycle count before, so only its comment changed.

The first form of the case used read releases alone, one free per queue entry. A monitor bound into ``tsu``, built outside the repository with the bench's Verilator options, showed that with the mutant on ``IDLE`` rose with 13 frees still queued and the pool was full 13 cycles later. Two register reads reach the ``clk`` domain 13 to 14 cycles apart, so the ``POOL_FREE`` read always came too late and that form passed on the mutant. The paired entries of plain writes double the frees in each queue.

Seen failing on the mutant
--------------------------

Signoff's mutant run caught mutant 19 in the capacity run. The line of ``mutants/runs/19.log`` in its output folder::

   BENCH FAIL capacity: step 566: POOL_FREE reads 755 0 cycles after STATUS.IDLE was seen, expected 768 (time 27159.600 ns, clk cycle 23095)

A Verilator build of a scratch copy of ``tsu.sv`` in ``build/`` with the term written as ``1'b1`` (not committed) gave the same line. Signoff's mutant bench with mutant 19 switched on (``+signoff_mutant=19``) passes the capacity run with the case files of 5970bfa, and the same bench without a mutant passes the new case files.

The monitor on the first burst, in ``clk`` cycles:

.. list-table::
   :header-rows: 1

   * - Event
     - RTL
     - Mutant 19
   * - ``IDLE`` rises
     - 23,101
     - 23,075
   * - ``POOL_FREE`` in that cycle
     - 767
     - 741
   * - pool full
     - 23,102
     - 23,102
   * - ``POOL_FREE`` read after the ``STATUS`` read that shows ``IDLE``
     - 768
     - 755 (sampled at 23,089)

The RTL reads 767 in the cycle that ``IDLE`` rises because the pool counter is a register and counts the last free one cycle later.

Results
-------

All runs used 3 threads beside a physical design run on the same machine.

::

   make bench JOBS=3
   PASS  bench        16 of 16 items passed, 119 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

   make mutants JOBS=3
   PASS  mutants      2 of 2 items passed, 724 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

   make coverage JOBS=3
   PASS  coverage     3 of 3 items passed, 151 s

   make revb-bench JOBS=3
   PASS  bench        16 of 16 items passed, 139 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

The figures before the case are from ``make bench JOBS=3`` at 5970bfa and, for coverage and mutants, from run v7-1 (run record *Read stage hold*) on the same RTL and the same draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the case (02c0872)
   * - bench, revision A
     - 16 of 16, 425.17 M tasks/s, intake 10 and wake 9 cycles
     - 16 of 16, 425.17 M tasks/s, intake 10 and wake 9 cycles
   * - bench, revision B
     - 16 of 16, 425.17 M tasks/s (v7-1)
     - 16 of 16, 425.17 M tasks/s, intake 10 and wake 9 cycles
   * - capacity run
     - 2,964 tasks, 27 us
     - 3,156 tasks, 30 us
   * - mutants, all modules
     - 29 of 30
     - 30 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
   * - mutant 19
     - survived
     - caught (capacity)
   * - coverage, lines and branches
     - 100 % (1,670) and 100 % (532)
     - 100 % (1,670) and 100 % (532)

The simulation time of the twelve runs (``rtl_simulation_s``) was 20.7 s on the loaded machine, against 16 s in ``design.json``, and the capacity run alone took 4.0 s against 3.4 s before. ``eco/revb.patch`` touches only ``tsu_vst_bank.sv`` and still applies.

Not run
-------

- The gate-level bench. The check uses the ports only, so it will also run on the netlists, but no netlist was built or simulated here, and the flow was not run.
- Mutants and coverage on revision B.
- The few cycles in which the interface lets a predecessor release or a retirement's map clear trail ``IDLE`` are not tested by this case.
