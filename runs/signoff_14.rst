A clean build of both revisions on a new machine (signoff-14)
=============================================================

signoff-14 is ``make signoff TSU_CORES=12 JOBS=8`` at niceness 5 in a fresh clone of 35d1f55 with no
``build`` folder, started at 19:03:17 UTC. The machine of the earlier sessions was replaced between
sessions (15 cores, AMD EPYC, 47 GB), and signoff-12's and signoff-13's build folders went with it, so
neither of them has a verdict. The clone was not moved forward: every stage ran from 35d1f55. Nothing else
ran beside the flow but a memory watchdog outside the repository, which would have killed revision B's ECO
stage first had the machine fallen under 3 GB free.

The databases repeat those of signoff-8 and signoff-9 in every figure that their records give (cells, area,
slack after placement, the tree's leaf drivers, slew and hold buffers at global route, usage at global
route). Their SHA-1 on this machine, for the next run to compare::

   c0978f96c411662671e3aa54bac0377b176233b4  3_place.odb
   0dda7b54d13b5a7c39e27b4a41e3251f3ef33287  4_cts.odb
   6de0177318e9474ac5414c6a3e9c80cd440a85a1  5_1_grt.odb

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
     - synth-20
     - 19:11
     - 8 min
     - 142,710 cells, 23,731 flops, 18,941.2 um2, as synth-19; revision B's synthesis beside it, 7 min 18 s
   * - floorplan and placement
     - place-16
     - 19:34
     - 23 min
     - setup +0.011 ns at SS and +0.281 ns at FF, hold +0.014 and +0.001 ns, 140,653 cells, 20,965.2 um2, as place-15
   * - clock tree
     - cts-17
     - 19:41
     - 7 min
     - 1,855 leaf drivers under the root at (91.9, 158.7) um, 22 macro leaves, two trunk stages, as cts-15
   * - global route and repair
     - grt-16
     - 20:05
     - 24 min
     - no overflow (33.49%), 357 slew buffers in 155 nets, as grt-14; 5.7 GB
   * - detailed route
     - route-7
     - 21:09
     - 1 h 4 min
     - violations after each pass 84,341, 19,668, 17,409, 577, 26, 2, 2 and 0, as route-6; 28.6 GB; ``5_3_fillcell.odb`` SHA-1 3dc63b03460375b4ad97ef6a0942adc6f9f248e3
   * - ECO stage
     - eco-15
     - see below
     - see below
     - as eco-14 and eco-14b in every printed figure: swaps -0.066 ns on 408 endpoints (TNS -10.161 ns) to +0.0001 ns in 10 rounds; routed repair of 19 slew misses (28 buffers, 1 resize, 1 far-load buffer, 3 hold buffers, 35 cells to legalize); 424 touched nets, 357 of them over the changed cells; window attempt 1 stopped on DRT-1231 at ``u_wake.loaded[197]$_SDFFE_PP1P_/SE`` (``net25948``) after 8 min; the retry (425 windows, 94,330 nets kept) 7,831, 720, 405, 93, 40, 39, 39, 2, 2 and 0 violations; splice of 431 nets, 145,082 other wired nets unchanged; extraction -0.0101 ns on 20 endpoints at SS; second swap round: 1 cell, +0.001 ns at SS, hold +0.005 ns at FF, no slew miss
   * - fill, reports, GDS
     - final-3
     - 22:38
     - 10 min
     - ``6_final.odb`` SHA-1 b8fe0fa9f145fe1e2b0b973302d1e4e5841e78f5, ``6_final.gds`` 4d4af59438427b1432cd101b01715668736f6850
   * - sign-off, revision A
     - signoff-14
     - 23:17
     - 38 min
     - **SIGNOFF PASS**
   * - own checks, revision A
     - signoff-14
     - 23:23
     - 7 min
     - scan shift, four-state, SLVT share and utilization pass; clock tree (insertion at SS) and clock slew (pins inside the tree) fail, as on their pending rows
   * - revision B's ECO stage
     - eco-b-10
     - 23:01
     - 22 min
     - stopped by the memory watchdog in its window route (below); revision B not signed off by this command

The ECO stage's steps on this machine: the swap session 21:10 to 21:32, the routed repair 21:32 to 21:38, the
window route's first attempt 21:40 to 21:48 (its router stopped 2 min 42 s into its first pass), the unwire
and global route of ``net25948`` 21:49, the second attempt 21:50 to 22:13, the splice 22:14, the reports and
the second swap round 22:15 to 22:29.

``make signoff`` itself ended at 23:23:51 with exit status 1, 4 h 20 min 34 s after it started, because
revision B's ECO stage had failed. Revision A's flow took 3 h 35 min to its final database and its sign-off
run 38 min.

Revision A's verdict
--------------------

The last lines of ``signoff run signoff/tsu.toml --record -j 8`` (checks in the order they ended, notes cut
to those that say what was left out)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 61 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  bench        16 of 16 items passed, 124 s
   PASS  crossings    9 of 9 items passed, 198 s
           note: mode shift only shifts scan chains, and was not searched
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 261 s
           note: compared only with scan_en = 0
   PASS  macros       11 of 11 items passed, 433 s
   PASS  lvs          7 of 7 items passed, 719 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed, 721 s
   PASS  parasitics   3 of 3 items passed, 736 s
   PASS  slack        42 of 42 items passed, 742 s
           note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 742 s
   PASS  power        4 of 4 items passed, 1279 s
   PASS  gatesim      24 of 24 items passed, 1569 s
   PASS  ir           2 of 2 items passed, 1672 s
   PASS  exceptions   3 of 3 items passed, 1812 s
   PASS  constrained  19 of 19 items passed, 1812 s
   PASS  clocks       16 of 16 items passed, 1812 s
   PASS  sdc          21 of 21 items passed, 1812 s
   PASS  mutants      2 of 2 items passed, 2065 s
   PASS  drc          3 of 3 items passed, 2073 s
           note: the deck ran on 128 of the die's 640 windows; --seed draws others
           note: 75949 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  routing      5 of 5 items passed, 2263 s
   PASS  rtl          7 of 7 items passed, 2284 s
           note: not a full proof: 56 of 73137 compare points rest on 20000 random cycles
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's own extraction and timing, worst path of each kind in mode func (from ``report.json``):

=====================  ==========  ==========================================================================
item                   slack (ns)  path
=====================  ==========  ==========================================================================
setup, SS              +0.000879   ``u_map.g_bank[2].u_bank.out_first[1]`` to ``u_vst.g_bank[2].u_bank.pending_rename_status[7]``
setup, TT              +0.19457    ``cpl_valid`` to ``u_release._8497_/D``
setup, FF              +0.26821    ``cpl_valid`` to ``u_release._8497_/D``
hold, SS               +0.024691   ``u_vst.g_bank[0].u_bank.wk_slot[2]`` to ``...g_row_entry[7].entry_data[11]/SI``
hold, TT               +0.013718   the same path
hold, FF               +0.005378   ``u_release.drain_op_pred[96]`` to ``u_rename.entry_data[486]/SI`` (a scan link)
=====================  ==========  ==========================================================================

- Signal slew: no pin over 0.32 ns at any corner; worst 0.3111 ns at FF, 0.3107 ns at SS, on the scan
  enable pin of the clock gate copy ``u_vst.g_bank[2].u_bank.g_group[0].u_gate.u_icg_copy16/SE``.
- Clock (sign-off's ``clocks``): 23,765 clock pins; worst register or macro clock slew at TT 52.608 ps
  (limit 60); ``clk`` port skew 28.0 ps at SS against 58.8 ps.
- Congestion: global route without overflow at 33.49% of resources (grt-16); the detailed route ended with
  no violation, and the window route of the ECO stage with none.
- DRC: no marker in a judged rule on 128 of 640 windows; 75,949 markers in the 17 rules that stock blocks
  break too; no wire, via or pin of the database missing from the GDS. Routing: 0 opens in 145,875 signal
  nets, no short, nothing above M7.
- IR drop, static: 1.515% (10.6 mV) on VDD and 1.608% (11.3 mV) on VSS, limit 3%.
- Power at TT on the workload run: 147.6 mW, 109.5 mW of it in the macros (an estimate from their Liberty).
- Bench 425.17 M tasks/s (the lowest run 421.01), intake latency 10, wake latency 9; lines and branches 100%,
  mutants 100%.

The own checks (``make own-checks``, on ``6_final.odb`` with sign-off's SPEF where they read one)::

   CHECK scan_shift PASS lengths 1580,1580,1584,1579,1581,1586,1566,1581,1598,1558,1583,1578,1576,1588,1566,55; 23739 flops, every chain flushed
   CHECK xprop PASS 697 clk and 402 hclk cycles, 12 tasks, 8 AHB transfers; no control output unknown
   CHECK clock_tree FAIL slow skew 59.0 ps (limit 80), insertion 369.1 ps (limit 350), 23708 sinks; fast skew 51.7 ps (limit 80), insertion 277.2 ps (limit 350), 23708 sinks
   CHECK clock_slew FAIL typical 19 of 25821 clock pins over 60 ps, worst 100.46 ps at clk_branch_1_0_2_0/A
   CHECK slvt_share PASS 15.7% SLVT (22704 of 144537 cells), limit 35%
   CHECK utilization PASS start 51.9% (target 52% +/- 0.5 points), 42.1% of free rows; final 56.6%, 48.3% of free rows (6_final.odb)

The two failing own checks stand on the pending rows ``clock_tree`` and ``clock_slew`` with these figures.

Revision B in this command (eco-b-10)
-------------------------------------

``make signoff`` of 35d1f55 ran revision B's ECO stage beside revision A's sign-off run. The patch was the
same as in eco-b-6 (124 cells: 112 added, 12 spares, no start cell moved), 505 nets over the new cells were
routed again, and the global route left all 773 touched nets guided. The window route (761 windows, 108,118
nets and 127,783 cells kept) reached 22.4 GB in its first pass, while sign-off's main process held 11.2 GB and
its routing tiles 9.8 GB each. At 23:01:06 the machine had 2 GB available, and the watchdog killed the stage's
processes, as it was set to, so that the kernel would not pick sign-off's. The stage failed, and ``make
signoff`` printed that revision B was not signed off.

77af978 therefore runs revision B's ECO stage after revision A's sign-off and own checks, alone, at the flow's
thread count.

Revision B on signoff-14's build (eco-b-11)
-------------------------------------------

After ``make signoff`` had ended, the clone was moved forward to 77af978 (which changes only the ``signoff``
recipe and revision B's thread count) and ``make signoff-b TSU_CORES=12 JOBS=8`` was started in the same build
folder at 23:27, to run revision B's ECO stage alone at 12 threads and then its sign-off. The patch was the
same (124 cells, no start cell moved, 773 touched nets). The window route's first attempt stopped in its third
pass with DRT-1231 on ``u_vst.g_bank[0].u_bank.g_group[4].group_status[208]$_DFF_P_/SI`` (net ``u_vst._8805_``,
a scan link); the second attempt (762 windows) ran 5,534, 203, 79, 3, 3 and 0 violations and ended with no
marker. The splice took the wires of 765 of the 777 touched nets (the other 12 have one pin each) and found
the 144,860 other wired nets unchanged.

The stage's own extraction of the spliced database then read::

   eco after slow setup_wns_ns -1.5976 setup_endpoints 939 hold_wns_ns 0.0247 hold_endpoints 0
   eco after fast setup_wns_ns -0.2549 setup_endpoints 507 hold_wns_ns 0.0052 hold_endpoints 0
   eco after setup_tns_ns -922.280
   eco after slew_violations 136

with the worst slews on the patch's own pins (``eco_b_b1_hold_53/A1`` 661 ps, ``eco_b_b0_status_16/A2``
652 ps, against 320). A scratch query of ``5_4_eco_repaired.odb`` (not committed) shows the cause:

=====================================  ========================  ===============================  ==========
pin                                    its cell and place (um)   driver and place (um)            net HPWL
=====================================  ========================  ===============================  ==========
``eco_b_b1_hold_53/A1``                OA21x2 at (84.4, 15.1)    INVx1 ``eco_b_b1_super_46`` at   197.5 um
                                                                 (99.2, 156.6)
``eco_b_b0_status_16/A2``              AO21x1 at (143.3, 26.5)   INVx1 spare at (101.5, 158.2)    199.4 um
``eco_b_b0_flag_25/B``                 AND2x2 at (143.2, 23.8)   NAND2x1 spare at (90.7, 158.2)   186.9 um
``eco_b_b3_inv_126/A``                 INVx1 at (99.4, 156.6)    NAND2x1 ``eco_b_b3_done_125`` at 136.7 um,
                                                                 (132.4, 260.3)                   22 pins
=====================================  ========================  ===============================  ==========

The VST banks' logic lies at the south (banks 0 and 1, y 15 to 30 um) and the north (bank 3, y about 255 um)
of the die, while the spare gates stand in one group near the centre (y about 158 um). ``eco_b.tcl`` places a
new cell at the mean of the driver places of the existing nets that it touches and skips nets of the patch
itself, takes any free spare of the same master within 40 um of that place, and sizes nothing. Cells whose
nets are mostly the patch's own, and the spares it takes, therefore land at the centre, 130 to 200 um from
the bank they serve, with x1 drivers on nets of up to 200 um. Threshold swaps, the only timing repair of the
stage, cannot recover 1.6 ns: the second swap round changed 87 and then 63 cells in its first two rounds with
939 and 932 endpoints still failing.

The stage's second swap round was still running, at its sixth round with 911 endpoints failing, when it was
stopped at 00:25 to build the changed placement below (eco-b-13), so this database has no sign-off verdict.

The placement of new cells, changed (eco-b-12)
----------------------------------------------

The commit after this record places each new cell at the centre of its nets, each net counted once at the
mean place of all its pins (loads as well as drivers), the patch's own nets with the places of the other new
cells on them, found together in 40 rounds; nets of more than 50 pins do not count. A spare is still taken
only within 40 um of that place. eco-b-12 ran only ``eco_b.tcl`` of that commit, at two threads, on a copy of
signoff-14's final database (scratch flow variant, 1 min 42 s)::

   eco-b cell places: 124 found in 40 rounds, 0 without a net to place them by
   eco-b cells: 122 added, 2 spares used, 193105 fill cells taken out
   eco-b placement: 0 start cells moved, limit 1445
   eco-b global route: 745 touched nets, 0 without a guide

The half perimeters of the nets on new and reused cells (nets of up to 60 pins; a scratch query of the two
placed databases, not committed):

==========================  =====  ==============  ============  ==================
placed database             nets   largest (um)    mean (um)     nets over 50 um
==========================  =====  ==============  ============  ==================
eco-b-11 (old placement)    279    199.4           30.3          57
eco-b-12 (new placement)    278    92.3            8.6           9
==========================  =====  ==============  ============  ==================

A timing estimate of the placed databases was tried (placement estimates on the changed nets and revision
A's SPEF on the rest) and read the same -415 ps on both, with no slew miss on either, where eco-b-11's routed
extraction read -1.598 ns and 136 slew misses: the mixed parasitics did not describe the patch, so that
estimate is not used here. eco-b-12 was not routed, and nothing sizes or buffers the patch yet: the nine
nets still over 50 um need that, within the 150 cells that the goal allows (122 are added now).

eco-b-13 is ``make signoff-b TSU_CORES=12 JOBS=8`` at 221b4fe in the same build folder, started at 00:25:25
with that placement. Its window route ended with no marker at the first attempt, the splice took 735 of 747
touched nets (the rest have one pin) and found the other 144,890 wired nets unchanged, and its extraction
read::

   eco after slow setup_wns_ns -0.5243 setup_endpoints 916 hold_wns_ns 0.0247 hold_endpoints 0
   eco after fast setup_wns_ns 0.2324 setup_endpoints 0 hold_wns_ns 0.0059 hold_endpoints 0
   eco after setup_tns_ns -338.099
   eco after slew_violations 9

against eco-b-11's -1.598 ns and 136 slew misses. The worst path at SS runs from
``u_vst.g_bank[3].u_bank.release_low[4]`` to ``release_high[10]`` through eight x1 cells of the patch
(``eco_b_b3_super_112`` OR5x1 to ``eco_b_b3_inv_126``), the last two adding 128 and 161 ps, the NAND2x1
``eco_b_b3_done_125`` driving 22 pins. The second swap round changed 45, 59 and 67 cells in its first three
rounds with 906 endpoints still failing, and the run was stopped at 00:58 in that round, since its sign-off
could not end within the session. So revision B still misses setup at SS, by 0.524 ns, and needs the patch's
cells sized and its high-fanout nets buffered, or the free decision's logic restructured; neither is written.
