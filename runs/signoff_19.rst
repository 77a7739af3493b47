Layout of the reset and wake latency mends (signoff-19)
======================================================

signoff-19 is ``make signoff TSU_CORES=12 JOBS=8`` in a fresh clone of 30bd83e with no ``build`` folder, started at 08:09 UTC on a new machine of the same kind (15 cores, 47 GB). It lays out revision A of the RTL of 7c2efd5, which mends the core reset at the ports and the wake latency, with the restored macro derate, outline and scan enable checks. It is the same RTL and flow as signoff-18, which did not finish, so every stage up to the ECO stage's first extraction could be compared with it. The clone was moved forward twice: to a436747 during placement, which changes only ``flow/eco_timing.tcl`` (the setup swap rounds ahead of the routed repair end after two single-cell rounds in a row), and to 4a07644 before the second sign-off run, which changes only the sign-off configurations (below). Nothing else ran on the machine until the ECO stage, and from then on only bench runs at 2 to 3 threads and a placement probe at 3 threads.

The RTL on the main line has since taken the written-once rate mend (f445db0), so this layout is not of the current RTL.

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
     - synth-22
     - 08:15
     - 6 min
     - 145,665 cells, 23,744 flops, 19,171.0 um2, as synth-21; revision B's synthesis beside it passed
   * - floorplan and placement
     - place-18
     - 08:33
     - 18 min
     - core 198.720 x 317.520 um, die 65,346 um2; setup -0.041 ns at SS (TNS -0.192 ns), as place-17
   * - clock tree
     - cts-19
     - 08:44
     - 10 min
     - 1,569 hold buffers; setup -0.383 ns at ``scan_out[0]`` on 531 endpoints, as cts-18
   * - global route and repair
     - grt-18
     - 09:02
     - 19 min
     - no overflow (32.33%), 257 buffers in 97 slew nets, 241 hold buffers, as grt-17; 5.9 GB
   * - detailed route
     - route-9
     - 10:17
     - 1 h 15 min
     - violations after each pass 83,490, 19,360, 16,588, 716, 17, 2, 1, 1 and 0, as route-8; 28.3 GB
   * - ECO stage
     - eco-17
     - 11:48
     - 1 h 31 min
     - setup +0.0013 ns at SS, hold +0.0057 ns at FF, 148,112 cells (below)
   * - fill, reports, GDS
     - final-4
     - 12:00
     - 12 min
     - ``6_final.odb``, ``6_final.gds``
   * - sign-off, first run
     - signoff-19
     - 12:15
     - stopped
     - crossings failed (below); the run was stopped, so the rest did not print
   * - sign-off, second run
     - signoff-19b
     - 12:59
     - 43 min
     - SIGNOFF FAIL: electrical (one pin 0.3 ps over the slew limit); goals open (the rate of this RTL); 25 passed
   * - slew swap and GDS again
     - eco-17b, final-4b
     - 13:07
     - 8 min (after 5 min for the swap session and reports)
     - one driver swapped; no slew miss; setup +0.003 ns at SS
   * - sign-off, third run
     - signoff-19c
     - 13:46
     - 39 min
     - SIGNOFF OPEN: 26 passed; open: goals (the rate of this RTL)
   * - own checks
     - signoff-19
     - 12:25
     - 9 min
     - scan shift, four-state, SLVT share and utilization pass; clock tree and clock slew fail (below)

signoff-18 had reached the end of detailed routing in 4 h 8 min with other runs beside it; signoff-19 took 2 h 8 min to the same point, and 3 h 51 min to the GDS.

ECO stage
---------

The extraction of the routed database read as in eco-16::

   eco before slow setup_wns_ns -0.055 hold_wns_ns -0.002
   eco before fast setup_wns_ns 0.278 hold_wns_ns -0.008
   eco before setup_tns_ns -5.363

The threshold swaps ran nine setup rounds on 314, 140, 82, 45, 38, 6, 5, 4 and 4 endpoints (65, 26, 11, 9, 6, 3, 2, 1 and 1 cells), at about 2.5 minutes a round, and the new rule ended them after the two single-cell rounds. Three hold rounds followed (3, 1 and 0 cells). The session left setup at -0.005 ns on 3 endpoints, all on one kind of path: from map bank 3's ``out_version`` through the VST's rename status logic to ``u_vst.g_bank[3].u_bank.pending_rename_status[7]``. The launching register's clock arrives at 373.7 ps and the capturing one's at 291.8 ps, so 82 ps of the cycle go to skew between the two banks' branches of the tree.

The routed repair then found 12 slew misses (9 buffers) and 32 setup endpoints at its 5 ps margin (14 buffers, 34 cells resized, 30 of them to another threshold), and inserted 10 hold buffers, with 37 cells to legalize and 297 nets to route again (228 of them for wiring over the changed cells). The window route's first attempt ended with no violation after seven passes (4,906, 293, 137, 7, 1, 1 and 0), and the splice took all 299 touched nets and found the 148,788 other wired nets unchanged. Its extraction read setup -0.033 ns at SS on 12 endpoints (TNS -0.195 ns), and the last swap session ended with none::

   eco setup round 1: 12 endpoints, 7 cells swapped
   eco setup round 2: 3 endpoints, 1 cells swapped
   eco setup round 3: 3 endpoints, 1 cells swapped
   eco setup round 4: 3 endpoints, 1 cells swapped
   eco setup round 5: 1 endpoints, 1 cells swapped
   eco setup round 6: 0 endpoints, 0 cells swapped
   eco after slow setup_wns_ns 0.0013 setup_endpoints 0 hold_wns_ns 0.0141 hold_endpoints 0
   eco after fast setup_wns_ns 0.2784 setup_endpoints 0 hold_wns_ns 0.0057 hold_endpoints 0

The steps: extraction 10:17 to 10:20, first swap session to 10:49, routed repair to 10:57, window route to 11:20, splice 11:21, report 11:26, second swap session to 11:41, reports to 11:48.

Crossings in shift mode
-----------------------

The first sign-off run failed ``crossings`` (10 of 11 items)::

   FAIL  crossings    10 of 11 items passed, 266 s
           fail unlisted/shift: 6 crossings with no [[crossing]] entry: hresetn (asynchronous) to
           u_fabric_reset.rst (hclk), rst_n (asynchronous) to u_core_reset.rst (clk), rst_n (asynchronous)
           to u_core_reset_hclk.rst (hclk). ...

The reset pins' entries were limited to the functional mode. Shift mode used to hold ``scan_en`` at 1, and sign-off then did not search it ("mode shift only shifts scan chains, and was not searched" in signoff-14). Since 4eae7ac shift mode leaves ``scan_en`` free, so that its paths are timed, and the search now reaches the reset synchronizers in that mode too. The design has no test bypass of the resets, so 4a07644 gives both reset pins a second entry of scheme ``reset`` for shift mode, in both revisions' configurations. ``signoff run signoff/tsu.toml --only crossings`` on signoff-19's final database then passed 13 of 13 items. The checks that had printed before the run was stopped (placement, size, structure, design, grid, bench, equiv, coverage) all passed.

Sign-off, second run
--------------------

``signoff run signoff/tsu.toml --record -j 8`` at 4a07644 on the same final database, 12:16 to 12:59 (signoff-19b)::

   PASS  crossings    13 of 13 items passed, 258 s
   PASS  lvs          7 of 7 items passed, 850 s
   PASS  macros       11 of 11 items passed, 975 s
   FAIL  electrical   11 of 13 items passed, 1068 s
           fail slew/func/SS: 1 pins over; worst u_vst._118144_/B 0.3203 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_vst._118144_/B 0.3203 ns (at most 0.32)
   PASS  slack        48 of 48 items passed, 1075 s
   PASS  gatesim      24 of 24 items passed, 1197 s
   PASS  ir           2 of 2 items passed, 1721 s
   PASS  drc          3 of 3 items passed, 2108 s
   PASS  rtl          7 of 7 items passed, 2471 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_mtasks_per_s: 423.77 (at least 425) [open: ...]
   SIGNOFF FAIL tsu (not signed off): 25 passed; failed: electrical; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The rate goal is open on this RTL, which lacks the rate mend, so no sign-off of this layout can pass. Its other figures:

===========================  ==========================================================================================
item                         signoff-19b
===========================  ==========================================================================================
setup, SS                    +0.001347 ns, ``u_map.g_bank[3].u_bank.out_version[24]`` to ``u_vst.g_bank[3].u_bank.pending_rename_status[7]``
setup, TT and FF             +0.2255 and +0.28299 ns
hold, SS, TT and FF          +0.019064, +0.011981 and +0.00565 ns
signal slew                  0.3203 ns at SS at ``u_vst._118144_/B``, against 0.32 (0.3073 at TT)
clock pins                   23,778; worst register or macro clock slew 49.751 ps at TT; ``clk`` port skew 25.6 ps at SS against 58.8
IR drop, static              1.8721% on VDD, 1.4611% on VSS (limit 3%)
power at TT, workload        148.6 mW, 109.5 of it in the macros
DRC                          no marker in a judged rule; 73,571 markers in rules that stock blocks break too
routing                      0 opens in 149,450 signal nets, no short, nothing above M7; 1,566,038 um of wire
===========================  ==========================================================================================

The pin over the slew limit is a NAND2 input at the end of net ``net19763``, which a BUFx6f_ASAP7_75t_L drives to 34 loads over about 30 by 50 um. The routed repair of the ECO stage had left no slew miss on its placement estimates, but the spliced database's extraction found this one (``eco after slew_violations 1`` in the stage's last report), and the swap session after the splice repairs only setup and hold.

c139596 lets the swap sessions after a splice also swap the driver of each pin over its slew limit to a faster flavor, where hold at its output keeps 15 ps. That session was run again in signoff-19's build with the new script (eco-17b), on the ``5_route.odb`` that the first run of it had written, followed by the stage's last two reports, the SDC copy, fill and GDS, which are the recipe's remaining steps::

   eco before slew_violations 1
   eco setup round 1: 0 endpoints, 0 cells swapped
   eco hold round 1: 0 endpoints, 0 cells swapped
   eco slew round 1: 1 pins, 1 drivers swapped
   eco slew round 2: 0 pins, 0 drivers swapped
   eco after slew_violations 0
   eco after slow setup_wns_ns 0.003 hold_wns_ns 0.014
   eco after fast setup_wns_ns 0.278 hold_wns_ns 0.006

A rebuild from c139596 should give the same database, because the first run of that session had left no setup or hold endpoint and the new script only adds the slew rounds after its other rounds. No rebuild was made to show it.

Sign-off, third run
-------------------

``signoff run signoff/tsu.toml --record -j 8 --out build/signoff/tsu_c`` at c139596 on final-4b's database, 13:07 to 13:46 (signoff-19c)::

   PASS  electrical   13 of 13 items passed, 1075 s
   PASS  slack        48 of 48 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 1540 s
   PASS  drc          3 of 3 items passed, 2052 s
   PASS  rtl          7 of 7 items passed, 2263 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN tsu (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passes. The one open item is the goal ``bench_mtasks_per_s`` (423.77 against 425.0), which this RTL misses and its pending row names, so this layout is not signed off. Setup at SS is +0.003166 ns (``u_vst.g_bank[2].u_bank.release_low[7]`` to ``queue_count[3]`` of the same bank), hold +0.00565 ns at FF, the worst signal slew 0.3108 ns at the pin that failed before, and the other figures are those of signoff-19b. ``runs/signoff.csv`` holds this run's recorded figures.

Probes of the rate mend
-----------------------

The rate mend was synthesized and placed at 3 threads in clones of its own beside signoff-19, to judge it before a layout. The first form (b1c7b45, synth-23 and place-19) gave 20,215.5 um2 and 155,571 cells, so the outline came to a die of 206.064 x 326.160 um (67,210 um2), over the cap of 67,000 um2, while its placement read -0.025 ns at SS (TNS -0.366 ns), on VST bank 1's ``release_low`` registers. The current form (f7f5ad2, synth-24 and place-20) gave::

   cell_area_um2 19716.1, 149914 cells
   core_width_um 200.448, core_height_um 319.680 (die 204.768 x 324.000 um, 66,345 um2)
   place setup_wns_slow_ns 0.012
   place hold_wns_slow_ns 0.014
   place setup_wns_fast_ns 0.332
   place hold_wns_fast_ns -0.002
   place setup_tns_ns 0.000
   place cells 147653

Its clock tree stage (cts-20, 4 threads) added 1,761 hold buffers and left setup at ``scan_out[0]`` (-0.407 ns on 15 endpoints), as the tree stage does before global routing buffers the scan end nets. Its global route and repair (grt-19, 4 threads, 30 min) found no overflow (31.60% of resources), put 252 buffers on 96 slew nets, repaired 289 setup endpoints to +0.009 ps at SS by the global route estimate and inserted 403 hold buffers. The current RTL therefore reaches global routing closed, as 7c2efd5's did (+0.7 ps in grt-18); routing, the ECO stage and sign-off of it have not run. ``make flow-check TSU_CORES=4 JOBS=4`` on place-20's database passed: the tools' checks in both modes, ``signoff run --early`` (placement 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21) and the plan check (core 200.448 x 319.680 um, aspect 1.595, start 0.521, 23,751 scan flops, 9 asynchronous reset flops).

Own checks
----------

``make own-checks`` on ``6_final.odb`` with the flow's extraction::

   CHECK scan_shift PASS lengths 1601,1564,1578,1589,1588,1560,1585,1592,1566,1577,1579,1592,1571,1575,1575,55; 23747 flops, every chain flushed
   CHECK xprop PASS 697 clk and 402 hclk cycles, 12 tasks, 8 AHB transfers; no control output unknown
   CHECK clock_tree FAIL slow skew 75.8 ps (limit 80), insertion 388.7 ps (limit 350), 23719 sinks; fast skew 67.5 ps (limit 80), insertion 294.8 ps (limit 350), 23719 sinks
   CHECK clock_slew FAIL typical 48 of 25960 clock pins over 60 ps, worst 154.56 ps at clk_branch_1_0_2_4/A
   CHECK slvt_share PASS 15.2% SLVT (22504 of 148112 cells), limit 35%
   CHECK utilization PASS start 52.1% (target 52% +/- 0.5 points), 43.1% of free rows; final 53.9%, 45.5% of free rows (6_final.odb)

The two failing checks stand on the pending rows ``clock_tree`` and ``clock_slew`` with these figures. Against signoff-14's tree on the previous RTL (369.1 ps, 19 pins), insertion at SS is 19.6 ps longer and 29 more pins are over 60 ps.

Not run
-------

- Revision B: its synthesis passed beside revision A's flow, but ``make signoff`` was stopped after the first sign-off run, before its ECO stage. The main line's RTL has moved on (the rate mend), so revision B is to be made on the next layout.
- Hand-off views of this layout: not built, for the same reason.
- ``lock`` in the clone: it lies outside the project's usual place, so sign-off found no lock to compare (N/A). ``signoff run signoff/tsu.toml --only lock`` in the project's checkout at 4a07644, whose limits file is the same, passed 2 of 2 items.
