Whole sign-off of the second freeze from a clean checkout (signoff-4)
====================================================================

The second freeze (RTL 4245d6c, flow and constraints of 5624689) was built and judged by one ``make signoff TSU_CORES=12 JOBS=8`` in a fresh clone of 5624689 with no ``build`` folder, on a machine with 15 cores and 47 GB. The command ran from 01:24:26 to 04:49:11 UTC, 3 h 24 min 45 s of wall time (``/usr/bin/time -v``), with a peak of 28.7 GB in detailed routing. It exited with status 2, because sign-off ended in SIGNOFF FAIL and one of our own checks failed. The stage names below (synth-16 to final-1, then signoff-4) are the stages of this one command.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Wall time
     - Result
   * - synthesis
     - synth-16
     - 5 min
     - 142,710 cells, 23,731 flops, 18,941 um2, byte-identical to the netlist of synth-15
   * - floorplan and placement
     - place-12
     - 17 min
     - setup +0.011 ns at SS, TNS 0, 140,653 cells, as place-11
   * - clock tree
     - cts-12
     - 6 min
     - ``flow/clock_tree.tcl``, as cts-10
   * - global route and repair
     - grt-11
     - 22 min
     - 33.61% of resources, no overflow, 361 slew buffers, 400 hold buffers
   * - detailed route
     - route-3
     - 69 min
     - no marker after eight passes
   * - ECO on the routed database
     - eco-6
     - 37 min
     - setup -0.073 to 0.000 ns at SS in 12 rounds of threshold swaps, hold met before and after
   * - fill, reports, GDS
     - final-1
     - 10 min
     - 144,439 placed cells
   * - ``signoff run signoff/tsu.toml --record -j 8``
     - signoff-4
     - 33 min
     - SIGNOFF FAIL
   * - ``make own-checks``
     - signoff-4
     - 6 min
     - four of five pass

Detailed routing::

   [INFO DRT-0199]   Number of violations = 83565.
   [INFO DRT-0199]   Number of violations = 20026.
   [INFO DRT-0199]   Number of violations = 17686.
   [INFO DRT-0199]   Number of violations = 703.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage on the routed database::

   eco before slow setup_wns_ns -0.073 hold_wns_ns 0.026
   eco before fast setup_wns_ns 0.279 hold_wns_ns 0.005
   eco setup round 1: 337 endpoints, 19 cells swapped
   eco setup round 13: 0 endpoints, 0 cells swapped
   eco after slow setup_wns_ns 0.000 hold_wns_ns 0.026
   eco endpoints left: setup 0, hold 0

Routing took 186 ps of setup from the figure at global route (+0.113 ns in grt-9 and grt-11), and the swaps gave it back.

Verdict
-------

::

   SIGNOFF FAIL tsu (not signed off): 24 passed; failed: rtl, slack; open: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``slack`` failed only on the pending list: every timing item passed, and the row ``tsu:slack`` was still there (``nothing fails under the pending row tsu:slack: remove the row``).
- ``rtl`` could not run. Our configuration still listed the release drain queue's registers as they were before the throughput change (``[[retimed]] registers: 'u_release.drain_op_kind[27]' matches no register of the RTL``). The queue now holds three entries of four two-bit kinds, and the kinds are only ``REL_R`` and ``REL_W``, so the upper bit of each kind is always loaded with 0. No earlier whole run judged the new RTL, so the list was never read against it.
- ``clocks`` and ``electrical`` were open on their pending rows, with new figures (below).

Timing
------

.. list-table::
   :header-rows: 1

   * - Corner, functional mode
     - Setup slack (ns)
     - Hold slack (ns)
   * - SS
     - +0.0002
     - +0.0262
   * - TT
     - +0.2048
     - +0.0152
   * - FF
     - +0.2789
     - +0.0047

Shift mode has the same hold slack and over 6.4 ns of setup slack. The worst setup path at SS runs from the map bank's output queue through the VST status read, the path that the swaps worked on::

   Startpoint: u_map.g_bank[3].u_bank.out_first[0]$_SDFFE_PP1P_
   Endpoint: u_vst.g_bank[3].u_bank.pending_rename_status[6]$_SDFF_PP0_
     0.3400 ^ u_map.g_bank[3].u_bank.out_first[0]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
     0.6378 ^ u_map._32931_/Y (INVx1_ASAP7_75t_R)
     0.9993 ^ u_vst._111694_/Y (NAND2x1_ASAP7_75t_R)
     1.4384 ^ u_vst.g_bank[3].u_bank.pending_rename_status[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                              -0.0350    1.4389   clock uncertainty
                               0.0228    1.4617   clock reconvergence pessimism
                                         0.0002   slack (MET)

The worst hold path at FF is a posted write into a map way's macro::

   Startpoint: u_map.g_bank[3].u_bank.pwb_data[156]$_DFF_P_
   Endpoint: u_map.g_bank[3].u_way0.u_macro
     0.3138 v u_map.g_bank[3].u_way0.u_macro/wd_in[27] (fakeram_256x64)
     0.2755 ^ u_map.g_bank[3].u_way0.u_macro/clk (fakeram_256x64)
                               0.0500    0.3091   library hold time
                                         0.0047   slack (MET)

Clocks
------

Port skew of ``clk`` was 50.6 ps against 58.8 at SS. Clock slew at TT was over 60 ps on 4 of 23,743 clock pins, worst 135.55 ps at ``u_map.g_bank[3].u_bank.m1_tag[15]`` CLK. That flop lies 27 um from its leaf buffer ``clk_leaf_287`` (BUFx12f), whose other two sinks sit beside the buffer. signoff-2 had 198 pins over on the stock tree, 188 of them behind the rename entries' gated trees.

Our clock tree check on the routed database and its extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Skew (ps), limit 80
     - Insertion (ps), limit 350
   * - SS
     - 83.5
     - 392.1
   * - FF
     - 71.8
     - 298.7

The routed tree is better than its global-route estimate in grt-9 (87.1 and 446.1 ps at SS) but still misses both figures at SS.

Signal slew
-----------

34 pins were over 0.32 ns at SS, 15 at TT and 38 at FF, in both modes, against 9 in signoff-2::

   place20509/A                                                   0.320000  0.420185  -0.100185 (VIOLATED)
   u_vst.g_bank[2].u_bank.g_group[2].group_status[183]$_DFF_P_/SI 0.320000  0.411211  -0.091211 (VIOLATED)
   u_vst.g_bank[2].u_bank.g_group[3].u_gate.u_icg_copy10/SE       0.320000  0.349203  -0.029203 (VIOLATED)
   place23382/A                                                   0.320000  0.346478  -0.026478 (VIOLATED)
   u_intake._3233_/A                                              0.320000  0.323923  -0.003923 (VIOLATED)

The drivers, read from the final database:

- ``u_vst._15328_``: the scan flop ``group_status[163]`` (SDFHx1, LVT) drives its scan successor and four gates over a long route with its QN, 0.41 to 0.42 ns at SS.
- ``net27634``: a BUFx16f repeater drives the scan enable pins of 23 clock gate copies in ``u_vst.g_bank[2]``. Its slew is nearly the same at TT (0.345 ns) and FF (0.348 ns) as at SS, so the wire sets it and a faster driver will not.
- ``net23382``: a BUFx5 with 15 loads, 0.346 ns at SS.
- ``net22766``: a BUFx10 with 91 loads in ``u_intake``, at most 4 ps over.

The repair after global route works on estimated wires, and the ECO stage swaps thresholds only, which keep every wire, so nothing repaired these nets after routing. A repair needs buffers on the routed database and a route of the touched nets, which the ECO stage's ``TSU_ECO_ROUTE=1`` branch has not yet finished.

Congestion, DRC, IR drop and power
----------------------------------

- Global route: 7,745,190 resources, 2,603,006 used (33.61%), no overflow on any layer.
- Routing check: no open or short among 145,777 signal nets, no router marker, no net above M7. 1,523,364 um of wire and 2,056,566 vias.
- DRC deck: no marker in a judged rule. The deck ran on 128 of the die's 640 windows, and 75,427 markers lie in 17 rules that stock blocks break too, which are not judged. LVS traced the GDS's metal to the cells' pins (ASAP7 has no LVS deck).
- Static IR drop with the supplies at the nine M9 pin shapes of each rail: 1.515% (10.6 mV) on ``VDD`` at ``u_map.g_bank[0].u_way0.u_macro`` and 1.608% (11.3 mV) on ``VSS`` at ``u_optable.g_half[1].g_column[4].u_sram.u_macro``, against 3%.
- Power at TT on the workload run: 147.4 mW, of which the macros take 109.5 mW.

Own checks
----------

::

   CHECK scan_shift PASS lengths 1581,1596,1572,1578,1571,1596,1562,1577,1594,1570,1584,1573,1573,1597,1560,55; 23739 flops, every chain flushed
   CHECK xprop PASS 697 clk and 402 hclk cycles, 12 tasks, 8 AHB transfers; no control output unknown
   CHECK clock_tree FAIL slow skew 83.5 ps (limit 80), insertion 392.1 ps (limit 350), 23708 sinks; fast skew 71.8 ps (limit 80), insertion 298.7 ps (limit 350), 23708 sinks
   CHECK slvt_share PASS 15.6% SLVT (22599 of 144439 cells), limit 35%
   CHECK utilization PASS start 51.9% (target 52% +/- 0.5 points), 42.1% of free rows; final 56.5%, 48.3% of free rows (6_final.odb)

The four-state check now passes on the final netlist, where signoff-2's failed.

Other figures
-------------

Bench 16 of 16 at 425.17 M tasks/s (421.01 to 425.17 over the runs), intake latency 10, wake latency 9, line coverage 100%, branch coverage 99.8%, mutants 96.7% (29 of 30, survivor 19 as before), equivalence of the final netlist with the synthesized one on every register, die 196.992 x 313.2 um (61,698 um2), 21,694 um2 of cell area in 144,439 placed cells.

What was not run
----------------

``rtl`` did not run in this command, for the configuration fault above. The DRC deck ran on a sample of windows, as sign-off runs it. Revision B is not part of ``make signoff`` yet.

Sign-off again with the configuration fixed (signoff-5)
-------------------------------------------------------

The merged-register list was brought to the RTL (7268b62), and the pending list lost the rows ``tsu:slack`` and ``xprop``, which now pass, and took the new figures of the other rows (ff91859). ``signoff run signoff/tsu.toml --record -j 8`` then ran alone in a clone at 7268b62 whose ``build/flow`` pointed at signoff-4's build, so it judged the same database, netlists and GDS. The flow's inputs are the same at both commits, since only the sign-off configuration and documents changed. It took 36 min::

   PASS  rtl          7 of 7 items passed, 2127 s
           note: not a full proof: 56 of 73137 compare points rest on 20000 random cycles (u_map.g_bank[0].u_bank.cq_version[0], ...)
   PASS  slack        42 of 42 items passed, 748 s
   OPEN  clocks       14 of 16 items passed, 1859 s
   OPEN  electrical   7 of 13 items passed, 734 s
   SIGNOFF OPEN tsu (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` are the same as signoff-4's. The comparison with the RTL is not a full proof: 56 compare points in the map banks' clear queue versions rest on the random runs. The verdict of the one clean-checkout command remains signoff-4's SIGNOFF FAIL, and signoff-5 shows that the only misses left on that database are clock slew on 4 pins, signal slew, and, in our own check, the clock tree at SS.

``make flow-check TSU_CORES=4``, which CI runs after placement, was run on signoff-4's placed database in the same clone at c579fe6 (flow inputs unchanged) and passed: ``FLOW CHECK PASS`` on all eight items, ``signoff run --early`` with lock, placement, exceptions, constrained and sdc passing (SIGNOFF PARTIAL, as an early run ends), and ``PLAN CHECK PASS`` (core 192.672 x 308.880 um, aspect 1.603, starting utilization 0.519, 414 ports placed in the pin order file's order, 23,739 scan flops and no plain flop).

Routed repair of the slew class (eco-7)
---------------------------------------

With memory to spare after signoff-4, the ECO stage ran again on a copy of signoff-4's build with its routed repair switched on (``make eco TSU_ECO_ROUTE=1 TSU_CORES=8`` in a clone at eef9416, flow inputs as 5624689 apart from that switch). The threshold swaps gave eco-6's result again, and the repair on the extraction then worked on the 48 slew misses that the stage counts at SS::

   eco before slew_violations 48
   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-0038] Inserted 29 buffers in 33 nets.
   [INFO RSZ-0051] Resized 15 instances: 3 up, 0 up match, 0 down, 12 VT
   eco repaired slow setup_wns_ns 0.0051 setup_endpoints 0 hold_wns_ns 0.0264 hold_endpoints 0
   eco repaired slew_violations 4
   eco touched nets: 72, of which 0 lost their wires in the repair

The four left are the scan enable pins of the clock gate copies on ``net27634`` (0.341 to 0.349 ns), which the repair did not buffer. The scan flop's net and the buffer nets were repaired on estimates. The detailed route of the 72 touched nets in the window copy (52,822 nets and 75,343 cells kept) then went further than any eco-5 run. Memory levelled off at 17.4 GB, but the route stopped at 90% of its first pass::

   Completing 80% with 1258 violations.
   [ERROR DRT-1231] Pin u_vst.g_bank\[0\].u_bank.g_group\[4\].group_status\[116\]$_DFF_P_/SE does not have access point
   Error: eco_window.tcl, 159 DRT-1231

The stage took 43 min and stopped with an error, so no routed figure exists. The pin that has no access point is a scan enable pin of a flop in another bank (at 103.5, 21.3 um). Its net, ``net26193`` (a scan enable net with 19 loads), is not among the 72 touched nets in ``5_4_eco_touched.txt``. The router therefore stopped on a wired net that the repair never touched. Unwiring such nets too and routing again is the next step. The four wire-limited pins also need a buffer of their own in the stage. Neither step was run.
