Salmon-TSU interface
====================

The TSU has three cluster links in the core clock domain (intake, completion and dispatch), a 32-bit AHB-Lite subordinate in the fabric clock domain, and scan ports. This note gives everything that is visible at those ports. The internal structure is in the specification.

All cluster links are sampled and driven on the rising edge of ``clk``. Every output of the TSU comes straight from a register, so no output depends combinationally on an input.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns (850 MHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - descriptor offered
   * - ``in_desc``
     - in
     - 224
     - clk
     - task descriptor
   * - ``in_ready``
     - out
     - 1
     - clk
     - descriptor can be taken
   * - ``cpl_valid``
     - in
     - 1
     - clk
     - completion offered
   * - ``cpl_tag``
     - in
     - 12
     - clk
     - completion tag, ``task_id[11:0]``
   * - ``cpl_ready``
     - out
     - 1
     - clk
     - completion can be taken
   * - ``dsp_valid``
     - out
     - 1
     - clk
     - dispatch flit sent in this cycle
   * - ``dsp_data``
     - out
     - 48
     - clk
     - dispatch flit, the task ID
   * - ``dsp_credit``
     - in
     - 1
     - clk
     - one credit returned in this cycle
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.0 ns (500 MHz)
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite manager signals
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite subordinate signals
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - shift
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``VERSIONS``
     - 768
     - versions in the pool, a multiple of 128 from 768 to 1024
   * - ``DSP_CREDITS``
     - 8
     - dispatch credits after reset, 1 to 15

Descriptor
----------

``in_desc`` is ``{task_id[47:0], op3, op2, op1, op0}``, with op0 in bits 43:0. Each operand is ``{mode[1:0], addr[41:0]}``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Meaning
   * - 0
     - operand not used
   * - 1
     - read
   * - 2
     - write
   * - 3
     - read-write

The task's slot is ``task_id[8:0]``. The runtime numbers tasks in program order, so consecutive tasks take consecutive slots. Task IDs need not be consecutive; a descriptor whose slot still holds an earlier task waits at intake. A task depends only on true dependences: a read (or the read part of a read-write) waits for the latest earlier task in intake order that writes the same address. Writes never wait.

Two operands of one descriptor that name the same address are merged into one operand whose mode is the union of both (read and write give read-write). Each operand removed this way is counted in ``OPS_MERGED``. A descriptor with no used operand is ready at once.

Intake
------

A descriptor is taken on a rising edge where ``in_valid`` and ``in_ready`` are both high. ``in_ready`` is low:

- while ``rst_n`` is low, and until the map clear that follows the reset has finished (256 cycles),
- while ``CTRL.INTAKE_EN`` is 0,
- while the two-entry intake buffer is full. The buffer fills when the descriptor at its head waits because its slot still holds an earlier task (until that task's completion has been released), or when the rename lanes are full. One more descriptor is therefore taken after a descriptor that waits for its slot.

A descriptor with three or four used operands after merging takes two cycles in the rename lanes, so such descriptors are sustained at one every two cycles; the intake buffer can take two in consecutive cycles. The descriptor's fields need not be held after the transfer. ``in_valid`` may fall, and ``in_desc`` change, in a cycle without a transfer.

Dispatch
--------

``dsp_valid`` is high for one cycle for each flit, and ``dsp_data`` then holds the task ID. Between flits ``dsp_data`` keeps the last flit sent, and it is 0 after reset.

The credit count starts at ``DSP_CREDITS`` after reset. Each flit spends one credit, and each cycle with ``dsp_credit`` high returns one. A flit is sent only while the count is above zero. A credit returned while the count is already ``DSP_CREDITS`` is ignored, unless a flit is sent in the same cycle. A flit and a returned credit in the same cycle leave the count unchanged. ``CTRL.DISPATCH_EN`` at 0 holds flits back without changing the count.

A task is offered once all the versions it reads have been written, that is once the tasks it depends on have completed. Each accepted task is dispatched exactly once. The order among tasks that are ready at the same time is free.

Without contention means that no other task is renamed, released or woken in those cycles, at most two used operands of the task fall in one map bank, the completion makes ready at most two versions, no two of them in one VST bank, and the task's rename does not meet the release of a version that it reads. Latency without contention, counted in clk cycles from the edge that takes the transfer to the edge at which ``dsp_valid`` is high:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Limit
   * - intake of a task with no pending input
     - its flit
     - 10 cycles
   * - the completion of the last task that a task depends on
     - its flit
     - 9 cycles

Completion
----------

A completion is taken on a rising edge where ``cpl_valid`` and ``cpl_ready`` are both high. ``cpl_tag`` is ``task_id[11:0]`` of a dispatched task, so its slot is ``cpl_tag[8:0]``. ``cpl_ready`` is low during reset and the map clear, and while the release lanes are full. ``cpl_valid`` may fall, and ``cpl_tag`` change, in a cycle without a transfer.

The completion is checked against the slot's state at the edge that takes it:

.. list-table::
   :header-rows: 1

   * - Slot state
     - Outcome
     - Counter
     - Log reason
   * - dispatched, ``task_id[11:9]`` equal to ``cpl_tag[11:9]``
     - the task completes
     - ``TASKS_DONE``
     -
   * - dispatched, ``task_id[11:9]`` differs
     - dropped (stale)
     - ``CPL_STALE``
     - 1
   * - taken but not yet dispatched
     - dropped (early)
     - ``CPL_EARLY``
     - 2
   * - idle, or already completed
     - dropped (duplicate)
     - ``CPL_DUP``
     - 3

A dropped completion changes nothing else. The first dropped completion after ``ERR_LOG`` was cleared is logged there. A completed task's slot is free again once its operands have been released, a few cycles after the completion.

AHB-Lite registers
------------------

The subordinate decodes a 4 KB window (``haddr[11:0]``). A transfer starts on an hclk edge where ``hsel``, ``hready`` and ``htrans[1]`` are high. Only word transfers (``hsize`` = 2, ``haddr[1:0]`` = 0) are supported. Any other size or alignment gets the two-cycle ERROR response and has no effect. IDLE and BUSY transfers get a zero-wait OKAY.

Every register lives in the clk domain, so each word transfer is carried across to it. ``hreadyout`` is low while the transfer crosses, 5 to 7 hclk cycles at the rated clocks, and goes high with ``hresp`` at OKAY. A read returns its data in ``hrdata`` in the cycle in which ``hreadyout`` returns high. ``hrdata`` is 0 in every other cycle. A write takes effect in the clk domain before ``hreadyout`` returns high. A write to ``CTRL`` acts on the cluster links before ``hreadyout`` returns high. Reads of unused offsets return 0 and writes to them, or to read-only registers, are ignored. Bits that a register does not name read 0.

Counters are 32 bits wide, wrap, and are cleared only by the core reset. A read of a counter as it changes returns its value in one clk cycle between the request reaching the clk domain and the reply leaving it, never a mix of two values. ``TASKS_IN`` and ``TASKS_OUT`` count a transfer by the second clk edge after it. ``TASKS_DONE``, ``CPL_STALE``, ``CPL_EARLY``, ``CPL_DUP`` and ``ERR_LOG`` take a completion when its check has read the table, in the order the completions were taken, which waits while the release lanes are full, so a completion taken before a write to ``ERR_LOG`` can be logged after it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x54535541
     - block ("TSUA"), the same in both revisions
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - bit 0 ``INTAKE_EN``, bit 1 ``DISPATCH_EN``
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bit 0 ``CLEARING`` (map clear after reset), bit 1 ``IDLE`` (no slot in flight and the version state banks' release queues empty; a predecessor release or a retirement's map clear can still be on its way for a few cycles after ``IDLE`` rises)
   * - 0x00C
     - ``CREDITS``
     - RO
     - ``DSP_CREDITS``
     - bits 3:0, dispatch credits held. The count drops at the edge at which ``dsp_valid`` rises.
   * - 0x010
     - ``TASKS_IN``
     - RO
     - 0
     - descriptors taken
   * - 0x014
     - ``TASKS_OUT``
     - RO
     - 0
     - flits sent
   * - 0x018
     - ``TASKS_DONE``
     - RO
     - 0
     - completions accepted as valid
   * - 0x01C
     - ``OPS_MERGED``
     - RO
     - 0
     - operands removed by merging at intake
   * - 0x020
     - ``CPL_STALE``
     - RO
     - 0
     - stale completions dropped
   * - 0x024
     - ``CPL_EARLY``
     - RO
     - 0
     - early completions dropped
   * - 0x028
     - ``CPL_DUP``
     - RO
     - 0
     - duplicate completions dropped
   * - 0x02C
     - ``ERR_LOG``
     - RW
     - 0
     - bit 31 valid, bits 17:16 reason, bits 11:0 tag; any write clears it
   * - 0x030
     - ``POOL_FREE``
     - RO
     - ``VERSIONS``
     - bits 10:0, free versions
   * - 0x034
     - ``VERSIONS``
     - RO
     - ``VERSIONS``
     - size of the version pool
   * - 0x038
     - ``IN_FLIGHT``
     - RO
     - 0
     - bits 9:0, slots in flight
   * - 0x03C
     - ``EVICTIONS``
     - RO
     - 0
     - map entries evicted by writes to a full set

``POOL_FREE`` equals ``VERSIONS`` whenever no task is in flight and the release pipeline has drained (``STATUS.IDLE`` at 1 for 64 cycles is enough).

Resets
------

The two domains are reset separately. A reset of one domain leaves the other running. A reset pulse of any length, even shorter than a clock period, resets its whole domain. The core domain runs with hclk stopped while no transfer is in flight.

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer. It resets the whole core domain: tasks in flight are dropped, counters clear, the credit count returns to ``DSP_CREDITS`` and every map entry is cleared over the next 256 cycles (``STATUS.CLEARING``). The cluster's dispatcher and completion source must be reset with ``rst_n``, so that no credit or completion from before the reset arrives after it. While ``rst_n`` is low and during the clear, ``in_ready`` and ``cpl_ready`` are low, ``dsp_valid`` is low and ``dsp_credit`` is ignored. The first descriptor and the first completion can be taken in the first cycle in which the ready signal is high again.

``hresetn`` is asserted asynchronously and released through a two-stage synchronizer. It resets the AHB subordinate. The registers stay as they are, because they are in the clk domain.

The crossing between the two domains is reset on both sides when either reset is asserted. A transfer cut by ``hresetn`` may or may not have taken effect. A transfer that is in flight when ``rst_n`` is asserted, or that starts while the core domain is in reset, is held with ``hreadyout`` low until the core domain is out of reset, and is then carried out. A read then returns the value after the reset. The fabric reset ends two hclk edges after ``hresetn`` is released, when the subordinate's own synchronizer lets go. The AHB manager must be held in reset by the same synchronized reset, as is usual for a bus in one clock domain, so it starts no transfer before then. The first transfer can start in the first cycle after the fabric reset ends, that is in the third hclk cycle after ``hresetn`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two operands of one descriptor on one address
     - merged into one operand, see Descriptor
   * - a read renamed in the cycle in which its producer's completion is taken
     - the read either finds the version written or is woken by that completion; the task is dispatched once, after the completion
   * - two frees to one allocator half in one cycle
     - both are queued; no version is lost, so ``POOL_FREE`` returns to ``VERSIONS``
   * - a completion and the rename of a task that depends on it, in one cycle
     - as for the read above
   * - a write to a full map set of unready versions
     - the write waits until one of them is written; the set is not overfilled
   * - an AHB read of a counter as it changes
     - a value of one cycle, see AHB-Lite registers
   * - a flit and a returned credit in one cycle
     - both counted, see Dispatch
   * - ``rst_n`` or ``hresetn`` with traffic in flight
     - see Resets

Scan
----

In shift mode (``test_mode`` and ``scan_en`` at 1) the sixteen chains shift from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``hclk``. ``scan_out`` is 0 in the RTL, before scan insertion.
