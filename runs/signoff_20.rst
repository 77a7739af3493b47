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

``signoff run signoff/tsu.toml --record -j 8 --out build/signoff/tsu`` started at 19:57 on the final database. At 20:38 every check that had finished passed except ir (lock, rebuilt, frozen and antenna are not applicable in a clone outside the project folder or on this kit; routing and rtl were still running, and the goals follow the record)::

   PASS  electrical   13 of 13 items passed, 996 s
   PASS  slack        48 of 48 items passed, 1004 s
   FAIL  ir           1 of 2 items passed, 1435 s
           fail drop/VSS: 4.0544 % (at most 3), 28.4 mV at place18669 (164.457, 247.32)
   PASS  mutants      2 of 2 items passed, 1611 s
   PASS  drc          3 of 3 items passed, 1699 s

The drop is local. In the VSS voltage map of that run, 25 of 374,635 nodes read over 2%, all on the M1 rail of one row section at y 247.32 um between x 162 and 166 um, which ends in the row's east end cap beside a macro. The cells there are a placement buffer, a rename gate and the clock branch buffer ``clk_branch_1_1_2_5``. VDD reads 2.03% and signoff-19 read 1.87% and 1.46% on the same floorplan and grid. Why this rail piece carries more current or has a weaker path to the straps in this layout has not been traced, so revision A is not signed off.

Not run
-------

- Revision B's ECO stage and sign-off on this database.
- The hand-off views of this database.
- A trace of the VSS drop.
