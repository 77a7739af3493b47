Salmon-TSU design review
========================

Before any design work the plan was reviewed by working concrete cases through it, for ordinary operation, for limits, errors and mode changes, and for budgets. Each finding was fixed in the plan and carried into the specification. The architecture changes made after the review, and five cases found by a second reading of the plan, have rows of their own below.

A finding is serious when it gives a wrong schedule, a hang, a lost version or a missed target, and moderate when a budget or estimate is off without a functional fault. The cover column names the planned testbench run, Murphi model (message model or pipeline model) or cycle model run. The result column is filled in when the cover has been run.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - O1
     - T1 writes A and T2, two cycles behind it, reads A. T2 is compared in the map before T1's install is written, takes the old ready version and runs before T1. Two writes to one set can also choose the same free way.
     - serious
     - M1 overrides the way data with the posted writes to the same set, newest first, and with the overflow. Every install enters the posted-write buffer or the overflow in M1, so the next operation sees it and a chosen location is taken at once.
     - chains (back-to-back read after write and write after write on one address and on one set), pipeline model
     - chains and review pass
   * - O2
     - T2 finds V1 not ready and writes its push a cycle later, but T1's completion has already read V1's chain head. The walk misses T2, which is not dispatched and keeps its slot for good.
     - serious
     - The ready bit is in the status flops, where the release port acts before the rename port in the same cycle. Pushes and walk reads go through one in-order macro pipeline per bank. A push is therefore on the chain when it is walked, or is not made because the version is already ready.
     - chains (completion-to-rename offset swept over the pipeline), pipeline model
     - chains passes, pipeline model finds no error
   * - O3
     - T1 (long) and T3 (short) both write A and nobody reads V1. T3 completes first, V1 is freed and granted again, and T1's late completion marks the reused version ready and wakes its waiters early.
     - serious
     - Revision A frees a version only when it is ready, its next writer is done and it has no consumers, and tests at each of these events. Revision B also requires the version to be ready.
     - review (write after write with completions reversed and no reader, on both revisions), message model
     - review passes on revision A, message model passes for revision A and gated revision B
   * - O4
     - A VST bank taken from ``version[9:8]`` with a lowest-free pick puts most live versions in banks 0 and 2, and those banks limit the rate to 0.33 tasks per cycle.
     - serious
     - Replaced by change C1. A version comes from the VST bank of its address's map bank, and the address hash spreads the addresses over the four banks.
     - workload (throughput figure), cycle model (accesses per bank)
     - open: workload gives 359 M tasks/s, and the VST row pipeline binds
   * - O5
     - The fakeram has no write mask, so putting the predecessor into a new VST row costs a whole-row write at every write rename, 8 of the 8 VST accesses of a task.
     - serious
     - A plain write keeps its predecessor in its operand entry in the table. A read-write's predecessor sits in the new row, which is held in the row buffer and reaches the macro only when the buffer needs its place.
     - cycle model (VST macro accesses per task), workload
     - open: the VST row pipeline binds (cycle model, bench probe)
   * - L1
     - T reads A and B and writes C, all in one set whose two ways hold A and B. T is a consumer of both, so neither way frees before T completes, and T never gets past rename.
     - serious, deadlock
     - A write may evict any ready version, with or without consumers, and the evicted version is treated as superseded with its next writer done. Each bank has a two-entry overflow for a task's own unready installs.
     - capacity (two reads and a write, three writes and four writes into one set), message model with one-way sets
     - capacity passes, message model finds no error
   * - L2
     - A descriptor names one address twice, for example a write in op0 and a read in op2. The task waits on its own write, or two lanes install the address in both ways.
     - serious
     - Intake merges operands with one address into one operand with the union of their modes, and counts the removed operands in ``OPS_MERGED``.
     - readwrite (every pair of modes on one address, and three and four operands on one address)
     - readwrite passes
   * - L3
     - Two releases free two versions of one allocator half in one cycle and one free is lost for good. Writes that always sit in op0 and op2 take their versions from one half only.
     - serious
     - Each bank has a free FIFO of 4 that takes one free from each status port per cycle and holds the ports when full, and each half reclaims one version per cycle. Grants follow the address's bank (C1), so the operand position no longer picks the half.
     - capacity (paired frees in the two banks of one allocator half), every run ending with ``POOL_FREE`` equal to ``VERSIONS``
     - capacity and review pass, and every run ends with the pool full
   * - L4
     - With every credit spent, ``rst_n`` alone sets the credit count back to 8 while the dispatcher still holds flits. A completion from before the reset whose tag matches a new task releases that task early.
     - serious
     - The dispatcher's credit side and the completion source are reset with ``rst_n``.
     - reset_core (core reset in mid-traffic with the credits spent, and a transfer in the first cycle after it)
     - reset_core passes
   * - L5
     - After ``hresetn`` alone the core side sees the request toggle and writes a register that the fabric never wrote. A four-phase handshake reset on one side only can also return stale data.
     - serious
     - Either reset resets both sides of the crossing. The ``hclk`` side starts a request only when it sees the acknowledge low. A transfer that waits across a core reset is held and carried out after it.
     - reset_fabric and reset_core (each reset alone with an access pending, and an access in the first cycle after it), ahb
     - reset_fabric, reset_core and ahb pass
   * - B1
     - Tasks that write new addresses take two versions each and free none, so the pool is empty after about 512 tasks under either release rule. A scan for idle versions cannot keep up.
     - serious, deadlock
     - Both revisions retire a current version that is ready and has no consumers. The map entry is cleared first and the version is freed after (C5).
     - stream (at least 4 x ``VERSIONS`` tasks of the written-once pattern), message model with retirement, cycle model on both patterns
     - stream passes
   * - B2
     - The plan counted 9,000 flops, but the status bits of 1,024 versions, the allocator and the slot counters alone come to more than 11,000.
     - moderate
     - The flops are estimated again with the status in flops, the centre band is widened, and ``VERSIONS`` is set from the first synthesis count.
     - first synthesis, with its figures in the specification's measured table
     - open: synth-2 has 138,310 cells and 21,704 flops
   * - B3
     - M6 and M8 both run horizontally, so nothing joins them and the M9 pins do not reliably feed the lower grid.
     - serious
     - Sparse M7 straps join M6 and M8, with via cut pitches that the ASAP7 rule deck accepts.
     - grid and IR checks of the first full sign-off run
     - not run: no routed grid yet

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Case that drove it
     - Severity
     - Change
     - Cover
     - Result
   * - C1
     - With versions rotating over the VST banks, one write touched a map bank and up to two other VST banks (old and new version) through a crossbar, and the order of operations on one address had to be kept across banks.
     - moderate
     - A version is taken from the VST bank whose number equals its address's map bank. The two rename and two release lanes feed four independent bank pipelines through queues, the crossbar goes, and per-address order follows from per-bank order. Each allocator half serves two banks, and a bank's pool is ``VERSIONS``/4.
     - pipeline model, cycle model (bank balance), chains, capacity (one bank's pool empty while the others have room)
     - chains and capacity pass, both models find no error
   * - C2
     - A 2-bit consumer count that spills to the VST row makes read renames and releases read and write the bank whenever the count overflows or empties, which the VST budget cannot carry.
     - moderate
     - The consumer count is 4 bits in the status flops. A read of a version that already has 15 consumers waits until one is released. Reads that find a ready version, and read releases, never touch the VST macro.
     - capacity (16 readers of one version), cycle model
     - capacity passes
   * - C3
     - Walking a chain took a table link read for every waiter, the last one included, and the table has no cycle to spare at the required rate (R4).
     - serious
     - The VST row holds the chain head with a has-successor bit, the map location and the read-write predecessor. Links carry the same bit, so the last waiter needs no link read.
     - chains (chains of one, two and many waiters), cycle model (table accesses per task)
     - chains passes
   * - C4
     - A task whose first pair is on a waiter chain can be woken before its second pair is renamed, before its counter is set and before its link is in the table (R1).
     - serious
     - The slot counter starts at zero when the task enters the rename window, may go below zero, and is loaded with the number of pushes at the table write. Links of tasks still in the window are answered from the window.
     - chains (producer completing during the dependent's rename), pipeline model
     - chains and review pass, pipeline model finds no error
   * - C5
     - Freeing a version at retirement loses a read that looked it up just before the free (R2).
     - serious
     - Retirement clears the map entry first. A recheck behind all earlier lookups frees the version only if it has no consumers, and otherwise leaves it as an evicted version that its last release frees.
     - stream, message model, pipeline model
     - stream passes; the models check a clear that reads the entry, not the RTL's clear without a read

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - R1
     - T's op0 and op1 are renamed and pushed on V's chain while op2 and op3 are still in the lanes. V's writer completes and the walk reaches T before T's counter is loaded and before T's link is in the table. The decrement is lost or the walk stops, and T hangs.
     - serious, hang
     - The counter is loaded at the table write and may go below zero before it. Links are served from the rename window while the task is there (C4).
     - chains, pipeline model
     - fixed: review case passes, both models hold
   * - R2
     - A version is retired and freed while a read that found it in the map before the clear has not yet added its consumer. The version is granted again and the read counts on the reused version.
     - serious
     - Clear, then recheck behind the earlier lookups (C5).
     - stream, message model, pipeline model
     - fixed: review case passes, both models hold
   * - R3
     - In revision B a write hit frees the superseded version V at rename and V is granted again. When the next writer completes, its next-writer-done event tests V once more and frees the reused version a second time.
     - serious
     - In revision B the next-writer-done event neither tests nor updates the predecessor. The ECO carries this change.
     - review case R3 on both revisions (a superseded version's last read released while its next writer runs, then the pool filled so that revision B grants the freed version again before the next writer completes, and every line of the bank read again), message model and pipeline model with the revision B rule
     - fixed in the RTL patch of revision B: R3 passes on both revisions and fails on the patch without the gate, and both models fail without the gate and pass with it (row RB1)
   * - R4
     - At one task every two cycles each table half has four cycles per column group per task. The row write, the completion read and one link read per waiter fill the operand group, so a chain that needs one more read slows the rate.
     - serious
     - Has-successor bit on chain heads and links (C3), and the table accesses per task counted in the bank budget.
     - cycle model (table accesses per task), chains
     - fixed for the table, which does not bind; the rate is still open
   * - R5
     - In revision B a write that supersedes an idle version asks for a free on the port that eviction frees also use. When both meet on that port in one cycle, one free is lost and the pool shrinks for good.
     - serious
     - Each VST status port sends at most one free per cycle into the bank's free FIFO, which takes two writes per cycle and holds the ports when it is full.
     - capacity on revision B (frees from both ports of one bank in one cycle), every run ending with ``POOL_FREE`` equal to ``VERSIONS``
     - revision B's free at supersede takes the rename port's free, which eviction frees use too; revision B's capacity and review runs pass and every run ends with ``POOL_FREE`` equal to ``VERSIONS``


Model findings
--------------

The Murphi models found these cases in the contract as first written. Results of the bench are from ``signoff run --only lock,design,bench,mutants`` at commit 0a2dfff, and of the models from ``make model`` at commit e566f69.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Result
   * - M1
     - T1 has a read-write of A and T2 writes A, so T2's predecessor is T1's new version N1. With the VST op FIFO backed up, T1's release queues the row read that carries its predecessor's release, and T2's next-writer-done frees N1 before that read is carried out. The predecessor's consumer is never removed and the pool stays one short.
     - serious in the model, none in the RTL
     - Model: mark N1 retiring until its row read has been carried out, and run the free and retire tests then. RTL: no hold is needed. It frees N1 in the cycle the row read is queued, but a free leaves the row in place and every later op on the row queues behind the read. Two checks in the VST bank assert this.
     - closed: readwrite reaches the case with seven row ops ahead of the read, review case M1 with seven walk reads ahead and a held reader of the predecessor, and both pass with the pool full; the checks were seen failing on three temporary mutations (run record *Late retirements and freed read-write versions*); ``make bench`` at 0d84877
   * - M2
     - Retire credits that hold the release port deadlock with a read held at 15 consumers, whose releases sit behind the held retirement.
     - serious, deadlock
     - The RTL skips a retirement without a credit and retries it with a sweep of the bank's versions.
     - the sweep is not in the models; capacity (16 readers) passes
   * - M3
     - A posted write drains while M1 holds an op on old macro data, and a younger read misses the newer version.
     - serious
     - The RTL replays a held op from M0 with a fresh read.
     - chains and banks pass


Bench findings
--------------

These cases were found by the bench or by a probe of the RTL after the models had run. Results are from ``make bench`` at the commit named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - S1
     - A burst of retirements in one bank outruns its four retire credits, for example eight tasks that each write four new addresses of bank 0 and complete together. The skipped retirements wait for the sweep, up to two passes of ``VPB`` versions, so ``POOL_FREE`` is still short well after ``STATUS.IDLE`` rises (up to 384 cycles in the capacity run) against the 64 cycles of *Salmon-TSU interface*. No version is lost and no schedule changes.
     - moderate
     - ``STATUS.IDLE`` also waits until every VST bank has an empty release and predecessor queue, no retire credit out and no sweep pending.
     - review (case S1, ``POOL_FREE`` read 64 cycles after ``STATUS.IDLE`` is seen), every run's drain
     - fails at 6161cf7 (767), passes at 0d84877


Mutant survivors
----------------

These cases came from mutants that no run caught (run records *Better tests for the surviving mutants*, *A test of STATUS.IDLE for survivor 19* for T5, and *Tests for survivors 16 and 30* for T6 and T7). Each is a fault that the bench could not see, so the fix is a bench case, and the RTL is unchanged. Results are from the runs named in those records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - T1
     - A retire read misses the row buffer and also sends the old chain head as a wake event. The head's slot has since taken a new task that waits on one operand, and the spurious decrement dispatches it before its producer completes.
     - test gap
     - In every bank a chain head's row is pushed out of the buffer by 96 fresh rows, the head's slot takes a task that waits on a held producer, and the last reader's release retires the version.
     - banks
     - fails on the mutant, passes on the RTL
   * - T2
     - The consumer capacity check of a crowded bank misses the fifteenth read that the VST took in the last cycle, or answers full for a version with fewer than 15 consumers. Only bank 0 was tested, and only one version.
     - test gap
     - Sixteen readers back to back in each bank, with the version ready and not ready and the last read zero to two descriptors behind. Every version of each bank is also read while another version of the bank has ten consumers.
     - capacity
     - fails on the mutants, passes on the RTL
   * - T3
     - A row that went back to the macro loses bit 1, the low bit of the chain head's operand. The walk then reads the link of the wrong operand and stops, so the rest of the chain is never woken.
     - test gap
     - In every bank two chains of two waiters, whose head waits on operand 1 and 3, are walked after their rows were written back and pushed out of the buffer.
     - banks
     - fails on the mutant, passes on the RTL
   * - T4
     - A task woken in the rename window keeps its early count in one entry of the table. A later start clears that entry before the task is loaded, and the task waits for good (extends R1 and C4).
     - test gap
     - The woken task is placed in each of the entries 0 to 6 by tasks stuck behind a full map set, and three later tasks start after the wake and before the load.
     - review
     - fails on the mutant, passes on the RTL
   * - T5
     - ``STATUS.IDLE`` rises as soon as no slot is in flight, while the release queues of the VST banks still hold frees. The bench only read ``POOL_FREE`` 64 cycles after ``IDLE``, and the pool is full by then.
     - test gap
     - Plain writes with predecessors in banks 0 and 1 complete in bursts, so allocator half 0 falls behind and the queues still hold frees when the last slot goes idle. ``POOL_FREE`` is read right after the ``STATUS`` read that shows ``IDLE`` and must be full.
     - capacity
     - fails on the mutant, passes on the RTL
   * - T6
     - The hclk side ignores ``core_link_rst`` and leaves its crossing reset with the hclk copy of the core reset. When the first ``clk`` edge after ``rst_n`` rises comes later than that, the core side waits for good for the hclk side's answer, and a transfer held over the reset never completes. Every reset case ran ``clk`` at its rated period.
     - test gap
     - A read starts while ``rst_n`` is low, and the testbench adds 12 ns to the low phase of ``clk`` in which ``rst_n`` rises. The read must complete.
     - reset_core
     - fails on the mutant, passes on the RTL
   * - T7
     - Entry 3 of map bank 1's posted-write buffer leaves with entry 2 when both hold way-1 writes, before it is written, so a later lookup finds the previous version. Installs into empty sets alternate between the ways, so the bench never filled the buffer with way-1 writes.
     - test gap
     - A held writer's four way-1 lines of bank 1 are written again in one task, the buffer drains, and readers of the lines must wait for the second writer after the first completes.
     - banks
     - fails on the mutant, passes on the RTL


Review of the throughput change
-------------------------------

The throughput change (16-row VST row buffer with fresh rows written back last, row reads that bypass it through a read stage, the paired ``REL_W`` and ``REL_NWD`` entry, retire credits with the capacity check in map M1, the drain queue of three tasks, the shared row select, the port priority on a shared row and ``STATUS.IDLE`` waiting for the banks) was reviewed by reading the RTL against the specification, cycle by cycle, for ordering and ownership faults. Each suspect became a case of the review run (review cases T1 to T6 in the generator, not the rows of the same names above) or was traced with an event monitor built beside the bench, which is not part of the repository because the bench may not reach inside the design. Bench results are from ``make bench JOBS=3`` at d15a167 and monitor figures from the same RTL. The run record is *Review of the throughput change* in ``runs/``.

No case failed on the RTL. Four rows were left without a functional fault: V5 and V6 left a statement of the interface or the specification untrue and V8 a wording of the specification, and those texts have since been corrected. V7 was an ordering rule that no run reached. Review case V7 now reaches it, and the hold that it names turned out not to be needed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - V1
     - In a crowded bank a sixteenth read of version B is renamed in the cycle after the fifteenth, while a second version A has twelve held readers. If the lookup or the count of reads on their way is wrong, B's count passes 15 and wraps to 0, and B is freed with consumers. If the lookup never clears, the read replays for good.
     - serious if it failed
     - None needed. M1's registered lookup counts the flops, the output queue and the read that the VST took in the last cycle, and no read passes on a lookup that misses one of them.
     - review (case T1, every bank, and case T6, which reads every version of each bank while it is crowded), monitor (no read takes a count from 15 in any of the 12 runs)
     - holds: the sixteenth read waits for the first release and the seventeenth for the second in every bank
   * - V2
     - Eight tasks of bank 2 complete together and start 32 retirements against 4 credits. Reads of the same versions are renamed 0 to 11 cycles later, so the rename port names the row on which the release port waits for a credit. If the rename port waited behind that port, the credit could never come back through map M0.
     - serious, deadlock, if it failed
     - None needed. The registered credit-wait flag lets the rename port go first after one cycle, and the release port yields.
     - review (case T2 at 12 offsets), monitor (the yield is reached in the review, workload and banks runs)
     - holds: no hang, pool full at every read
   * - V3
     - A ``REL_PRED`` reaches the release port between the two halves of a paired entry. If it named the pair's own P or N, ``REL_NWD(P)`` could meet a freed or reused version.
     - serious if reachable
     - None needed. A ``REL_PRED`` of P would need a second next writer of P, and one of N needs a read-write that read N, which waits for ``REL_W(N)`` and whose own release joins the queue behind ``REL_NWD(P)``. Between the halves only ops on other versions can come.
     - chains and readwrite (monitor: a ``REL_PRED`` taken between halves 2 and 3 times), review (case T3, which does not reach it)
     - holds by reading and in chains and readwrite
   * - V4
     - Case M1 in every bank: a read-write is released after its next writer and after its predecessor's other reader, so its new version is freed as its row read is queued, and the read's ``REL_PRED`` is the last release work. ``POOL_FREE`` is read 64 cycles after ``STATUS.IDLE``.
     - serious if it failed
     - None needed.
     - review (case T4, every bank)
     - holds: ``POOL_FREE`` reads 768
   * - V5
     - In case T4, bank 0, the read-write's ``REL_W(N, 1)`` is carried out at cycle 23,671 and the release queue empties. ``STATUS.IDLE`` (``status_idle``) rises at 23,672 while the row read is at the FIFO head, stays 1 at 23,673 while its ``REL_PRED`` sits in the predecessor queue (``pred_count`` 1), because ``releasing`` uses ``pred_busy``, which rises a cycle after the push. The specification says that the bank reports release work while its predecessor queue holds an op. IDLE falls to 0 at 23,674 when the port takes it, and rises again at 23,675. ``POOL_FREE`` is 767 and full at 23,676. Retirements show the same: the credit comes back when the map takes the clear, and ``STATUS.IDLE`` is 1 for a few cycles while the clear and its recheck are still in the map (135 such cycles in the review run and 3 in the workload run, with ``POOL_FREE`` up to 8 short in them). *Salmon-TSU interface* defines IDLE as no release work left in the banks.
     - low
     - Count ``pred_count`` instead of ``pred_busy``, the read-write row reads in flight and the map's clear queue and rechecks in ``releasing``, or define IDLE by the 64-cycle promise alone. The 64-cycle promise holds, and it holds even without the ``releasing`` term: mutant 19 of ``make mutants`` (that term stuck at 1) survived every run, T4 included, until row T5 of the mutant survivors.
     - monitor on case T4 and on the review, banks, capacity, stream and workload runs. No bench case is possible, because the dip lasts one ``clk`` cycle behind the AHB crossing and the bench may not reach inside the design.
     - fixed (text): *Salmon-TSU interface* now defines ``IDLE`` by the banks' release queues and says that a predecessor release or a map clear can trail it for a few cycles; the 64-cycle rule for ``POOL_FREE`` stands, and mutant 19 is caught by the capacity run (row T5)
   * - V6
     - In the workload run bank 0 created 2,240 fresh rows and wrote back 1,948 rows that were still fresh (banks 1 and 3: 2,130 of 2,240). After warm-up the 16 rows stay valid, because a write-back leaves a clean valid row, so the condition "all 16 rows valid" that allows a fresh row to go back holds in every cycle. Fresh rows are therefore written back in every cycle without a macro read, and the VST macros are busy in 95% of the cycles with a slot in flight (8,858 of 9,315 in bank 0). The specification says that most fresh rows never reach the macro. The rate is not affected (425.17 M tasks/s), because write-backs only take cycles without a read.
     - moderate
     - Write a fresh row back only when no row is clean or empty (no victim), or correct the specification and the macro activity of the power estimate.
     - monitor on the workload and stream runs
     - fixed (RTL): a fresh row now goes back only when no row is clean or empty, because pushes that hit no longer read the macro and the write-backs in those cycles would otherwise clean fresh rows that are then taken as victims before their push (run record *Written-once rate at the VST macro FIFO*); the power estimate takes a fixed power for each macro, which does not change
   * - V7
     - The read stage reads the macro again while its wake or predecessor output is full, and an op at the FIFO head on the stage's row must then wait (``head_blocked``). Only case M1 can put such an op there: the stage holds a read-write's row read, its new version has been freed, granted again, and its new fresh row reaches the head, which could be written back before the stage reads the row again. Over the 12 runs the stage read again once (readwrite, bank 0) and ``head_blocked`` was never 1 with an op at the head. The pipeline model does not reach case M1, so neither the models nor the bench check this rule.
     - low
     - None in the RTL. The case does not need a long hold of the predecessor queue. The row read can wait in the FIFO behind walk reads while N is freed, granted to a writer that waits for the bank's last version and renamed, and the fresh row then joins the FIFO right behind the read. The hold is not what keeps the read right, though. A write-back takes the macro only in a cycle in which the stage does not read again, and the stage finishes in every such cycle, so no row can reach the macro between the stage's first read and its last.
     - review (case V7 and case V7 with a held predecessor queue, every bank, both revisions), monitor
     - closed: in every bank of both revisions the new grant's fresh row waits at the head for two cycles, the first while the stage reads again with the predecessor queue full. The review run fails on a copy of the VST bank whose stage does not read again for a read-write (``POOL_FREE`` 767) and passes on one with ``head_blocked`` tied to 0, as do the other 11 runs (run record *Read stage hold*). The second case keeps the queue full for two cycles behind the fresh row with the free FIFO full, and the review run then fails on a copy whose waiting stage lets a write-back go first and has no hold (``POOL_FREE`` 767 in both revisions). On revision A it passes with either change alone (run record *Review case V7 with a held predecessor queue*). Since fresh rows can go into the row buffer beside the head op (run record *Written-once rate at the VST macro FIFO*), the fresh row still joins the FIFO behind the queued read, but it no longer reaches the head while the stage reads again, and no run of revision A holds an op with ``head_blocked`` (revision B was not traced); the copies above were not run again
   * - V8
     - The specification says that the rename port waits a cycle when both ports name one version. The RTL holds it while the release port is active on that row, which is longer when the release port holds for the free FIFO or for room in the macro FIFO.
     - low
     - Correct the specification. Both holds end without the rename port, because the free FIFO drains to the allocator and the macro FIFO drains through the wake and predecessor outputs, of which the release port serves the predecessor queue first.
     - by reading
     - fixed (text): the specification gives the RTL's hold, and the pipeline model section says that the models leave the longer hold out
   * - V9
     - The mutants of the throughput change's record left alive the full lookup's compare and bit 1 of a VST macro's write data. Each such mutant changes one version or one bit, and no run read every version of a crowded bank, or walked a chain with a successor whose head on operand 1 or 3 came back from the macro. First forms of both cases passed with the mutants on. A read replayed for good stops replaying once its version retires, so T6 probes the map bank while the writers are still held. Writers that retire at once are granted their old versions again and hit their old rows, so the 24 writers of T5 are held to push the chain's row out of the buffer.
     - moderate (test gap)
     - Cases T5 and T6.
     - review (cases T5 and T6)
     - closed: both pass on the RTL and fail with survivors 13, 95 and 103 of ``make mutants`` at 9e02213 switched on


Review of revision B's patch
----------------------------

``eco/revb.patch`` was read against the revision B rule of the specification, cycle by cycle through ``tsu_vst_bank.sv``: both ports' status reads through the pending registers, the row compare and the yield after a credit wait, the three pending writes into one group of status flops, the free FIFO ports, the macro FIFO and read stage behind a freed read-write version, and the map's evictable and current vectors. Each suspect became a bench case or was counted by an event monitor bound into the VST banks of the patched RTL, which is not part of the repository because the bench may not reach inside the design. Bench and model results are from the runs of *Revision B tests and patch review* in ``runs/``. Monitor figures are sums over the four banks and the 12 bench runs on revision B.

No case failed on the patched RTL. The patch was recut against the frozen RTL (RB2) without changing the patched file. RB3 and RB10 left text of the specification untrue, which has been corrected (the frozen VST bank keeps its comment), RB8 costs a release port turn without a loss at the rate, and RB6 shares row V7, which review case V7 covers in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Result
   * - RB1
     - The last read of a superseded version V is released while V's next writer W still runs, so revision B frees V and revision A holds it. Held writers then take every version of V's bank, and V is granted again to a current version that is not ready. If W's completion still set next-writer-done and ran the free test, the reused version would lose its current state and be freed at its own completion without its map clear, and a later read of its line would wait on a free version for good.
     - serious
     - The release port carries out ``REL_NWD`` without a test or an update (``release_ignored``).
     - review case R3 on both revisions, ``vp_b_ungated`` and ``up_b_ungated``
     - holds: R3 passes on both revisions. With the other revision's R3 file, the read after the last read's release gives ``POOL_FREE`` 766 on revision A and 767 on revision B. On the patch without the gate, R3 alone fails because its first read of the bank's lines is never dispatched. ``REL_NWD`` met a version that was current again 5,175 times (monitor).
   * - RB2
     - The patch was cut from the RTL before the throughput change. On the frozen RTL two of its four hunks applied only with fuzz and failed with ``patch --fuzz=0``. The patched file was right, but a fuzzy apply can land a hunk in the wrong place after any later RTL edit, and the ECO is derived from the patched copy.
     - moderate
     - The patch was cut again from the frozen RTL. It applies without fuzz and gives a byte-identical ``tsu_vst_bank.sv``.
     - ``patch --fuzz=0`` on a copy of ``rtl/``, ``cmp`` with the file of the old patch
     - fixed
   * - RB3
     - The specification frees a superseded, ready version without consumers at the rename of the write that supersedes it. In the RTL such a version always has its retirement in flight when the write hit reaches the VST, because the release port event that left it current, ready and without consumers (``REL_W`` with no consumers, or the last ``REL_R``) ran the retire test, or held unchanged for a credit. The rename port only marks it superseded, and the recheck frees it a few cycles later. The same holds for an evicted version.
     - low
     - Correct the specification: revision B frees such a version at the recheck of its retirement. The patch's change to the rename port's free test is still needed for that recheck, where the version stays superseded.
     - monitor: 0 frees on write hits and 0 on evictions, 519 recheck frees of versions superseded during their retirement; chains (writes at every offset from -4 to 12 cycles after a completion)
     - fixed (text, specification only)
   * - RB4
     - An ignored ``REL_NWD(P)`` still reads P's status and writes it back a cycle later, when P may be free or granted again. A stale write-back would undo a newer status write to P.
     - serious if it failed
     - None needed. A rename port operation on P's row in the same cycle is held by the row compare, or the release port yields after a credit wait. A free row takes no other write than a new grant's ``STATUS_NEW``, which meets the written-back word (zero for a free row) in one flop update that ORs them. This relies on ``STATUS_FREE`` being zero.
     - monitor, R3
     - holds: the write-back and a new grant met in one cycle 47 times (workload 30, capacity 6, review 11), always with a zero word
   * - RB5
     - ``REL_PRED(V)`` from a read-write's row read still removes a consumer, sets next-writer-done and tests V in revision B. If V could be freed and granted again before it, the test would reach the reused version.
     - serious if reachable
     - None needed. The read-write holds a consumer on V from its rename until this ``REL_PRED``, and its install superseded V, so V is never current again and next-writer-done changes nothing in revision B's free test.
     - readwrite and review (M1, T3, T4) on revision B, ``vp_b``, ``up_b``
     - holds: 220 frees at ``REL_PRED``, every run passes
   * - RB6
     - A read-write's new version N is freed at ``REL_W(N, 1)`` with the row read that carries ``REL_PRED`` still queued whenever a plain write superseded N before the read-write completed and N has no readers. Revision A needs the next writer to complete first (M1). A new grant of N must queue its fresh row behind the read, and the read stage must hold it while it reads again (V7).
     - serious if it failed
     - None needed, the mechanism of M1.
     - readwrite, review (M1, T4, V7) on revision B, ``up_b`` (cover "row read of a read-write version after its free")
     - holds: 17 such frees. The read stage never read again and no operation waited behind it in those runs. Review case V7, added later, brings both about in every bank (V7).
   * - RB7
     - A retirement is in flight when a write supersedes the version. Revision A frees it at the next writer's ``REL_NWD``, which revision B ignores, so revision B must free it at the recheck, whose entry is no longer cleared.
     - serious if it failed
     - None needed. The recheck runs the rename port's free test, which takes a superseded version in revision B, and every run ends with ``POOL_FREE`` equal to ``VERSIONS``.
     - chains, review and workload on revision B, monitor
     - holds: 519 such recheck frees
   * - RB8
     - ``REL_NWD`` changes nothing in revision B but still takes a release port turn after its pair's ``REL_W``, and holds a rename operation on the same row for a cycle.
     - low
     - None in the ECO. Dropping it in the release lanes would change ``tsu_release``, outside the VST status stage that the ECO may touch.
     - workload on both revisions
     - open: 425.17 M tasks/s on both, the intake's maximum
   * - RB9
     - Map M1 uses evictable bits that can be a cycle or two old (the way lookup of a replayed write, the overflow entries' shared lookup), which is safe only while a mapped version never stops being evictable. Revision B frees versions earlier.
     - serious if it failed
     - None needed. Revision B frees only versions that are no longer current, and a version leaves the map (an install over it in M1, or its retirement's clear) before the VST can free it.
     - capacity, banks and review on revision B
     - holds by reading; the runs pass
   * - RB10
     - The VST bank's comment on the checks and the specification's macro pipeline section say that a read-write's new version is freed with its row read queued when its next writer completed first. In revision B a supersede is enough (RB6). The specification also says that revision B ignores ``REL_NWD``, where the RTL spends a port turn on it (RB8).
     - low
     - Correct the text.
     - by reading
     - fixed in the specification; the comment in the frozen VST bank RTL is unchanged
   * - RB11
     - A later hunk makes revision B's release port hold every operation while the free FIFO has no room for two, as the rename port does, so that its hold and done do not wait for the new free test (the ECO missed setup at SS behind it). A held ``REL_PRED``, a retire that waits for a credit, the yield after it and the rename port's row compare could then wait on each other, and a held op could lose or repeat a free.
     - serious if it failed
     - None needed. The free FIFO drains without either port (one reclaim per allocator half and cycle, alternating between its banks), so ``free_ready`` is low for at most 4 cycles in a row. ``credit_wait`` is set whatever else holds the port, and every effect of a release op is gated by its done, so a held op changes nothing.
     - workload, review, capacity, banks, readwrite, errors, chains and reset_core on revision B with the hunk, monitor
     - holds: bench 16 of 16 at 425.17 M tasks/s, 468 cycles held by the new term alone over seed 1, longest 3 cycles without room, no assertion fired. Open: no run reaches a yield after a credit wait while the FIFO has no room, and the Murphi models do not model this hold
