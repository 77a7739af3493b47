Revision B on the current layout (eco-b-18, signoff-21)
=======================================================

Revision B's ECO stage ran on final-6, the database that signoff-20b signed off as revision A, in signoff-20's build folder at 12 threads. It was started by hand with ``make eco-b`` of dd85202 (the patch finder's fallback) and 157c2a5's recipe (the supply rail repair at the end of the stage), after revision A's sign-off run, since the window route needs the machine's memory beside nothing larger than our own checks.

A first start of ``make eco-b`` on signoff-20's database before the repair (21:23) stopped in the patch finder::

   eco_patch: no net for bank 2 release_yield (weight 127, best (52, [('u_vst._37469_', 1)]))

Synthesis had folded bank 2's yield (``credit_wait & mop_valid & rename_active`` and the row match) into an AO32 with another hold term, and kept no net of its values; rename_active was missing in the same bank. The finder now builds such a signal as the AND or NAND of two or three nets whose values together give it exactly, taking the product with the smallest cone, as its single-net search ranks ties (dd85202). On final-6 it took bank 2's yield as the row match, the complement of ``u_vst._8548_`` and the map bank's ``mop_valid`` register, and rename_active as a NAND of three nets; the other banks kept their own nets, and the patched database's simulation differed from the reference on 0 of 25,346 compare points.

Stage
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - patch and placement
     - 23:41
     - 152 patch cells (149 added, 3 spares), 135 pins moved, 12 nets spliced; no start cell moved
   * - window route
     - 00:07
     - 967 nets; violations 6,067, 234, 107, 12, 8, 8 and 0 after each pass, first attempt
   * - splice and extraction
     - 00:12
     - setup -0.0865 ns at SS on 437 endpoints (TNS -11.182 ns); hold +0.0244 ns at SS and +0.0056 ns at FF; no slew miss
   * - swap sessions
     - 00:55
     - -0.021 ns after the first (8 rounds), -0.004 ns after the second (8 rounds), +0.0002 ns with no endpoint after the third (5 rounds)
   * - supply rail repair
     - 00:59
     - nothing to add (final-6 was repaired); no stretch beyond 8.1 um
   * - fill and GDS
     - 01:08
     - final database of revision B

The worst path after the splice ran from bank 1's ``release_high[9]`` through the patch's done (``eco_b_b1_done_64``, an AO221) and its shared inverter (``eco_b_b1_inv_65``, an INVx1 at 99.8 ps driving a buffered net) to ``retire_outstanding[2]``. The threshold swaps took the misses from 437 endpoints to none in 21 rounds, which leaves 0.2 ps at SS by the flow's extraction. The inverter keeps its size, since the swaps change thresholds only.

Sign-off
--------

The first ``signoff run signoff/tsu_revb.toml --record -j 8`` (signoff-21, from 01:08) passed every item it reached by 01:28, slack included, but the slack check failed on the pending row that described revision B's setup miss on earlier layouts::

   FAIL  slack        48 of 49 items passed, 1031 s
           fail pending/*: nothing fails under the pending row tsu_revb:slack: remove the row

The row was removed and the run started again on the same database (signoff-21b, 01:28 to 02:15)::

   PASS  frozen       6 of 6 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 923 s
   PASS  slack        48 of 48 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1452 s
   PASS  rtl          7 of 7 items passed, 2026 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9 synth_cells=1.5008e+05 die_area_um2=66345 core_area_um2=64079 cell_area_um2=22590 wire_length_um=1.5343e+06 power_mw=148.58 period_ns=1.176 setup_slack_ns=0.000174 hold_slack_ns=0.005582 timed_endpoints=1.2561e+05 exceptions=10 excepted_endpoints=51028 max_delays_ns=13.176
   SIGNOFF PASS tsu_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other item passed as well, and ``signoff run signoff/tsu_revb.toml --only lock`` in the project folder passed. Setup at SS is met by 0.174 ps, which is all the margin the swaps left. ``runs/signoff.csv`` holds the run's figures.

Our own checks on revision B's final database (beside signoff-21) give the figures of revision A: scan shift, four-state, utilization, ``pdn_rails`` and ``pdn_drc`` (the repair added no shape) pass, SLVT share 16.1% (24,486 of 152,303 cells), and clock insertion at SS (372.8 ps, skew 61.8 ps) and 45 clock tree pins over 60 ps at TT (worst 110.43 ps) fail, as their pending rows say.

``make views-one TSU_CORES=2 TSU_VIEWS_REVISION=B TSU_VIEWS_RESULTS=build/flow/results/asap7/tsu/revb`` (views-7) built revision B's views, and their three checks passed (functional mode at SS from the netlist, SPEF and SDC: setup +0.000 ns, hold +0.024 ns). Its LEF and pin order are the same files as revision A's (``cmp``).

Not run
-------

- A sizing of the patch's done inverters: the swaps met setup without it, with 0.174 ps to spare, and a new layout may not.
- ``make signoff-b`` as one command: the stage and the sign-off runs were started by hand in signoff-20's build folder.
