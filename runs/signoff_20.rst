Layout of the current RTL (signoff-20)
======================================

signoff-20 is ``make signoff TSU_CORES=12 JOBS=8`` in a fresh clone of fc657ca with no ``build`` folder, started at 16:09 UTC on a machine of 15 cores and 47 GB. It lays out revision A of the RTL of fc657ca, which has all the mends of the reset, the wake latency (both causes) and the written-once rate, with the restored macro derate, outline and scan enable checks. During placement the clone was moved forward to 4038c45, which changes no input of the flow (case files, run records and the assertion check). Bench runs, mutants and rate draws ran beside it at 2 to 3 threads until 16:25, and nothing but this run afterwards.

A first start of the same command on 0d88bb0 at 14:59 was stopped in the global route stage at 16:08, when the rate draws found that RTL under the target on one draw (``runs/wake_latency_2.rst``). Its stages are in ``runs.csv`` (synth-25 to grt-20). Its placement read -0.035 ns at SS with the worst paths in VST bank 0's release row select, and its clock tree stage took 24 minutes with 65 endpoints left. signoff-20's placement of the same logic with fc657ca's change read -0.017 ns, and its clock tree stage took 6 minutes with the usual 15 endpoints at ``scan_out[0]``, so the difference is run to run and not in the change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Ended (UTC)
     - Wall time
     - Result
   * - synthesis
     - synth-26
     - 16:16
     - 7 min
     - 149,787 cells, 23,784 flops, 19,715.8 um2; revision B's synthesis beside it passed
   * - floorplan and placement
     - place-22
     - 16:35
     - 19 min
     - core 200.448 x 319.680 um, die 204.768 x 324.000 um (66,345 um2); setup -0.017 ns at SS (TNS -0.272 ns)
   * - clock tree
     - cts-22
     - 16:41
     - 6 min
     - 1,804 hold buffers; setup -0.405 ns at ``scan_out[0]`` on 15 endpoints
   * - global route and repair
     - grt-21
     - 16:57
     - 16 min
     - no overflow (31.03%), 202 buffers in 67 slew nets, 294 setup endpoints repaired to +0.0006 ns, 247 hold buffers; 5.9 GB
   * - detailed route
     - route-10
     - 17:58
     - 1 h 1 min
     - violations after each pass 85,525, 18,488, 16,555, 593, 14, 1, 1 and 0; 29.2 GB
   * - ECO stage, first round
     - eco-18
     - 19:09
     - 1 h 11 min
     - setup +0.0054 ns at SS, hold +0.0049 ns at FF after the splice, and 14 pins over the slew limit (below)
   * - ECO stage, second round
     - eco-18b
     - 19:51
     - 31 min
     - one buffer for 14 far SE loads; setup +0.0054 ns at SS, hold +0.0055 ns at FF, no slew miss by the stage's extraction; 152,154 cells

ECO stage
---------

The detailed route left setup at -0.051 ns at SS (TNS -4.717 ns) and hold at -0.003 ns at FF by the stage's extraction. The threshold swaps met both in ten setup rounds and three hold rounds (111 swaps). The routed repair then buffered two far-load nets and resized for slew, with no slew miss left by estimate, and 400 nets went to the window route, 337 of them because their wires ran over the 36 changed cells. The first window route stopped on two pins without an access point (DRT-1231) and routed clean after those nets lost their wires.

After the splice the extraction read 14 clock-gate SE pins of VST bank 2 over the 0.32 ns limit, up to 0.3608 ns. They hang on one scan enable net (``net31307``) that a BUFx16f at x 91 um drives to 36 loads spread over 66 by 44 um, and the rerouted wire to the far clock gates set their slew. The swap session after the splice swapped its one eligible driver twice and left all 14, because a threshold swap does not shorten a wire. The chain was stopped in the fill step, before any sign-off run.

The stage now runs the routed repair a second time on the spliced database when the swaps leave slew misses (f406a1f). In that round ``repair_design`` stopped with EST-0104 (inconsistent parasitics state) after the fillers were removed, so the estimates and the extraction are read again at that point (0f96540). The second round then found the same 14 loads and hung them on one buffer halfway to their centre:

.. code-block:: text

   eco before slew_violations 14
   eco far-load buffer eco_far_1 at 60.9525 252.6525 for 14 loads of net31307
   eco repaired slew_violations 0

Both changes were copied into the clone and the second round was run with the same commands as the new recipe (``round2.sh``, not committed), since ``make`` would have rerun the whole stage for the changed scripts.

The second window route stopped once on the same kind of pin as the first round's and routed clean on its second attempt. The extraction of the spliced database then read:

.. code-block:: text

   eco after slow setup_wns_ns 0.0054 setup_endpoints 0 hold_wns_ns 0.0245 hold_endpoints 0
   eco after fast setup_wns_ns 0.2746 setup_endpoints 0 hold_wns_ns 0.0055 hold_endpoints 0
   eco after slew_violations 0

Fill, GDS and own checks
------------------------

The finish stage (fill, reports, merge) ran with the ORFS commands of ``make final`` directly, from 19:51 to 19:57. The sign-off run and our own checks (``make own-checks``) then started beside each other at 19:57. The own checks read:

.. code-block:: text

   CHECK scan_shift PASS lengths 1586,1583,1577,1588,1600,1567,1579,1597,1566,1586,1587,1589,1579,1567,1581,55; 23787 flops, every chain flushed
   CHECK xprop PASS 697 clk and 402 hclk cycles, 12 tasks, 8 AHB transfers; no control output unknown
   CHECK clock_tree FAIL slow skew 61.6 ps (limit 80), insertion 372.4 ps (limit 350), 23759 sinks; fast skew 52.9 ps (limit 80), insertion 279.8 ps (limit 350), 23759 sinks
   CHECK clock_slew FAIL typical 45 of 26033 clock pins over 60 ps, worst 110.55 ps at clk_branch_0_1_0_8/A
   CHECK slvt_share PASS 15.9% SLVT (24205 of 152154 cells), limit 35%
   CHECK utilization PASS start 52.1% (target 52% +/- 0.5 points), 43.4% of free rows; final 53.9%, 45.6% of free rows (6_final.odb)

Clock insertion at SS and slew inside the tree stay misses as before, a little smaller than on signoff-19 (388.7 ps and 48 pins). Their pending rows give these figures.

The sign-off run's memory rose to 27.7 GB used on the machine within four minutes, with the own checks beside it, so revision B's ECO stage, whose window route takes 22 to 25 GB, was not started beside it.

Sign-off
--------

``signoff run signoff/tsu.toml --record -j 8 --out build/signoff/tsu`` started at 19:57 on the final database. By 20:38 every check that had finished passed except ir (lock, rebuilt, frozen and antenna are not applicable in a clone outside the project folder or on this kit)::

   PASS  electrical   13 of 13 items passed, 996 s
   PASS  slack        48 of 48 items passed, 1004 s
   FAIL  ir           1 of 2 items passed, 1435 s
           fail drop/VSS: 4.0544 % (at most 3), 28.4 mV at place18669 (164.457, 247.32)
   PASS  mutants      2 of 2 items passed, 1611 s
   PASS  drc          3 of 3 items passed, 1699 s
   PASS  rtl          7 of 7 items passed, 2362 s

The run ended with the session at about 20:40, with its routing check unfinished, so it wrote no record.

In the VSS voltage map of that run, 25 of 374,635 nodes read over 2%, all on the M1 rail of one row section at y 247.32 um between x 162 and 166 um, which ends in the row's east end cap beside a macro. The cells there are a placement buffer, a rename gate and the clock branch buffer ``clk_branch_1_1_2_5`` (a BUFx24). VDD read 2.03%.

The supply rails below the macros
---------------------------------

The special wires of VSS around that point (read from the final database) show the cause. The rail at y 247.32 um is the top rail of row 907, the last row below VST bank 3, whose halo starts at that height. The core grid's M5 straps at x 153.66, 159.06 and 164.46 um end at y 246.803 um, on the V2 stack of the rail below (246.78 um), so pdngen trimmed them one rail short of the halo. West of the VST column the rail meets straps every 5.4 um as usual; from x 142.86 um to its end at 166.10 um it has no V2 at all, 23.2 um of 18 nm M1 and M2 fed from one end, with the clock buffer 2 um from the far end. signoff-19 had the same grid and floorplan but no large cell at that end.

A scan of every M2 followpin rail of both nets for the points farther from a V2 than 8.1 um (one and a half strap pitches; the grid's regular rails come within 5.6 um) finds 13 stretches, all on VSS and all on the last rail below a macro row: below each VST bank (y 33.48, 104.76, 176.04 and 247.32 um, 11 to 23 um), below both map macro columns (middle gaps of 21.6 and 27 um) and below the first table column (14.2 um at y 52.92 um). VDD has none: its last rail lies half a row lower, where the straps still reach.

The flow now mends these rails after the ECO stage (``flow/pdn_repair.py``, 157c2a5), in place on ``5_route.odb``, which the finish step reads:

- a strap of the same net that ends within 1.2 um of such a rail, with no connection on it, is extended to the rail and given the grid's own via stack (V2, M3 pad, V3, V4), copied from the strap's other crossings, where every new shape keeps 50 nm from other nets' shapes on its layer;
- where no strap can be joined, single-cut V2 vias and a one-track M3 wire tie the rail to the next VSS rail, which the straps feed, every 1.35 um on a free M3 track (spacing rules of the kit's M3 and V2), over cells that draw on M1 alone.

The script reached this form in three steps, each judged on signoff-20's ECO database:

- The first form put stitches over flops and clock gates with M2 shapes. The sign-off run started on that database (22:00, stopped at 22:11) failed its placement item, since check_placement takes a vertical supply wire on M2 or M3 over such a cell as a blocked layer (DPL-0010 on 7 cells); its LVS item passed. The stitches now avoid those cells and run from rail centre to rail centre, so that they lie over the two rows between the rails alone (7c8abfe's parent, 157c2a5).
- The kit's DRC deck on clips of the 26 repair windows, before and after the repair (our own check ``pdn_drc``, ``flow/pdn_drc.py``), then found 12 V2.S.1 markers that the layout before the repair does not have: stitch cuts on the next rail beside a stack's cut. The stitches now keep the V2 and M3 rules to the grid's own cuts and pads (7c8abfe). A sign-off run on the second form (22:25, stopped at 22:43) had passed placement, LVS and the other checks that finished by then.
- The third form gives the same counts. ``pdn_drc`` on it finds 48 new markers, all in the two via-width rules that the grid's own stacks break at every crossing (V2.M3.AUX.2 16 new and 125 before in the same windows, V4.M5.AUX.2 32 new and 342 before), one and two for each join, which copies those stacks.

On signoff-20's ECO database (final-6)::

   pdn repair: 13 rail stretches beyond 8.1 um of a connection, 16 of 84 strap joins and 68 stitches added, 0 stretches left

Bank 3's rail got four joins (x 153.66 and 159.06 um from below, and the two macro-grid straps at 155.09 and 160.49 um from above), which leave 5.6 um from the last V2 to the rail's end; 68 of the planned joins were left out for signal wires within 50 nm, mostly M4 wires along the halo's edge. In check mode (``TSU_PDN_CHECK=1``) the script fails on the database before the repair (13 stretches) and passes on the one after it. Fill, reports and GDS were then made again with the ORFS commands of ``make final`` (22:43 to 22:55, final-6), and ``signoff run --only placement`` passed 4 of 4 items.

Sign-off of final-6
-------------------

``signoff run signoff/tsu.toml --record -j 8 --out build/signoff/tsu`` on final-6's database, 22:55 to 23:36 (signoff-20b)::

   PASS  placement    4 of 4 items passed, 54 s
   PASS  lvs          7 of 7 items passed, 722 s
   PASS  electrical   13 of 13 items passed, 1036 s
   PASS  slack        48 of 48 items passed, 1042 s
   PASS  ir           2 of 2 items passed, 1340 s
   PASS  drc          3 of 3 items passed, 1681 s
   PASS  routing      5 of 5 items passed, 2478 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9 synth_cells=1.4979e+05 die_area_um2=66345 core_area_um2=64079 cell_area_um2=22575 wire_length_um=1.5321e+06 power_mw=148.39 period_ns=1.176 setup_slack_ns=0.005431 hold_slack_ns=0.005582 timed_endpoints=1.2561e+05 exceptions=10 excepted_endpoints=51028 max_delays_ns=13.176
   SIGNOFF PASS tsu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other item passed as well (size, structure, design, grid, bench, equiv, crossings, coverage, macros, parasitics, power, corners, gatesim, mutants, exceptions, clocks, constrained, sdc, rtl). ``signoff run signoff/tsu.toml --only lock`` in the project folder passed 2 of 2 items. The run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-20 (final-5)
     - signoff-20b (final-6)
   * - static drop, VDD
     - 2.03%
     - 2.03% (14.2 mV)
   * - static drop, VSS
     - 4.05% (28.4 mV), fail
     - 1.67% (11.7 mV)
   * - setup at SS, hold at FF
     - pass (48 of 48)
     - +0.005431 ns, +0.005582 ns
   * - power at TT, workload
     - not recorded
     - 148.39 mW

Our own checks on final-6 (``make own-checks`` beside the sign-off run): scan shift (16 chains, 23,787 flops), four-state, SLVT share 15.9% and utilization 52.1% at the start pass, and ``pdn_rails`` passes (no rail stretch beyond 8.1 um of a connection). Clock insertion at SS (372.4 ps, skew 61.5 ps) and 45 clock tree pins over 60 ps at TT (worst 110.55 ps) fail as before, and stay pending rows. ``pdn_drc`` failed in that run because the stream of the layout before the repair stopped on the macros, which have no layout; with the macros left empty, as the flow's GDS step leaves them (4bf144d), it passed as above.

Views
-----

``make views-one TSU_CORES=2`` in the same build folder (views-6, beside the sign-off run) built revision A's views, and their three checks passed: the abstract, the netlist (functional mode at SS from the netlist, SPEF and SDC: setup +0.005 ns and hold +0.024 ns, the same as from the database), and the GDS (one top cell, 204.768 by 324.000 um).

Not run
-------

- A look into pdngen for why it ends the straps at the last rail that lies wholly below the halo's edge (VDD's at 247.05 um, reached by its strap up to 247.073 um) and not at the one on the edge (VSS's at 247.32 um). The floorplan's grid (``flow/pdn.tcl``) is unchanged, so every new layout gets the repair after its ECO stage.
- A full-die run of the kit's DRC deck; sign-off's drc item ran on its sample of windows, and ``pdn_drc`` on the repair's windows.
