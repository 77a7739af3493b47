Salmon-TSU specification
========================

The task scheduling unit (TSU) sits between the runtime that issues tasks and the dispatcher of one 16-core cluster. It takes task descriptors in program order, renames every written operand to a fresh version, holds each task until the versions it reads have been written, and offers ready tasks to the dispatcher. The cores send a completion for each task they finish, and the completion releases the task's versions. The die carries eight TSUs, one per cluster.

The block is built flat in ASAP7 at 850 MHz as the single level ``tsu`` with top module ``tsu``. It holds 22 SRAM macros and about 50,000 standard cells. Revision A ships the base release rule. Revision B is a functional ECO on the routed revision A database that frees versions earlier.

The ports, the descriptor, completion and dispatch formats and the registers are specified in *Salmon-TSU interface* and are not repeated here.

Versions
--------

A version is a scheduling token, not storage. The runtime places each written value itself and the TSU only orders the tasks, so a version needs no data, only its state. This is the idea of version numbers in *Roko: Balancing Performance and Usability in Coarse-Grain Parallelization* (section 4.1, An Overview of Versioning), where a task may touch a location only once the location's version matches the one the task was given. We give each write a version of its own instead of a number range per location, which removes write-after-read and write-after-write ordering in the way a renaming control processor does (*MLCA control processor, supplementary material*, section 1.2, Breaking false dependences). A task then waits only on true dependences.

Renaming works operand by operand:

- A read looks up the current version of its address in the rename map and adds itself as a consumer. If the version is not ready, the operand is pushed on the version's waiter chain and the task's pending count goes up by one.
- A write takes a new version from the pool and installs it in the map as the address's current version. The version it replaces is superseded, and the write keeps it as its predecessor.
- A read-write does both. The new version's predecessor is the version it read.
- A read that finds no version in the map has nothing to wait for.

A task whose pending count is zero once all its operands are renamed is ready. When a task completes, each version it wrote becomes ready and its waiter chain is walked. The slot count of each waiter drops by one, and a slot that reaches zero is offered for dispatch. Each read of the task removes one consumer from the version it read.

A version returns to the pool once nothing can wait on it or read it again. The release rules below say when that is.

Release rules
-------------

Each version carries the state below. All of it is held in flops in the version state table (VST).

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
     - Cleared when
   * - ``alloc``
     - allocated
     - a new write is renamed to the version
     - the version is freed
   * - ``ready``
     - ready
     - the version's own writer completes
     - a new write is renamed to the version
   * - ``cur``
     - current
     - the version is installed in the map
     - a write supersedes it, it is evicted, or its retirement clears the map entry
   * - ``nwd``
     - next writer done
     - its next writer completes (revision A), it is evicted, or its retirement clears the map entry
     - a new write is renamed to the version
   * - ``cnt[3:0]``
     - consumers
     - a read is renamed to it (plus one)
     - a read of it is released (minus one)
   * - ``wt``
     - waiters
     - an operand is pushed on its waiter chain
     - a new write is renamed to the version
   * - ``ret``
     - retiring
     - a retirement starts
     - the retirement's recheck arrives

Revision A
~~~~~~~~~~

Revision A frees a version when it is allocated, ready, not current, its next writer is done, it has no consumers and no retirement is in flight. The test is made at each event that sets one of these conditions. A version is not freed before its writer has completed, even when the next writer of the address completes first, because the late completion would otherwise mark a reused version ready and wake its waiters early.

This is the rule of the control processor's resource allocator, which releases a physical register at the retirement of the next task that writes the same register, so that releases happen out of order (*MLCA control processor, supplementary material*, section 2, Resource Allocator Details).

Revision B
~~~~~~~~~~

Revision B frees a version when it is allocated, ready, not current, has no consumers and no retirement is in flight. The next writer's completion no longer matters. A ready version without consumers that is still current always has its retirement in flight, because the release that left it so also ran the retire test. The write that supersedes it therefore only marks it, and the recheck at the end of that retirement frees it, a few cycles after the supersede and long before the next writer completes.

In revision B the next writer's completion neither tests nor updates its predecessor. By then the predecessor may already be free and granted again, and a test would free the reused version a second time.

In revision B the release port judges the free FIFO's room from the operation alone, as the rename port does, and holds any operation while the FIFO has no room for two. Its free test now needs the life read from the status, which comes late in the cycle, and the hold and the done fan out to the release queues and the row pipeline, so they must not wait for that test. The FIFO drains without either port, one entry at least every second cycle, so this hold cannot deadlock.

The ECO touches only the free test in the VST status stage, the release port's hold for the free FIFO, the free test made on a write hit at rename, and the handling of the next-writer-done event. The rename port already sends frees into the free FIFO for evictions, so no new allocator input is needed.

Retirement
~~~~~~~~~~

Both revisions retire a version that is current and ready and has no consumers. Without this, addresses that are written once and never again would hold their versions forever, and the pool would be empty after about ``VERSIONS``/2 tasks of the written-once workload.

Retirement clears first and frees after:

- The VST sets ``ret`` and reads the version's map location from its row.
- The map clears the entry at that location if it still holds the version.
- A recheck then returns to the VST behind every lookup that entered the map before the clear. If the entry was cleared, the version becomes not current with its next writer done. The free test is made again.

A read that found the version before the clear has already added its consumer when the recheck arrives, so the version stays allocated until that read is released. If the entry no longer held the version, a write or an eviction has superseded it in the meantime and the normal rules free it.

Eviction and overflow
~~~~~~~~~~~~~~~~~~~~~

A write that misses in the map installs its new version at the first of these locations in its set:

#. an invalid way, way 0 first,
#. a way whose version is evictable, that is allocated and ready, with or without consumers,
#. an invalid entry of the bank's two-entry overflow,
#. an overflow entry whose version is evictable.

An evicted version is treated as superseded with its next writer done, so its last release frees it. When no location can be taken, the write waits and is retried until one of the versions in the set or the overflow becomes ready. All of those versions belong to older tasks, so the wait needs nothing younger. The overflow also holds a task's own unready installs, so a descriptor whose operands fill one set never waits on itself.

Capacity and errors
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - At the limit
   * - tasks in flight
     - 512 slots, ``task_id[8:0]``
     - intake holds a descriptor whose slot is still busy, until that slot's completion has been released
   * - rename window
     - 8 tasks
     - the rename stage takes no new task
   * - versions
     - ``VERSIONS``, of which ``VERSIONS``/4 in each bank
     - a write waits for a grant from its own bank
   * - consumers of one version
     - 15
     - a read of a version that already has 15 consumers is replayed in map M1 until one is released
   * - locations for one set
     - 2 ways, plus 2 overflow entries shared by the bank
     - a write waits while every location holds an unready version
   * - operands per descriptor
     - 4
     - operands that name one address are merged at intake into one operand with the union of their modes

Completions are checked against the slot state as *Salmon-TSU interface* describes. A dropped completion is counted, the first one after the log was cleared is logged, and nothing else changes.

Resets
------

The two clock domains are reset separately, and a reset of one leaves the other running.

- ``rst_n`` resets the whole core domain. Tasks in flight are dropped, counters clear, the credit count returns to ``DSP_CREDITS`` and the map is cleared over the next 256 cycles. The core reset also covers both cluster links. The dispatcher's credit side and the completion source are reset with ``rst_n``, so that no credit or completion from before the reset can arrive after it.
- ``hresetn`` resets the AHB subordinate only. The registers are in the core domain and keep their values.
- Both sides of the clock-domain crossing are reset when either reset is asserted. Each side takes the other domain's reset through its own synchronizer. The fabric side also takes ``rst_n`` through a synchronizer of its own in ``hclk`` (see AHB crossing and registers).

Every reset is asserted asynchronously and released through a two-stage synchronizer. The flops behind ``in_ready``, ``cpl_ready`` and ``dsp_valid`` are cleared asynchronously by ``rst``, so that all three are low at the first ``clk`` edge after ``rst_n`` falls. Every other flop that is reset has a synchronous reset. No cluster link accepts a transfer while the logic behind it is in reset or while the map is being cleared. The AHB-Lite port serves transfers during the clear.

Control registers are reset, and most data registers are not. After a reset no control output may depend on a register without reset, even through logic that would cancel its value, because the four-state check of the netlist cannot resolve such logic.

.. list-table::
   :header-rows: 1

   * - Registers
     - Reset
   * - each queue's count, pointers and entry valid bits, and the valid bit and state of every pipeline stage and handshake
     - yes
   * - version status flops, allocator words and summaries, slot busy and ready bits
     - yes, to free and idle
   * - credit count, CSR registers and counters
     - yes
   * - op valid bits of the release drain entries
     - yes, because the lane pick reads them while the drain queue is empty
   * - data fields of queue entries, row buffers, posted writes and pipeline data registers
     - no, read only under a valid bit that is reset
   * - macro read data
     - not a register, used only under a read-valid flop that is reset

Reference workloads
-------------------

Throughput is planned and measured on one task mix with two address patterns. Task ``i`` has consecutive task ID ``T0 + i`` and four operands:

.. list-table::
   :header-rows: 1

   * - Operand
     - Mode
     - Address
   * - op0
     - read
     - x(i-24)
   * - op1
     - read
     - y(i-24)
   * - op2
     - write
     - x(i)
   * - op3
     - write
     - y(i)

Tasks 0 to 23 have no reads (op0 and op1 unused).

.. list-table::
   :header-rows: 1

   * - Pattern
     - x(j)
     - y(j)
   * - recurring
     - 0x0100_0000 + 64 * (j mod 64)
     - 0x0800_0000 + 64 * (j mod 64)
   * - written once
     - 0x0100_0000 + 64 * j
     - 0x0800_0000 + 64 * j

The cluster behind the dispatch link has 16 cores. The dispatcher returns a credit when it hands a flit to an idle core, and a core runs each task for a time drawn uniformly from 4 to 44 cycles before it sends the completion. Descriptors are offered every cycle.

Under the address hash below, x(j) falls in bank ``(j xor j/1024) mod 4`` and y(j) in that bank xor 2, which is ``j mod 4`` and ``(j mod 4) xor 2`` for the recurring pattern and for j below 1024. Every task therefore uses two banks, with two operands in each, and consecutive tasks rotate through the four banks. The recurring pattern uses 128 addresses in 128 different sets. The written-once pattern puts at most two addresses in one set within any 256 consecutive tasks.

The target is one task every two cycles, 425 million tasks per second, on both patterns.

Microarchitecture
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
   * - ``tsu_intake``
     - ``u_intake``
     - descriptor FIFO, slot check, operand merge, address hash
   * - ``tsu_rename``
     - ``u_rename``
     - two rename lanes and the rename window
   * - ``tsu_map``
     - ``u_map``
     - four map banks, each with two 256x64 ways, queues, posted-write buffer and overflow
   * - ``tsu_vst``
     - ``u_vst``
     - four VST banks, each with the version status flops, two issue ports and a macro pipeline on one 256x64 macro
   * - ``tsu_alloc``
     - ``u_alloc``
     - two allocator halves with two-level bitmaps
   * - ``tsu_optable``
     - ``u_optable``
     - operand and task ID tables, ten 256x32 macros in two slot halves
   * - ``tsu_release``
     - ``u_release``
     - completion check and two release lanes
   * - ``tsu_wake``
     - ``u_wake``
     - waiter-chain walk, per-slot state and counters, ready pick
   * - ``tsu_dispatch``
     - ``u_dispatch``
     - task ID read, flit register, credit counter
   * - ``tsu_ahb``, ``tsu_csr``
     - ``u_ahb``, ``u_csr``
     - AHB-Lite subordinate in ``hclk``, registers in ``clk``, handshake crossing
   * - ``tsu_reset_sync``
     - ``u_core_reset``, ``u_fabric_reset``, ``u_core_reset_hclk``
     - reset synchronizers, the last one taking ``rst_n`` into ``hclk``

SRAMs, clock gates and synchronizers are used only through the wrappers ``tsu_sram_256x64``, ``tsu_sram_256x32``, ``tsu_clock_gate`` and ``tsu_sync``. Each SRAM wrapper holds the macro as ``u_macro``. Read data is valid in the cycle after the read and is undefined in any later cycle, so the reader registers what it needs in that cycle. The macros have no write mask.

Shared widths are in the package ``tsu_pkg``.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``SLOT_W``
     - 9
     - slot number
   * - ``VER_W``
     - 10
     - version number
   * - ``TAG_W``
     - 32
     - map tag
   * - ``SET_W``
     - 8
     - map set
   * - ``ADDR_W``
     - 42
     - operand address
   * - ``TASK_W``
     - 48
     - task ID
   * - ``WIN``, ``WIN_W``
     - 8, 3
     - rename window entries and index
   * - ``LINK_W``
     - 13
     - waiter link
   * - ``ENTRY_W``
     - 24
     - operand entry in the table

Banks
~~~~~

A version is ``v[9:0] = {row[7:0], bank[1:0]}`` with ``row`` below ``VPB = VERSIONS/4``. A version is always taken from the VST bank whose number equals the map bank of the address it is installed for. All operands of one address therefore touch one map bank and the VST bank of the same number, and the four bank pairs work independently. The order of the operations on one address follows from the order inside its bank, which takes its operands strictly in rename order.

Address hash
~~~~~~~~~~~~

The hash folds the line address into ten bits and keeps the rest as the tag::

   idx[9:0]  = addr[15:6] ^ addr[25:16] ^ addr[35:26] ^ {4'b0, addr[41:36]}
   bank      = idx[1:0]
   set       = idx[9:2]
   tag[31:0] = {addr[41:16], addr[5:0]}

The hash can be inverted, because ``addr[15:6]`` follows from ``idx`` and the tag. Two addresses are therefore equal exactly when bank, set and tag are equal, and the map keeps no more than the tag.

Intake
~~~~~~

A two-entry descriptor FIFO sits behind ``in_desc``. ``in_ready`` comes from a register and is high when the FIFO will have room in the next cycle, ``CTRL.INTAKE_EN`` is 1, the map is not being cleared and the core domain is out of reset.

The head stage works on the oldest descriptor:

- It checks that the slot is free. A slot is busy while its state in ``tsu_wake`` is not idle, and also when it equals the slot of the task in the rename stage, which ``tsu_wake`` has not yet marked. The head stage holds while the slot is busy.
- It merges used operands with equal addresses, using six 42-bit compares. The union of the modes goes to the lowest-numbered operand and the others become unused. The number of removed operands is counted in ``OPS_MERGED``.
- It hashes each operand.

The result goes to ``tsu_rename`` in a register with valid and ready.

Rename and the rename window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rename window has eight entries. A task enters when an entry is free. The entry keeps the slot, ``task_id[47:9]`` and the modes, and ``tsu_wake`` marks the slot pending with its counter at zero and not loaded.

Two lanes then send the task's used operands to the rename queues of their map banks, in the order op0 to op3, two per cycle. A task with three or four used operands takes two cycles and one with one or two takes one. A pair is sent only when both target queues have room, and one queue can take two operands in a cycle. A cycle in which a task waits in the rename stage and no operand moves is counted as a lane stall.

The slot start reaches ``tsu_wake`` and ``tsu_release`` one cycle after the task enters the window, from a register. The slot is not yet busy in that cycle, so ``tsu_intake`` compares its head slot with the start as well as with the task ahead. A task without operands can be loaded in the cycle of its own start, and it then takes no early-count entry in ``tsu_wake``. Each map bank keeps registered room-for-one and room-for-two flags, which already count the pushes and the pop of the cycle, so the lane pick starts at flops.

Each VST bank returns a result for every operand and, for an operand that was pushed on a waiter chain, its link one or more cycles later. An operand is done when its result arrived without a push, or when both its result and its link arrived. When all used operands of an entry are done, the entry is written to the table and leaves the window in the same cycle. Entries may leave in any order. In that cycle the slot's counter is loaded with the number of pushed operands, and the task ID is offered to ``tsu_dispatch`` as a bypass.

The window also answers link lookups from the wake walk in the same cycle. A waiter whose task is still in the window is served from the entry, and otherwise the table already holds its row.

Map
~~~

Each of the four map banks has:

- a rename queue of 8 operands, written two at a time,
- a clear queue of 4 retirement clears from the VST,
- two way macros (``u_way0``, ``u_way1``, 256x64 each),
- a posted-write buffer of 4 writes,
- an overflow of 2 entries in flops,
- an output queue towards the VST with a one-hot head pointer, so that the operation offered to the VST is an AND-OR of flops.

.. list-table::
   :header-rows: 1

   * - Map entry bits
     - Field
   * - 63:43
     - zero
   * - 42
     - valid
   * - 41:10
     - tag
   * - 9:0
     - version

A location is ``loc[9:0] = {set[7:0], sel[1:0]}``, where ``sel`` is 0 for way 0, 1 for way 1 and 2 or 3 for the two overflow entries.

After a reset the map writes zero to every set of both ways in all banks at once, which takes 256 cycles. ``STATUS.CLEARING`` is 1 and intake and completion are held meanwhile.

The map pipeline has two stages:

- **M0** picks the next operation, a clear from the clear queue first and otherwise the head of the rename queue, and reads both ways at its set. A posted write goes to its way in a cycle in which M0 reads nothing. When the posted-write buffer is full, M0 waits a cycle.
- **M1** receives the way data and overrides it with posted writes to the same set and way, newest first. It compares the tag against both ways and the overflow. At most one location hits.

M1 then acts on the operation:

- A read returns the hit version, or none.
- A write or read-write takes the bank's version grant. On a hit it installs the tag with the new version at the hit location and returns the old version as the predecessor. On a miss it installs at the location chosen by the eviction rule and returns any evicted version. Without a location or a grant the operation is replayed from M0. Clears may pass it, and rename operands behind it may not.
- A clear of version V at a location writes the entry invalid if it is valid and holds V. It continues to the VST as a recheck that says whether the entry was cleared.

Every install goes to the posted-write buffer or the overflow in M1, so the next operation's M1 already sees it and no location is chosen twice. The map sends one operation per cycle to the VST rename port of the same bank and holds while that port is busy. Evictions are counted in ``EVICTIONS``.

The consumer capacity is checked in M1, so the VST rename port never waits for a release. A read or read-write that hits version V is checked with two signals from the VST bank of the same number:

- ``crowded``, which is 1 while the bank has a version with at least 10 consumers. The bank keeps a count of such versions, which the rename port raises when a read takes a count from 9 to 10 and the release port lowers when it takes one from 10 to 9, each one cycle later.
- ``full``, the answer to a lookup of the row that M1 names (``full_row``): 1 when that version's ``cnt`` in the status flops is 15.

While ``crowded`` is 0 the operation goes on. The bank registers each step of its count before adding it, to keep the status read off the counter. At most five reads of one version can be on their way to its count beyond what ``crowded`` saw (the operation in M1, three in the output queue, of which the head may be in the VST rename port, and one in the step register), so the count stays at 14 or below. While ``crowded`` is 1, an operation that is not a replay is replayed once. M1 registers the hit version at every operation, names its row to the VST, and in every following cycle registers the answer ORed with whether a read or read-write of V is in the output queue or was taken by the VST rename port in the last cycle (whose status write the flops do not hold yet). On the replay the operation goes on when that register is 0 and is replayed again otherwise. A replay that no longer hits needs no check. Only clears pass a replayed operation, and a clear can only invalidate the entry, so the registered lookup still names the hit version.

VST status stage
~~~~~~~~~~~~~~~~

Each VST bank keeps the status bits of its ``VPB`` versions in flops. After a reset all bits are zero, which means all versions are free. Two ports act on the bits in each cycle. The release port goes first. When both name one version, the rename port is held for as long as the release port is active on that row, which is one cycle unless the release port itself holds for room in the free FIFO or the macro FIFO, and then sees the release port's result. Both of those holds drain without the rename port. The exception is the cycle after one in which the release port held for want of a retire credit (a registered flag): then the rename port goes first and the release port waits, so a release port that waits for a credit cannot hold the rename port.

The rename port takes the operations of its map bank:

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
     - Result to the window
   * - read of V
     - ``cnt[V]`` plus one (map M1 has made sure that it is below 15). If V is not ready, ``wt[V]`` is set and a push of the waiter goes to the macro pipeline.
     - read entry with V, pushed if V was not ready
   * - read, no version
     - none
     - empty read entry, not pushed
   * - write of N, predecessor V
     - N allocated, not ready, current, other bits clear, its new row into the row buffer. ``cur[V]`` cleared. An evicted E is made not current with ``nwd`` set and tested for a free.
     - write entry with N and predecessor V
   * - read-write of N, reading V
     - the read part as for a read, the write part as for a write with the new row's predecessor set to V
     - read-write entry with N, pushed as the read part
   * - recheck of V
     - ``ret[V]`` cleared. If the entry was cleared, ``cur[V]`` cleared and ``nwd[V]`` set. Free test on V.
     - none

In revision A a write hit makes no free test on its predecessor. In revision B it does, and the test also holds at the recheck, where the version stays superseded.

The release port takes operations from the bank's release queue (8 entries, written two at a time by ``tsu_release``) and from a two-entry predecessor queue fed by the macro pipeline. The predecessor queue goes first in every cycle. A plain write with a predecessor is one queue entry, ``REL_W(N, 0)`` paired with ``REL_NWD(P)``. The port carries out ``REL_W(N, 0)`` first and turns the entry into ``REL_NWD(P)``, which it carries out at its next turn on the release queue before the entry leaves. A ``REL_PRED`` from the predecessor queue can come between the two.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
   * - ``REL_R(V)``
     - ``cnt[V]`` minus one, then the free test on V, and otherwise the retire test
   * - ``REL_W(N, rw)``
     - ``ready[N]`` set. If N has waiters, if ``rw`` is set or if the retire test passes, a row read goes to the macro pipeline with the walk, retire and read-write flags as they apply. Free test on N.
   * - ``REL_NWD(P)``
     - ``nwd[P]`` set, free test on P. In revision B the operation still takes its turn on the port and writes P's status back unchanged, but neither tests nor sets anything.
   * - ``REL_PRED(V)``
     - ``cnt[V]`` minus one, ``nwd[V]`` set, free test on V

The two tests, for revision A:

- **Free test on X** passes when ``alloc & ready & nwd & !cur & !ret & cnt == 0``. X is then freed and sent to the bank's free FIFO. Its row stays in the row buffer until it is taken as a victim. Revision B leaves ``nwd`` out of the test.
- **Retire test on X** passes when ``alloc & ready & cur & !ret & cnt == 0``. It sets ``ret[X]`` and sends a row read with the retire flag to the macro pipeline.

A retirement needs a retire credit. Each bank has 4, one for each entry of its clear queue. A credit is taken when the retire test sets ``ret`` and returned when the map's clear queue takes the clear from the bank's own clear queue (4 entries), so that queue always has room. When the retire test passes and no credit is left, the release port holds the operation and changes nothing until a credit comes back. The hold cannot deadlock, because the credits come back through map M0, which needs only room in the output queue, and the rename port that drains that queue waits for a holding release port for one cycle at most (the consumer capacity is checked in map M1).

Each port sends at most one operation to the macro pipeline and at most one free to the free FIFO in a cycle. When either cannot take it, the port holds. The rename port judges this from the operation's kind alone (and in revision B the release port does so for the free FIFO), so that the map's ready does not wait for the status read: it holds any operation while the free FIFO has no room for two, a read or write while the macro FIFO has no room for two, and a read-write while it has no room for three. The bank exports ``evictable = alloc & ready`` for its versions to the map, and ``crowded`` and the ``full`` lookup for map M1.

The bank reports release work while its release queue holds an op, its predecessor queue's busy flag is set or a retire credit is out, and ``STATUS.IDLE`` stays 0 until no bank reports any. The busy flag rises a cycle after a push, and a retire credit comes back when the map takes the clear, so ``STATUS.IDLE`` can be 1 for a few cycles while a predecessor release or a map clear and its recheck are still on their way (row V5 of the design review). ``POOL_FREE`` is still full within 64 cycles of ``STATUS.IDLE``.

VST macro pipeline and row buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each VST bank has one 256x64 macro. Its row for a version holds the waiter-chain head, the map location and the read-write predecessor.

.. list-table::
   :header-rows: 1

   * - VST row field
     - Width
   * - ``head_valid``
     - 1
   * - ``head_slot``
     - 9
   * - ``head_op``
     - 2
   * - ``head_next``
     - 1
   * - ``loc``
     - 10
   * - ``pred_valid``
     - 1
   * - ``pred_row``
     - 8

The predecessor of a read-write is a version of the same address and therefore of the same bank, so only its row is kept. The remaining 32 bits of the macro row are unused and are neither stored nor read. The first four fields form a link, the same 13-bit format as a waiter link in the table.

Operations from both ports enter a FIFO of 8 and are carried out in order, at most one per cycle. There are three kinds: a fresh row (the new version's row from a write's rename), a push and a row read. A row buffer of 16 rows is looked up first. Each row has these bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - ``valid``
     - the row holds a version's row
   * - ``dirty``
     - the row differs from the macro
   * - ``fresh``
     - the version is not ready and has no waiter
   * - index, 8 bits
     - the row number in the macro
   * - row, 32 bits
     - the fields above

The operation at the head of the FIFO is carried out as follows:

- A fresh row needs no read. It overwrites its row on a hit and otherwise takes a victim, and the row becomes valid, dirty and fresh. It waits while there is no victim.
- A push that hits updates its row in the buffer. A push that misses reads the macro into a victim in the cycle after its lookup and is carried out in the cycle after that from the macro data, so it spends three cycles at the head. The row is dirty and no longer fresh.
- A row read that hits is carried out from the buffer. A row read whose row the macro read in the last cycle is carried out from the macro data in the same way when it misses. Any other row read that misses bypasses the buffer: it reads the macro, leaves the FIFO in that cycle and is carried out in the next cycle from the macro data by the read stage, without taking a victim or writing the buffer.

A fresh row takes a turn at the head only when it cannot go straight into the buffer. In the cycle in which it would join the FIFO, it is written into its row or a victim instead, as at the head, and takes no FIFO entry, when all of these hold:

- the head operation is a row read, or a push that has neither hit a clean row nor missed in an earlier cycle, so the head writes no row that could be the victim,
- no operation in the FIFO names the fresh row's row,
- the row hits in the buffer or a victim is free.

The rename port's room check still counts such a fresh row as joining the FIFO. A read in the read stage needs no such check, because it reads the macro, and no row is written back while the stage still has to read again. In the written-once pattern each bank gets a fresh row, a push, a walk read and a retire read for every version, four operations in the four cycles in which it takes one version, so a FIFO that carries out one operation a cycle would have no margin left.

A victim is an invalid or clean row, taken round robin. ``fresh`` is also cleared when the release port's status write sets ``ready`` on the row's version. A row read at the head reads the macro whether it hits or not, so the macro's inputs do not wait for the lookup, unless the macro read its row in the last cycle. That data is the latest row when the row misses, because a row outside the buffer is clean and no write-back shares a cycle with a macro read. When the release port queues a walk read while the FIFO and the operations waiting to join it are empty, the walk is the head operation in the next cycle, so the release port reads its row from the macro in its own cycle, ahead of any write-back. The walk is then carried out at the head whether its row is in the buffer or not. A push reads the macro only after its lookup has missed, which leaves the cycles of pushes that hit to write-backs. In a cycle without a macro read, one dirty row is written back: the lowest-numbered dirty row that is not fresh, or the lowest-numbered dirty row when no row is clean or empty. A fresh row therefore goes to the macro only when a victim is needed and every other dirty row has gone back. Written back earlier, it would be taken as a victim before its push, and the push would miss. A push that hits rewrites only a row's head link (bits 12:0), and it reads only those bits. The head link therefore has a read select for the write-back and another for the lookup, so the write-back can share a cycle with a push that hits, and with a walk read that needs no macro read and carries neither the retire nor the read-write flag, while bits 31:13 and the row index have one read select and one writer a cycle (a fresh row at the head, a fill, or a fresh row beside the head operation).

The read stage holds one row read. It is carried out in the cycle after its macro read when the wake event register and the predecessor queue can take what it sends. Otherwise the read stage reads the macro again in that cycle, which it does whenever its wake or predecessor output is full at the start of the cycle, and tries again in the next. While the read stage holds a read, a row read at the head waits unless it misses and the read stage finishes in that cycle, an operation at the head on the read stage's row waits, and the head's macro read waits whenever the read stage reads again. A row read that misses finds the latest row in the macro, because a victim is always clean and every operation ahead of it that changes a row has been carried out in the buffer.

- **Push** of waiter w on V sends the old head of V's chain out as w's link, to the rename window. The new head is w with ``head_next`` set if the old head was valid.
- **Row read** of V with the walk flag sends the chain head to ``tsu_wake`` as a wake event (slot, operand, has successor), when the head is valid. With the retire flag it sends a clear of V at ``loc`` to the map's clear queue. With the read-write flag it sends ``REL_PRED(pred)`` to the predecessor queue when ``pred_valid`` is set.

A push that is sent before a walk's row read is on the chain when it is walked. A read renamed after the release port set ``ready`` does not push. So no waiter is missed, whichever order the read and the completion take.

A read-write's new version N can be freed in the same cycle in which its row read is queued, when the next writer of the address completed first (in revision B, when that writer has only superseded it). The read still carries the predecessor's ``REL_PRED``, because the free leaves N's row in place, and every later op on that row (the new row of the next grant of N, and pushes on it) joins the FIFO behind the read. A walk read needs waiters, which hold consumers, and a retire read holds ``ret``, so neither version can be freed while its read is queued. The bank asserts both facts in simulation: no version is freed while a walk or retire read of it is queued, and no dirty row leaves the row buffer before its write-back. It also asserts that a fresh row that goes straight into the buffer shares its cycle with no operation on its row that joins the FIFO, and no row with the head operation.

Allocator
~~~~~~~~~

The allocator has two halves. Half h owns banks 2h and 2h+1 and their ``2 * VPB`` versions, kept as a two-level bitmap in flops (words of 32 bits and one summary bit per word). All versions are free after a reset. A bit-array allocator of this kind keeps logic and storage both small (*MLCA control processor, supplementary material*, section 2, Resource Allocator Details).

In every cycle each half:

- picks one free version for one of its banks, round robin among the banks whose two-entry grant buffer has room, and clears its bit in the same cycle, so that the next pick sees it taken,
- reclaims one version from the free FIFOs of its banks, round robin. Each FIFO has 4 entries and takes two writes per cycle, one from each VST port, and holds those ports back when it is full.

``POOL_FREE`` is a counter that starts at ``VERSIONS``, loses one per grant taken and gains one per free accepted.

Operand and task ID tables
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table has two halves selected by ``slot[0]``. Each half has five 256x32 columns addressed by ``slot[8:1]``, so one row of 160 bits holds one task. Columns 0 and 1 form the task ID group and columns 2 to 4 the operand group. Column c holds ``row[32c+31:32c]``.

.. list-table::
   :header-rows: 1

   * - Row bits
     - Field
   * - 38:0
     - ``task_id[47:9]``
   * - 46:39
     - modes ``{op3, op2, op1, op0}``
   * - 63:47
     - zero
   * - 64+24k+23 : 64+24k
     - operand entry k, for k = 0 to 3

The operand entry depends on the mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Bits 23:0
   * - read
     - ``{valid, V[9:0], link[12:0]}``
   * - write
     - ``{N[9:0], pred_valid, pred[9:0], 3'b0}``
   * - read-write
     - ``{N[9:0], link[12:0], 1'b0}``

A link is ``{link_valid, slot[8:0], op[1:0], next}``. It names the next waiter on the same chain, and ``next`` says whether that waiter has a successor in turn. A read-write keeps the version it read as the predecessor in the new version's VST row.

Four requesters share each half, in this priority: table write (whole row, from the rename window, always accepted), completion read (whole row, from ``tsu_release``), link read (operand group, from ``tsu_wake``) and task ID read (task ID group, from ``tsu_dispatch``). Each column group serves one access per cycle. Each requester has valid and ready and gets its data one cycle after the grant.

Release
~~~~~~~

A completion register sits behind ``cpl_ready``, which comes from a register and is low during reset and the map clear and while the completion pipeline is full. The release unit checks the slot's state in ``tsu_wake``. An idle or completed slot gives a duplicate and a pending slot an early completion. For a dispatched slot the table row is read, and the completion is stale when ``task_id[11:9]`` in the row differs from ``cpl_tag[11:9]``. Dropped completions are counted by reason and logged.

A valid completion marks the slot completed and counts in ``TASKS_DONE``. Its used operands then go to the release queues of their banks, one operand per lane slot and two per cycle, the writes first and then the reads, each in operand order:

- a read sends ``REL_R(V)`` when its entry holds a version,
- a write sends ``REL_W(N, 0)``, paired with ``REL_NWD(P)`` when it has a predecessor,
- a read-write sends ``REL_W(N, 1)``.

A pair takes one lane slot and one release queue entry, and P is in N's bank, because both are versions of one address. The writes go first because a VST bank's release port carries out its queue in order. A read of the same bank sent ahead of a write would hold the write's walk back a cycle, and its retire row read would fill the macro FIFO, so the walk could not read its row early. These operations are decoded from the table row on its way into the drain queue, so the lane pick starts at flops. When the last one has gone, the slot is idle again.

The drain queue holds three tasks, and a completion's table read starts while the queue and the row on its way leave an entry free. The lanes send a task with four operands in two cycles, which is the whole lane budget at the rate, so the next task's row must already be in the queue when the current task's last lane slot goes. With two entries, a table write that took the next task's half in the first cycle of a release cost a lane cycle.

Wake
~~~~

``tsu_wake`` keeps for every slot a state (idle, pending, dispatched, completed), a signed 4-bit counter, a loaded bit and a ready bit.

- The rename window's entry sets the slot pending with counter 0, not loaded.
- Wake events from the four VST banks queue in a FIFO of 4 per bank. Each step decrements the waiter's slot counter and, when the waiter has a successor, looks up its link in the rename window or, on a miss, reads it from the table. The walk reads a waiter's link no later than the cycle in which it decrements that waiter's counter, because the decrement can make the task ready, and once it has completed its row can be taken by the next task in its slot. At most two decrements are made per cycle, and both may fall on one slot. Only in the cycle of that slot's load does the second wait a cycle, because a decrement that meets the load is made again in the next cycle and that replay carries one count.
- The table write adds the number of pushed operands to the counter and sets the loaded bit.
- A slot is ready when it is loaded and its counter is zero, whether that happens at the load or at a decrement. Decrements that arrive before the load take the counter below zero.

Ready slots are picked round robin through a two-level bitmap. The unit gives the intake the busy flag of each slot, gives the release unit the slot states, and gives the registers the slots in flight and the idle flag.

Dispatch
~~~~~~~~

``tsu_dispatch`` takes a ready slot when it holds a credit and ``CTRL.DISPATCH_EN`` is 1, and in the next cycle loads the flit register with ``{task_id[47:9], slot}``. ``dsp_valid`` is high for that one cycle and the slot becomes dispatched. The credit counter follows *Salmon-TSU interface*.

The upper task ID bits come from one of three places:

- the bypass register, which holds the task ID of the last task loaded or fetched
- a fetch, which reads the table in the cycle after a decrement for the slot that the first decrement port counted, so a slot made ready by that decrement has its row arriving as it is taken
- a table read of the taken slot, which adds a cycle

A fetch has the lowest priority at the table and is dropped when it is refused or when a taken slot needs the table. Its row replaces the bypass register unless a load does so in the same cycle. The load takes precedence because a fetch may read a slot before its load and return the previous task.

AHB crossing and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tsu_ahb`` in ``hclk`` and ``tsu_csr`` in ``clk`` talk through a four-phase request and acknowledge handshake with a two-flop synchronizer each way. The request carries ``{write, offset[11:2], wdata}`` and is held stable while the request is high. The reply carries the read data and is held while the acknowledge is high. The ``hclk`` side starts a request only once it sees the acknowledge low, and holds ``hreadyout`` low until the reply.

Both sides of the crossing are reset when either domain resets. The core side uses ``rst`` combined with the synchronized fabric reset, and the fabric side the reverse. The fabric side also takes ``rst_n`` through ``u_core_reset_hclk``, whose output is asserted as soon as ``rst_n`` falls. It clears the request and stops an acknowledge already in the synchronizer from ending the transfer, because the core reset undoes that access. The AHB subordinate keeps a transfer that is waiting across a core reset and raises its request again once the crossing is out of reset. A read of a counter returns the value of one ``clk`` cycle, captured when the request reaches the core domain.

Signals between units
~~~~~~~~~~~~~~~~~~~~~

The signal groups between units are listed below. Their widths follow ``tsu_pkg`` and the formats above.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Notes
   * - ``tsu_intake``
     - ``tsu_rename``
     - ``task_valid``, ``task_ready``, ``task_slot``, ``task_id``, and per operand mode, bank, set, tag
     - one task per transfer
   * - ``tsu_rename``
     - ``tsu_map``
     - per lane ``ren_valid``, ``ren_bank``, ``ren_win``, ``ren_op``, ``ren_slot``, ``ren_mode``, ``ren_set``, ``ren_tag``, and ``ren_ready`` back
     - both lanes move together, the room flags are registered
   * - ``tsu_map``
     - ``tsu_vst``
     - per bank ``mop_valid``, ``mop_kind``, ``mop_win``, ``mop_op``, ``mop_slot``, ``mop_mode``, ``mop_v_valid``, ``mop_v``, ``mop_n_valid``, ``mop_n``, ``mop_e_valid``, ``mop_e``, ``mop_loc``, ``mop_cleared``, and ``mop_ready`` back
     - one operation per cycle
   * - ``tsu_vst``
     - ``tsu_map``
     - per bank ``clr_valid``, ``clr_version``, ``clr_loc``, ``clr_ready`` back, ``evictable[VPB-1:0]``, ``current[VPB-1:0]``, ``crowded`` and ``full``, with ``full_row`` from the map
     - retirement clears, eviction, clear decision and capacity check
   * - ``tsu_alloc``
     - ``tsu_map``
     - per bank ``alloc_grant_valid``, ``alloc_grant_version``, and ``alloc_take`` back
     - grant buffer head
   * - ``tsu_vst``
     - ``tsu_alloc``
     - per bank two ``free_valid``, ``free_version``, and ``free_ready`` back
     - room for two
   * - ``tsu_vst``
     - ``tsu_rename``
     - per bank ``res_valid``, ``res_win``, ``res_op``, ``res_entry[23:0]``, ``res_pushed``, and ``link_valid``, ``link_win``, ``link_op``, ``link[12:0]``
     - a link comes at least one cycle after its result
   * - ``tsu_rename``
     - ``tsu_optable``, ``tsu_wake``, ``tsu_dispatch``
     - ``tbl_wr_valid``, ``tbl_wr_slot``, ``tbl_wr_row[159:0]``, ``wake_start`` (one cycle after the place), ``wake_load_valid``, ``wake_load_slot``, ``wake_load_count[2:0]``, ``wake_load_task_id``
     - the table always takes the write
   * - ``tsu_wake``
     - ``tsu_rename``
     - ``lk_valid``, ``lk_slot``, ``lk_op``, answered in the same cycle by ``lk_hit`` and ``lk_link``
     - a miss means the table holds the row
   * - ``tsu_release``
     - ``tsu_vst``
     - per lane ``rel_valid``, ``rel_bank``, ``rel_kind``, ``rel_version``, ``rel_rw``, ``rel_pred_valid``, ``rel_pred``, and ``rel_ready`` back
     - two lane slots per cycle, a pair in one slot
   * - ``tsu_vst``
     - ``tsu_wake``
     - per bank wake event (slot, operand, has successor) with ``wk_ready`` back
     - FIFO of 4 per bank in ``tsu_wake``
   * - ``tsu_wake``
     - ``tsu_intake``, ``tsu_release``
     - ``slot_busy``, ``slot_state``
     - read in the same cycle
   * - ``tsu_release``, ``tsu_dispatch``
     - ``tsu_wake``
     - ``wake_done``, ``wake_free``, dispatched slot
     - slot state changes
   * - ``tsu_release``, ``tsu_wake``, ``tsu_dispatch``
     - ``tsu_optable``
     - completion read, link read and task ID read, each with valid and ready, and read data valid one cycle after the grant
     - priority write, completion, link, task ID
   * - ``tsu_wake``
     - ``tsu_dispatch``
     - picked ready slot, with ready back
     - one pick per cycle
   * - ``tsu_map``
     - ``tsu_intake``, ``tsu_release``, ``tsu_csr``
     - ``clearing``
     - high for the 256 cycles of the map clear
   * - units
     - ``tsu_csr``
     - ``intake_taken``, ``merged_count``, ``lane_stall``, evictions per bank, ``tasks_done``, drop pulses with reason and tag, flits, ``pool_free[10:0]``, slots in flight, idle, and ``releasing`` per VST bank
     - counters and status

Revision A and revision B differ only in the VST status stage.

Sizes and margins
-----------------

Period
~~~~~~

The core clock has a period of 1,176 ps (850 MHz). Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, 35 ps setup uncertainty and 8 ps hold uncertainty, and hold is also checked at FF. The figures below are our estimates from the kit's libraries and are replaced by the timing reports.

.. list-table::
   :header-rows: 1

   * - Register to register
     - ps
   * - period
     - 1,176
   * - setup uncertainty
     - -35
   * - clock-to-output of an LVT flop at SS
     - about -70
   * - setup of an LVT flop at SS
     - about -25
   * - 5% OCV on about 300 ps of clock tree that is not common to launch and capture, each way
     - -30
   * - left for logic and wire, before the 5% data derate
     - about 1,016
   * - left after the data derate
     - about 970

That leaves room for about 20 levels of logic, so no register-to-register path may go much deeper. The allocator's pick and clear needs about 650 ps in one cycle, which is why each half is placed as one compact group.

Macro read path
~~~~~~~~~~~~~~~

The kit's fakeram views (``fakeram_256x64`` and ``fakeram7_256x32``) give a clock-to-output of 218 ps and a setup and hold of 50 ps at all inputs, for both macros. They are typical views at 0.7 V and 25 C only, so we derate them by 10% for all corners. The macro read path figures are therefore estimates.

.. list-table::
   :header-rows: 1

   * - Macro to register
     - ps
   * - period
     - 1,176
   * - clock-to-output, 218 ps plus 10%
     - -240
   * - 5% OCV on the clock-to-output
     - -12
   * - setup uncertainty
     - -35
   * - setup of the capturing flop
     - about -25
   * - clock OCV, as above
     - -30
   * - left before the data derate
     - about 834
   * - left after the data derate
     - about 790

The map's M1 compare, the VST's row buffer merge and the table's read capture use this time. The macro inputs need 55 ps of hold at every corner. There are 1,308 macro input pins (12 x 74 and 10 x 42), and at three to five buffers each we expect 4,000 to 6,500 hold buffers.

Ports
~~~~~

Outputs leave from registers placed at their edge, and inputs go to registers near their edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside, less uncertainty
   * - ``in_*``
     - ``clk``
     - 530 ps
     - 611 ps
   * - ``cpl_*``
     - ``clk``
     - 590 ps
     - 551 ps
   * - ``dsp_*``
     - ``clk``
     - 470 ps
     - 671 ps
   * - ``h*``
     - ``hclk``
     - 1,000 ps
     - 965 ps
   * - ``scan_*``
     - ``clk``, functional
     - 588 ps
     - 553 ps
   * - ``scan_*``
     - shift, 10 ns
     - 3,000 ps
     - 6,965 ps

An output loses the 350 ps of clock insertion from the inside budget and an input gains it. The chains idle in functional use, and their ports get half a core cycle (chain 15 against ``hclk``), so a chain's end flops stay near their pins.

Bank budget
~~~~~~~~~~~

Every map bank, VST bank and table macro is single-ported. At one task every two cycles, a group of four banks offers 8 bank cycles per task. The table halves alternate with ``slot[0]``, so each half has 4 cycles per task in each column group. The counts below are for the reference workloads, in which every written version is retired once its readers are done, and for a bound in which every read waits and no row stays in the row buffer.

.. list-table::
   :header-rows: 1

   * - Structure
     - Accesses per task
     - Reference workload
     - Bound
     - Available
   * - map banks
     - 4 lookups, 2 installs, 2 retirement clears (lookup and write each)
     - 10
     - 10
     - 8
   * - VST rename ports
     - 4 renames, 2 rechecks
     - 6
     - 6
     - 8
   * - VST release ports
     - 2 ``REL_W``, up to 2 ``REL_R``, ``REL_NWD`` or ``REL_PRED`` when there are predecessors
     - 2 to 4
     - 6
     - 8
   * - VST macros
     - write-backs of new rows, push reads and write-backs, walk and retire reads, each only on a row buffer miss
     - 0 to 4
     - 10
     - 8
   * - table, task ID group
     - row write, completion read, task ID read (none with the bypass or a fetch), and fetches in cycles left free
     - 2 to 3
     - 3
     - 4
   * - table, operand group
     - row write, completion read, one link read per waiter that has a successor
     - 2
     - 4
     - 4
   * - allocator grants
     - one per write
     - 2
     - 2
     - 4
   * - allocator reclaims
     - one per freed version
     - 2
     - 2
     - 4
   * - release lanes
     - one per read and write, a predecessor paired with its write
     - 4
     - 4
     - 4

Notes on the table:

- The map banks are over budget on paper. The two retirement clears read both ways in M0 like a lookup and then write one way, and a posted write cannot share a cycle with an M0 read. At 10 bank cycles per task the map alone limits the rate to 0.4 tasks per cycle (340 million per second). The cycle model must show whether the queues hide this, and if they do not, the map pipeline has to change before its RTL is frozen. One change that fits the structure is a clear that reads only the way named by its location, so that a posted write to the other way can go in the same cycle. If it is made, it is recorded in the design review.
- The VST macros stay inside the budget only because fresh rows are written back last and row reads take no victim. In the reference workloads a version lives from its writer's rename to its retirement, about 25 to 110 cycles, and each bank creates a new row once in four cycles, so the 16 rows hold a fresh row for about 64 cycles. A row read that misses costs one macro cycle and no cycle at the head of the FIFO. The cycle model counts the row buffer misses.
- The table's operand group is full in the bound. The has-successor bit in heads and links saves the link read of the last waiter on each chain, so a chain of one waiter, the usual case in the reference workloads, costs no link read.
- The release lanes are full at the rate, so a plain write and its predecessor's ``REL_NWD`` share one lane slot. With separate slots a task with two reads and two writes that both have predecessors needs a third cycle, and the recurring pattern at long lags falls to 0.333 tasks per cycle in the cycle model.

Latency
~~~~~~~

The limits are 10 cycles from intake to the flit of a task with no pending input, and 9 cycles from the last producer's completion to the dependent's flit, both without contention and counted from the edge that takes the transfer to the edge at which ``dsp_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Intake to flit
     - Cycles
   * - intake FIFO and head stage
     - 2
   * - rename lanes, first pair
     - 1
   * - rename lanes, second pair (three or four operands)
     - 1
   * - map M0 and M1
     - 2
   * - VST rename port
     - 1
   * - window complete, table write and counter load
     - 1
   * - ready pick
     - 1
   * - flit register, task ID from the load bypass
     - 1
   * - total
     - 10

.. list-table::
   :header-rows: 1

   * - Completion to dependent's flit
     - Cycles
   * - completion accepted, slot state check and table row read
     - 2
   * - release lane into the VST release queue
     - 1
   * - VST release port, status update and walk read queued
     - 1
   * - walk read, from the row buffer or the release port's macro read
     - 1
   * - wake event and counter decrement
     - 1
   * - ready pick and task ID fetch
     - 1
   * - flit register, task ID from the fetched row or the bypass
     - 1
   * - ``dsp_valid`` high
     - 1
   * - total
     - 9

The same count holds for any woken slot and whatever the producer reads, and for two versions of one producer in different VST banks, whose wake events are counted on one edge. It holds whatever rows the row buffer holds, because the release port reads the walk's row from the macro when it queues the walk into an empty FIFO, and the producer's reads reach the bank after its writes. A completion that makes ready three or four versions, or two in one VST bank, needs a second cycle in the lanes or the release port. A slot taken when its fetch was refused, or after another slot's fetch, reads its task ID from the table, which adds a cycle.

Area and outline
~~~~~~~~~~~~~~~~

The 22 macros are 12 ``fakeram_256x64`` of 16.72 x 42.0 um (8,427 um2) and 10 ``fakeram7_256x32`` of 8.36 x 42.0 um (3,511 um2), 11,938 um2 in all.

Our estimate of the standard cells is below. It counts 10 status bits for each version and 8 state bits for each slot, and takes 0.36 um2 for a scan flop and 0.10 um2 for another cell. The largest uncertain part is the logic that reads and updates the version status bits, which we take as about 30 cells per version for the three lookups per bank cycle and the update of each bit.

.. list-table::
   :header-rows: 1

   * - Estimate
     - ``VERSIONS`` = 1024
     - ``VERSIONS`` = 768
   * - version status flops
     - 10,240
     - 7,680
   * - allocator bitmaps and summaries
     - 1,056
     - 792
   * - slot state flops
     - 4,096
     - 4,096
   * - queues, window, row buffers, pipeline and port registers
     - about 11,700
     - about 11,700
   * - flops
     - about 27,000
     - about 24,000
   * - logic for the version status
     - about 31,000
     - about 23,000
   * - other logic
     - about 19,000
     - about 19,000
   * - cells after synthesis
     - about 77,000
     - about 66,000
   * - cell area with 5,000 hold buffers
     - about 15,300 um2
     - about 13,400 um2
   * - core at 52% utilization
     - about 52,300 um2
     - about 48,800 um2
   * - outline at 1.6:1 (width x height)
     - about 181 x 289 um
     - about 175 x 280 um

Both figures are well above 50,000 cells. The first synthesis gives the real count, and ``VERSIONS`` is then set to the multiple of 128 from 768 to 1024 whose count comes nearest 50,000. The core is sized from that synthesis at 52% utilization (macros included) with a height of 1.6 times the width, and the outline is fixed at RTL freeze.

The measured figures are entered in the table below.

.. list-table:: First synthesis (measured)
   :header-rows: 1

   * - ``VERSIONS``
     - Cells
     - Flops
     - Cell area (um2)
     - Core (um2)
     - Outline (um)
   * - 1024 (run synth-1)
     - 151,512
     - 24,004
     - 19,713
     - 60,590
     - 194.8 x 311.0
   * - 768 (run synth-2)
     - 138,310
     - 21,704
     - 17,867
     - 57,220
     - 189.2 x 302.4

   * - 768 at RTL freeze (run synth-5)
     - 136,894
     - 21,778
     - 17,779
     - 57,088
     - 188.8 x 302.4
   * - 768 at the second RTL freeze (run synth-15)
     - 142,710
     - 23,731
     - 18,941
     - 59,513
     - 192.7 x 308.9

Both counts are far above 50,000 cells, so ``VERSIONS`` is 768, the lowest setting. Half of the cells are the version status flops and their two read ports in the VST. The requirements' figure of about 50,000 cells was an estimate. The planned size is therefore the count of the first synthesis at 768 versions, rounded to 140,000 cells, and sign-off allows 1.5 times that in the synthesized netlist. The die area, with the outline at 52% and 1.6:1, must stay at or below 62,000 um2, which leaves about 1,400 um2 of cells for the throughput change.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit 01e346c (run synth-5: 136,894 cells, 21,778 flops and 17,779 um2 of cell area, a core of 188.8 x 302.4 um). The freeze was opened again for the throughput change, the reset of the release drain entries' op valid bits, review cases M1 and S1 (``STATUS.IDLE``) and two timing fixes found after placement, each recorded in ``runs/``.

The RTL is frozen again at commit 4245d6c. Its synthesis (run synth-15) gives 142,710 cells, 23,731 flops and 18,941 um2 of cell area at ``VERSIONS`` 768. With the 11,938 um2 of macros the core at 52% utilization and 1.6:1 is 192.7 x 308.9 um and the die 197.0 x 313.2 um (61,698 um2). Note that synthesis of the same RTL scatters by up to about 3,000 cells between runs. After freeze an RTL change needs a reason from a report, a review finding or a failing test, and the change and its reason are recorded in ``runs/``.

Floorplan
~~~~~~~~~

The floorplan follows the data flow from west to east. The macros stand upright with their M4 pins toward their logic. The band edges below are for a 160 um core. The macro bands keep their width in a wider core, and the three logic bands take the added width in proportion. With the version status in flops the centre band carries most of the standard cells and needs about 50 um.

.. list-table::
   :header-rows: 1

   * - Band
     - x at 160 um
     - Contents
   * - west
     - 0 to 22
     - intake FIFO and head stage, hash, completion register, rename queues that do not fit the map channel
   * - map
     - 22 to 71
     - two columns of four 256x64 ways, way 0 mirrored and way 1 not, with their pins facing a 15 um channel that holds each bank's compare and way select. Map bank b is level with VST bank b.
   * - centre
     - 71 to 108
     - rename lanes and window, release lanes, allocator halves (each one compact group), version status flops in four groups, each beside its VST bank
   * - VST
     - 108 to 125
     - one column of four 256x64 macros, pins facing west
   * - tables
     - 127 to 156
     - two columns of five 256x32 macros, one per slot half, pins facing a 12 um channel with the table ports, wake logic and ready pick
   * - east
     - 156 to 160
     - dispatch and its flit register
   * - south
     - west of centre
     - AHB subordinate, crossing and registers

The map and VST columns are 168 um tall and the table columns 210 um, inside a core of about 257 to 289 um.

Intake and completion pins are on the west edge, dispatch on the east, AHB-Lite on the south, and reset and scan on the north, with ``clk`` at the north-east corner. The placer keeps logic out of the first microns at each macro pin edge with soft blockages, and the global router's capacity is reduced per layer in the channels, because the channels carry the wide read data. The macros block M1 to M4, so east-west wires cross them on M6.

Clocking
~~~~~~~~

``clk`` enters at the north-east corner, where the cluster's clock spine ends. That is the corner farthest from most sinks, about 420 um from the south-west corner of a 160 by 257 um core. A trunk with double spacing at the layers' own width on M5 to M7 runs to the centre of the core (the kit forbids wire widths that are even multiples of the minimum on these layers), and the tree below it is built by our own script rather than the stock builder. Each clock gate is copied next to its registers, so that no copy drives more than 24, ungated registers and every macro clock pin get leaf buffers of their own, and even branches of SLVT buffers join clusters of up to 16 leaf drivers to the trunk. A leaf group or a cluster whose pins lie on both sides of a macro is split at that macro, so that no leaf or cluster net has to be routed round one. Global route keeps every clock net above the leaf drivers on M6 and M7, whose resistance is about 60% of M4 and M5's, and the leaf nets on the signal layers. The spacing rule covers the nets above the cluster level only. The targets are 80 ps of skew and 350 ps of insertion delay, measured over the registers and the macro clock pins. A tree of about 300 ps and a trunk of about 50 ps leave no margin on the insertion. A larger outline lengthens the trunk, and the tree must then be faster by as much.

``hclk`` enters at the south edge and clocks only the AHB side of the crossing.

Flops are LVT. The clock tree's buffers and clock gate copies are SLVT. Logic is RVT, with LVT and SLVT cells where the slack needs them, and SLVT stays at most 35% of all cells.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps over the logic and over each macro's M4 supply pins, sparse M7 straps, and an M8 and M9 mesh with the block's supply pins on M9. M6 and M8 both run horizontally, so only the M7 straps join them. The vias between M6 and M7 and above use the cut pitches that the ASAP7 rule deck accepts. Signals use M1 to M7 only.

The static drop limit is 3% of 0.70 V, 21 mV, on each rail, at the workload's power. The macros take 3 mW each for the 256x64 and 2 mW each for the 256x32, 56 mW in all. The logic's power comes from the workload run's activity. In a hierarchy the limit would be shared out between the levels, because their drops add. This block is flat and takes the whole 21 mV.

Scan
~~~~

Resets are synchronous except in the reset synchronizers and the three port flops named in Resets, because no ASAP7 scan flop has an asynchronous reset. These flops stay off the chains. There are sixteen chains, stitched by placement, that shift at 100 MHz. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``hclk``. No chain ends on the first stage of a synchronizer.

Model results
-------------

The protocol is model-checked in Murphi (rumur, C at -O2) in two models. The message model covers rename, wake, both release rules, eviction, overflow, retirement and the paired release entry. The pipeline model follows one map bank and one VST bank cycle by cycle with the posted-write buffer, the replay, the two status ports, the macro op FIFO, the row buffer and the read stage, and takes the window, wake and release lanes at message level. Both run at one bank, three addresses in one set of one way plus one overflow entry, three versions and two slots, with completions out of order. Three slots did not finish within five minutes (over 19 million states), so the models were cut to two. They check ownership (one holder per version, no double free), order (no dispatch before a producer completes, a read sees the newest earlier write), data (every row access of the pipeline model gets the row as last written), unexpected messages and deadlock (stuck states, and a full pool whenever the bank is quiet). A variant passes only if it reaches every one of its covers. ``make model`` runs every variant below, one at a time on four threads, and a variant that runs past 300 s fails.

Both models are set up as the RTL is built after the throughput change. A plain write's ``REL_W(N, 0)`` and ``REL_NWD(P)`` travel as one release queue entry, the consumer capacity is checked in map M1, a retirement needs a retire credit, row reads that miss bypass the row buffer, and fresh rows are written back last. In the pipeline model:

- The row buffer holds dirty rows only. A clean row holds what the macro holds, so the model reads the macro instead, which delays a hit by a cycle and changes nothing else. Two rows stand for the 16, fewer than the three versions, so that rows must be written back to make room.
- A push that misses reads the macro into a place in the buffer and is carried out in the next cycle. A row read that misses leaves the FIFO for the read stage, which carries it out from the macro data in the next cycle or reads the macro again. While the read stage holds a read that does not finish, a row read at the head and any operation on the stage's row wait. A row read that hits also waits for a read stage that finishes.
- In a cycle without a macro read, one dirty row is written back. A fresh row goes only when every dirty row is fresh and the buffer is full. When two rows qualify, the model tries both.
- The release port carries out a pair's ``REL_W`` first and leaves the entry in place as its ``REL_NWD``. A ``REL_PRED`` may come between the two.
- When the release port carries out an operation on the version that the rename port's operation names, the rename port waits a cycle. The models leave out the longer hold of the RTL while the release port holds on that row, and revision B's hold of every release operation while the free FIFO has no room (their release port holds only an operation that frees).
- A read-write's new version is freed when its free test passes, even with its row read still queued, and its row is kept for that read. The RTL keeps the row until the version's next fresh row, which joins the macro FIFO behind the old read. The models write the fresh row at rename, so their rename port waits for the old read instead.

The models leave out the fresh row as an operation of the macro FIFO (see above), clean rows and the victim pointer, the row of a freed version once no read of it is queued, the registered ``crowded`` and ``full`` signals of the capacity check (the models replay in M1 on the count itself), and the read stage's extra macro reads for an output that it does not need. The figures are from the run of ``make model`` at commit c79fa95, recorded in *Model check of the throughput change*. The state counts of failing variants change from run to run, because the four threads find the error in a different order.

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
     - States
     - Time (s)
   * - message model, revision A
     - no error
     - 4,362,783
     - 53
   * - message model, revision B with the next-writer-done gate
     - no error
     - 7,608,309
     - 88
   * - message model, revision A, two-operand tasks (depth 26)
     - no error
     - 15,569,339
     - 155
   * - message model, revision A, ``REL_W`` and ``REL_NWD`` as two entries
     - no error
     - 3,844,833
     - 56
   * - message model, revision A, retirement and capacity check as first written
     - no error
     - 4,723,275
     - 55
   * - message model, retire credits with the capacity check in the VST
     - fails: deadlock
     - 920,977
     - 8.7
   * - message model, revision B without the gate
     - fails: next-writer-done for a predecessor no longer owned
     - 2,621
     - 0.1
   * - message model, read-write release as first written
     - fails: row access for a freed version
     - 4,367
     - 0.1
   * - message model, new row not held behind the old row read
     - fails: row access for a freed version
     - 18,918
     - 0.3
   * - pipeline model, revision A
     - no error
     - 4,211,759
     - 66
   * - pipeline model, revision B with the gate
     - no error
     - 5,560,821
     - 78
   * - pipeline model, revision A, ``REL_W`` and ``REL_NWD`` as two entries
     - no error
     - 3,807,305
     - 53
   * - pipeline model, revision A, retirement and capacity check as first written
     - no error
     - 4,330,861
     - 63
   * - pipeline model, revision B without the gate
     - fails: next-writer-done for a predecessor no longer owned
     - 11,216
     - 0.1
   * - pipeline model, read-write release as first written
     - fails: row access for a freed version
     - 28,405
     - 0.3
   * - pipeline model, posted write drained under a held M1
     - fails: a read renamed to a freed version
     - 42,561
     - 0.4
   * - pipeline model, row read that ignores a dirty buffered row
     - fails: row read returned stale data
     - 1,189
     - 0.0

What the models found, and what it means for the RTL:

- Revision B must gate the next-writer-done event so that it neither tests nor updates the predecessor. Without the gate the predecessor can already be free and granted again.
- A read-write's new version can be freed while its row read is still queued (review case M1), and that read carries the predecessor's release. The RTL frees the version and keeps its row, and both models pass with the row kept and the version's next row held behind the read. When the next row may overtake the read, the message model fails. So the RTL depends on a new row joining the macro FIFO behind every queued row read of its version. The read stage also holds back any operation on its row, but the RTL does not depend on that hold, because no write-back takes the macro while the stage still has to read again. The pipeline model does not reach the case at its size. In the bench the readwrite run reaches it three times and the review run 13 times (case M1 and both V7 cases in every bank, and once more in bank 1). In both V7 cases the fresh row of the version's next grant finds the read still queued and joins the FIFO behind it. It no longer reaches the head while the read stage reads the old row again, since fresh rows can go into the row buffer beside the head operation. An assertion in the VST bank fails if a version is freed while a walk or retire row read of it is queued.
- Retire credits that hold the release port deadlock with a read held at 15 consumers in the VST rename port. The RTL therefore checks the consumer capacity in map M1, where a read at 15 consumers is replayed and clears pass it, and its release port holds for a credit. The pipeline model was written with the capacity check in the VST.
- A posted write must not drain under an op that M1 holds on old data. The RTL replays a held op from M0 with a fresh read, so it does not hold old data. With the rename port's wait behind a release, the contract variant now fails first as a read of the version that the clear's recheck frees.
- The map clear that reads no macro (the RTL's) is not in the models. They check the clear that reads the entry, followed by the recheck.
- A probe of the RTL of 01e346c, not a model, found a second case. With the lane pick gated on room for two in every map bank at once (a change of traffic order only), the bench's stream run read ``POOL_FREE`` at 766 against 768 at its drain. No version was lost. Two retirements had been skipped for want of a retire credit, and the sweep retired them about 20 cycles after that read. The per-bank room flags reach the same case with other traffic, because ``STATUS.IDLE`` only counted slots in flight. With the RTL of commit 6161cf7 the bench's own runs filled the pool up to 384 cycles (capacity run) after ``STATUS.IDLE`` rose, against the 64 cycles that *Salmon-TSU interface* allows, and the review run's case S1 read 767 at that point. ``STATUS.IDLE`` now also waits for the banks' release work. At commit 0d84877 the pool is full within 4 cycles of it in every run and S1 passes. The cycle counts come from a monitor on a copy of the RTL that is not committed. Since the throughput change a retirement without a credit holds the release port instead of being skipped, and there is no sweep, but ``STATUS.IDLE`` still waits for the queues and the credits out.
- A row read may bypass the buffer only because a row that is dirty in the buffer always hits. When a row read that misses goes to the macro past a dirty row, the pipeline model fails after twelve rule firings: a read-write's fresh row is still in the buffer when its writer completes, the retire test passes, and the retirement's row read finds no row in the macro.
- The paired release entry (with a ``REL_PRED`` between its halves), a row read in the read stage while the buffer is full and a fresh row written back from a full buffer are reached in both revisions, and no check fails.
- The four review cases on a half-renamed task, a read during retirement, revision B's next-writer-done event and two frees on one port hold in both models, and each of their covers is reached.

The cycle model measures the bank, port and queue occupancy of the contract at 1024 versions over 20,000 cycles after 2,000 cycles of warm-up. A lost cycle is one in which the rename lanes moved fewer than two operands. At a lag of 32 cycles no read waits; at 100 every read waits with one reader per version. The figures are from ``python3 model/cycle_model.py --suite`` at commit e566f69, and the run of ``make model`` at c79fa95 gave the same. With the release lanes' writes first (``--writes-first``, in the configuration with the changes) the random rows move by less than 0.01 and no figure of the table changes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Recurring addresses
     - Written once
     - Random, recurring
     - Random, written once
   * - contract as first written, lag 32
     - 0.400
     - 0.400
     - 0.346
     - 0.337
   * - contract as first written, lag 100
     - 0.338
     - 0.400
     - 0.338
     - deadlock
   * - with the six changes, lags 32 to 160
     - 0.500, no lost cycle
     - 0.500, no lost cycle
     - 0.40 to 0.50
     - 0.39 to 0.42

The six changes are: both release operations of a plain write in one lane slot, two posted writes a cycle (one per way) with installs alternating between empty ways, retire credits with the consumer capacity check moved into map M1, a 16-row VST row buffer that writes new rows back last, and row reads that bypass the row buffer. The RTL has all six, with the balanced ways, the two posted writes and a clear without a macro read from before, and the other four as described in this specification (*Throughput change*, in ``runs/``, gives the cycle model runs and the bench figures). Without them the RTL reached 0.42 to 0.44 tasks per cycle (359 to 376 M tasks/s in the bench), and its VST row pipeline was the binding resource, because row buffer hits were about 8% and each miss cost a cycle at the head of the macro op FIFO.

The RTL's macro pipeline differs from the cycle model's in two ways that the model does not measure. A push that misses spends three cycles at the head of the FIFO, where the model overlaps it with the next operation, and the fresh row of a new version takes a turn at the head when it cannot go into the row buffer beside the head operation, where the model always writes it into the row buffer at rename.

Verification plan
-----------------

The testbench runs and what each checks are given in the table below.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - workload
     - reference mix, a descriptor offered every cycle, 3,700 tasks on recurring addresses and then 4,416 tasks on addresses written once
     - every dispatch after its producers, each task dispatched once, the intake rate of each pattern from its 256th task on (3,328 and 4,096 tasks), at least 425 M tasks/s, with the lower as ``FIGURE mtasks_per_s``, pool back to ``VERSIONS``; gives the activity for power
   * - stream
     - reference mix on addresses written once, 4,416 tasks, core run times of another draw
     - as workload, with the rate of tasks 256 to 4352; the pool would run dry without retirement
   * - latency
     - single tasks without contention, among them a producer whose row has been pushed out of the VST row buffer by 80 later versions of its bank
     - ``FIGURE intake_latency_cycles`` (limit 10) and ``FIGURE wake_latency_cycles`` (limit 9), printed by this run only
   * - chains
     - read after write, write after write and write after read on one address and one set, out-of-order completion, the completion-to-rename offset swept from -4 to +12 cycles
     - order of dispatch against the reference model's producers, pool count
   * - readwrite
     - read-write operands, every pairing of modes on one address in a descriptor
     - merging, ``OPS_MERGED``, order
   * - capacity
     - pool empty, a set full of unready versions, all 512 slots busy, credits spent, a descriptor whose slot is in flight, bursts of plain write releases that fill the release queues of banks 0 and 1
     - no overfill, no loss, intake held and released as the interface states, ``POOL_FREE`` full at the first read after ``STATUS.IDLE`` shows at the end of each burst
   * - errors
     - stale, duplicate and early completions, duplicate addresses
     - ``CPL_STALE``, ``CPL_EARLY``, ``CPL_DUP``, ``ERR_LOG`` and its clearing
   * - reset_core
     - ``rst_n`` alone in mid-traffic and between the edges of a flit, then a descriptor and a completion in the first cycle they can be taken, and a ``CTRL`` write or ``CPL_DUP`` read in flight as ``rst_n`` falls 2 to 8 ``clk`` cycles after its address phase
     - ready signals and ``dsp_valid`` low from the first edge of the reset through the 256-cycle clear, counters and credits back to reset values, the held transfer carried out after the reset (``CTRL`` reads the written value, the read returns the value after the reset)
   * - reset_fabric
     - ``hresetn`` alone in mid-transfer while tasks flow, then a transfer in the first cycle after the fabric reset ends
     - tasks unaffected, registers kept, the first transfer served
   * - ahb
     - every register, reset values, ``CTRL`` enables, non-word and unaligned transfers, IDLE transfers, unused offsets
     - values, ERROR response, ``hrdata`` 0 outside a read's last cycle
   * - review
     - one case for each serious review finding, for R1 to R5, for M1 (a read-write released behind queued row reads after its next writer) and for S1 (a burst of retirements in one bank past its retire credits, then ``POOL_FREE`` 64 cycles after ``STATUS.IDLE``)
     - as chains and capacity, pool count
   * - banks
     - every set bit of every bank with waiting readers, intake pace, one-bank bursts, pools filled to the last version, retirement bursts, full sets, completions at the flit edge, and read-write chains in each VST bank whose fresh rows go into the row buffer beside a push
     - order, ``EVICTIONS``, ``POOL_FREE``, intake pace

The assertions in the RTL are evaluated in the same twelve runs by ``make check-assertions``, which builds the testbench with Verilator's ``--assert``. Sign-off builds its bench without that option, so its runs do not evaluate them.
