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
