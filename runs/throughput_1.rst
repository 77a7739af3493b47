Throughput change
=================

The frozen RTL misses the sustained rate. The bench's workload run (reference mix, recurring addresses) measured 359.18 M tasks/s against 425.0, which is 0.42 tasks per cycle against 0.5. The VST row pipeline binds: about 8% of row operations hit the 8-row buffer, and each miss holds the head of the macro op FIFO for a second cycle. The specification's cycle model section names six changes that bring the model to 0.5 tasks per cycle. The RTL already had two of them (two posted writes a cycle and installs alternating between empty ways). This record covers the other four:

- a VST row buffer of 16 rows that writes fresh rows back last,
- both release operations of a plain write (``REL_W`` of N and ``REL_NWD`` of its predecessor P) in one lane slot,
- retire credits that hold the release port, with the consumer capacity check moved into map M1,
- row reads that bypass the row buffer (a miss takes no victim).

Cycle model evidence
--------------------

We ran the cycle model at ``VERSIONS`` 768 with the two changes that the RTL has and the four above, at commit fa1d0d8, 20,000 cycles after 2,000 cycles of warm-up:

.. code-block:: text

   python3 model/cycle_model.py --pattern PATTERN --lag LAG --versions 768 \
       --posted-both-ways --alternate-ways --paired-next-writer --clear-credits \
       --row-buffer 16 --row-reads-bypass --fresh-rows-last

The lag is the least number of cycles from a task's intake to its completion. At lags of 32 and 64 the model reaches 0.5 even without the four changes, while the RTL reached 0.42 in the bench, whose cores run a task for 4 to 44 cycles. The model overlaps a row buffer miss with the next operation, and the frozen RTL spends a second cycle at the FIFO head on every miss, which the bypass removes for row reads. The long lags show what each change buys in the model. Each entry is tasks per cycle and lost intake cycles, and every run drained with every task dispatched after its producers and the pool back to 768.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Lag 100
     - Lag 160
   * - recurring (the bench's workload run)
     - 0.5000, 0 lost
     - 0.5000, 0 lost
   * - written once (the bench's stream run)
     - 0.5000, 0 lost
     - 0.5000, 0 lost
   * - random, recurring
     - 0.5000, 0 lost
     - 0.5000, 0 lost
   * - random, written once
     - 0.3870, 4,521 lost
     - 0.3855, 4,580 lost

At lags 32 and 64 the set gives 0.5000 with no lost cycle on both reference patterns. Random addresses written once stay at about 0.39 with or without the changes, because random sets fill and writes wait for a way. That pattern is not a target.

The busiest resources of the set are the release lanes (1.000 of their slots) and the VST macro ports (1.000 on the recurring and written-once patterns at lag 100, with reads and write-backs at 0.500 each). Neither has margin, so any cycle that the RTL loses there is lost from the rate.

Each subset below leaves one change out, with all other flags as above:

.. list-table::
   :header-rows: 1

   * - Left out
     - Recurring, lag 100 / 160
     - Written once, lag 100 / 160
     - Random recurring, lag 100 / 160
   * - nothing
     - 0.500 / 0.500
     - 0.500 / 0.500
     - 0.500 / 0.500
   * - paired release operations
     - 0.333 / 0.333
     - 0.500 / 0.500
     - 0.333 / 0.333
   * - retire credits
     - 0.500 / 0.500
     - 0.500 / 0.500
     - 0.500 / 0.500
   * - 16 rows (8 rows, fresh rows last, bypass)
     - 0.500 / 0.500
     - 0.400 / 0.400
     - 0.392 / 0.433
   * - row read bypass
     - 0.500 / 0.500
     - 0.500 / 0.475
     - 0.398 / 0.432
   * - fresh rows last
     - 0.500 / 0.500
     - 0.463 / 0.400
     - 0.408 / 0.432
   * - all three row buffer changes
     - 0.500 / 0.500
     - 0.402 / 0.400
     - 0.384 / 0.433
   * - all four
     - 0.333 / 0.333
     - 0.402 / 0.400
     - 0.333 / 0.333

The retire credits change no figure on these patterns. Without them, random addresses written once stop making progress (no progress after cycle 4,954 at lag 100, and with nothing of the four after cycle 2,001), so the credits are kept for liveness, not for rate. The runs were made four at a time, and their outputs stayed in the build folder.

Differences between the RTL and the model
-----------------------------------------

- The model returns a retire credit when map M0 takes the clear, and counts a clear that waits in the map's queue against both the queue's room and the credits. The RTL has 4 credits that cover its own outgoing clear queue and returns each when the map's clear queue takes the clear. The RTL can therefore have more retirements in flight than the model, never fewer.
- The model keeps the capacity check in the VST rename port. The RTL moves it into map M1 as the specification states (the model's workloads never reach 15 consumers).
- A push that misses spends two cycles at the head of the RTL's macro op FIFO and one in the model, and the RTL sends a new version's fresh row through the FIFO, where the model writes it into the row buffer at rename.
- The model's completions wait in an unbounded queue in front of the release lanes. The RTL's drain queue had two entries, and that cost the rate (see below).

What was built
--------------

The four changes follow the specification (VST status stage, VST macro pipeline and row buffer, Release, Map):

- ``tsu_vst_bank``: 16 rows of 32 bits (head 13, location 10, predecessor valid and row 9) with valid, dirty and fresh bits. A write-back takes the lowest dirty row that is not fresh, and a fresh row only when all 16 are valid. A row read that misses leaves the FIFO with its macro read and finishes in a one-entry read stage, which reads the macro again when its wake or predecessor output is full.
- ``tsu_release`` and ``tsu_vst_bank``: a plain write and its predecessor's ``REL_NWD`` travel in one lane slot (``rel_pred_valid``, ``rel_pred``) and one release queue entry of 20 bits, which the release port carries out in two turns.
- ``tsu_vst_bank``: the release port holds an operation whose retire test passes while no retire credit is left. The sweep that retried skipped retirements is gone. On a shared row the rename port goes first in the cycle after the release port held for a credit (a registered flag), and the release port then waits. The rename port's holds are judged from the operation's kind alone.
- ``tsu_vst_bank`` and ``tsu_map_bank``: the VST counts its versions with ten or more consumers (``crowded``), and map M1 replays a read that hits while the bank is crowded, until a registered lookup of the hit version shows fewer than 15 consumers and no read of it on its way to the VST. The VST answers the lookup for the one row that M1 names (``full_row``, ``full``).

The bench then reached 405.99 M tasks/s. A probe of the workload run (a monitor outside the repository, bound to the bench) showed completions refused at ``cpl_ready`` in 50% of the cycles and flits leaving at 0.456 per cycle, so the versions of every address piled up as superseded until bank 1's pool was empty (at cycle 6,000), and writes in map banks 1 and 3 waited 879 cycles each for a grant. The release lanes send a four-operand task in two cycles, which is the whole lane budget at the rate. With two drain entries, the next task's table read had to be granted in the first cycle of the current task's release, and a table write in that half at that cycle cost a lane cycle. With a third entry the read can start a task earlier, and completions were refused in 28% of the cycles with no loss of rate.

Bench figures
-------------

Every figure is from ``make bench JOBS=4`` (``signoff run signoff/tsu.toml --only lock,design,bench -j 4``), as printed on its ``figures:`` line. All 16 bench runs passed at every commit below.

.. list-table::
   :header-rows: 1

   * - Commit
     - RTL
     - M tasks/s
     - Intake latency
     - Wake latency
   * - fa1d0d8
     - frozen RTL
     - 359.18
     - 10
     - 9
   * - 01a8d35
     - the four changes
     - 405.99
     - 10
     - 9
   * - af08df0
     - and a drain queue of three
     - 425.17
     - 10
     - 9
   * - 1cbaac0
     - with the reset of the drain entries' valid and sent bits merged and the fresh-bit match qualified by the row's valid bit
     - 425.17
     - 10
     - 9
   * - 1996ef4
     - the cheaper capacity check and the shared row select (see Area)
     - 425.17
     - 10
     - 9
   * - 529b2ab
     - with the reset of the drain entries' op valid bits only merged
     - 425.17
     - 10
     - 9
   * - c8b2c99
     - registered credit-wait flag for the ports' shared-row rule (see Timing)
     - 425.17
     - 10
     - 9
   * - fc5bff8
     - rename port holds judged from the operation's kind (see Timing)
     - 425.17
     - 10
     - 9

The limit is 425.0 M tasks/s, one task every two cycles, and the intake cannot go faster, so 425.17 means that the intake took a task every two cycles over the whole measured window, from task 256 to task 4,352. There is no margin left on this workload. The ``lock`` item of the same runs failed on ``signoff/tsu.limits.toml``, which differs from the locked copy in two rows (the planned cell count and the die area goal) that this branch does not carry. That is not a bench item, and no change of this record touches the file.

Mutants
-------

``make mutants JOBS=4`` passed at 1cbaac0 (26 of 30 caught over all modules against a bar of 26, 20 of 20 in control logic against 14) and again at de14d02, the RTL of the last syntheses: 27 of 30 over all modules and 16 of 20 in control logic, with one mutant set aside by rule each time. No design change was made for a survivor. The survivors of de14d02 and the test each needs:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Test that would catch it
   * - ``tsu_vst_bank.sv`` line 934, ``stage_walk`` stuck at 1 (bank 1), also at 1cbaac0
     - a retire read that misses the row buffer also sends a wake event for the old chain head
     - a retire read of an evicted row whose chain head names a slot that holds a new pending task, which the spurious decrement would dispatch early
   * - ``tsu_vst_bank.sv`` line 234, the full lookup's compare inverted or stuck (banks 1 and 3, three mutants), and ``tsu_map_bank.sv`` line 836, ``out_pop`` inverted in ``popped_read`` (bank 2)
     - the capacity check of a crowded bank replays too often or not at all
     - the capacity run's fifteen consumers of one version, repeated with a version in each of the four banks (the bench uses bank 0 only), with the sixteenth read renamed in the cycle after the fifteenth
   * - ``tsu_sram_256x64.sv`` line 11, bit 1 of the VST bank 1 macro's write data stuck at 0, also at 1cbaac0
     - the head operand's low bit is lost when a row goes back to the macro
     - a wake of a waiter on operand 1 or 3 from a row that was written back and read again
   * - ``tsu_wake.sv`` line 410, early count entry select stuck at 1, also at 1cbaac0
     - every early-count entry takes an early start
     - outside this change

``make coverage JOBS=4`` (``signoff run signoff/tsu.toml --only coverage -j 4``) passed at de14d02.

Area
----

We synthesized the whole design with ``make synth TSU_CORES=4`` four times. synth-9 (RTL of 1cbaac0) gave 150,839 cells, 23,655 flops and 19,564.9 um2 of cells, 1,782.6 um2 more than synth-7 (2bf0029, the frozen RTL with the drain entries' reset, 17,782.3 um2). That is over the 1,400 um2 that the outline's die area goal leaves. Counting cells by unit path in both netlists gave 1,583 um2 more in ``u_vst``, 178 in ``u_map`` and 16 in ``u_release``. Stand-alone syntheses of one VST bank (Yosys and ABC on the kit's RVT typical libraries, outside the flow) split the VST's share: 209 um2 a bank for the eight more rows, 75 um2 a bank for the per-version full flags and the crowded OR, and the rest for the fresh bits, the read stage and the wider release queue.

Two changes followed, with the bench unchanged at 425.17 M tasks/s:

- b43ea97: the crowded bit comes from a count of the bank's versions with ten or more consumers, kept by the two ports, and the VST answers a lookup of the one row that M1 names instead of exporting 192 full flags to a 192-way select in the map (46 um2 less per VST bank stand-alone).
- 1996ef4: the write-back and the head op read the rows through one select, because they never use a buffered row in the same cycle (22 um2 less per bank).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Flops
     - Cell area (um2)
     - Added to synth-7 (um2)
   * - synth-7
     - 2bf0029
     - 136,842
     - 21,778
     - 17,782.3
     - 0
   * - synth-9
     - 1cbaac0
     - 150,839
     - 23,655
     - 19,564.9
     - 1,782.6
   * - synth-10
     - 1996ef4
     - 144,120
     - 23,719
     - 18,956.3
     - 1,174.0
   * - synth-11
     - c8b2c99
     - 143,997
     - 23,723
     - 18,982.4
     - 1,200.1
   * - synth-12
     - fc5bff8
     - 144,687
     - 23,723
     - 19,047.6
     - 1,265.3

synth-12, the RTL of this branch's last commit of RTL, adds 1,265.3 um2, of which the flops are about 565 um2 (1,945 more, at the kit's 0.29 um2 for a plain flop before the scan swap). The cell count is 7,845 above synth-7. synth-11 and synth-12 changed little logic (a flag and simpler holds), so their differences to synth-10 are mostly the synthesis scatter that xprop_2 records for unchanged units.

Timing
------

No placement was run. To see whether the change lengthens the worst paths, we timed the synthesized netlists in OpenSTA without wires, at the kit's SS libraries with ``constraints/tsu_func.sdc`` (a script outside the repository), against the netlist of h-xprop's synth-8 (41e1c8e, the frozen RTL with the drain reset). In that netlist the worst map endpoints are the output queue's count flops, with 191.3 to 224.9 ps of slack, on the path from the queue's head pointer through the VST rename port's status read and hold to ``mop_ready`` and back.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Slack at ``out_count[0]`` of map banks 0 to 3 (ps)
   * - synth-8 of h-xprop (41e1c8e)
     - 224.9, 212.0, 195.1, 191.3
   * - synth-10 (1996ef4)
     - 120.6 in bank 2, the worst endpoint of the netlist
   * - synth-11 (c8b2c99)
     - 107.4 in bank 0, the worst endpoint of the netlist
   * - synth-12 (fc5bff8)
     - 382.8, 403.0, 364.7, 377.1

In synth-10 the path ran through a chain of wide ANDs after the rename port's row select that the older netlist did not have. Taking the release port's done signal out of the rename port's collision test (c8b2c99, a registered credit-wait flag instead) did not help. What did help (fc5bff8) was to judge the rename port's holds from the operation's kind alone: it holds any operation while the free FIFO is full and counts every read as a push for the macro FIFO's room, so ``mop_ready`` no longer depends on the status read at all. The bench rate did not change. In synth-12 the worst ``clk`` endpoints are the intake's clock gate enables (162.4 ps), as in the older netlist (164.1 ps), and no map or VST endpoint is among the first twenty. These figures have no wires and no clock tree, so they rank paths and do not replace a placement run.


What was not run
----------------

- No placement, clock tree or routed timing run was made of this RTL (see Timing for the check without wires).
- The Murphi pipeline model does not yet contain the capacity check in M1 or the paired release entry, and was not run.
- The gate-level bench was not run, and neither was the four-state check.
