Clock nets on M6 and M7
=======================

The clock nets above the leaf drivers are now routed on M6 and M7 at global route (``flow/grt_pre.tcl``, the PRE_GLOBAL_ROUTE_TCL hook), the double-spacing trunk rule stays on the 26 nets above the cluster level only, and a cluster takes up to 16 leaf drivers in place of 12. On place-22's database this takes 59.5 ps off the insertion at SS and leaves 17 tree pins over the slew limit at TT in place of 104, both by global route estimates.

Every run below is ``make grt TSU_CORES=4`` in a scratch clone of c3cb966 on place-22's database (``3_place.odb`` of signoff-20, the placement of final-6), against cts-22 and grt-21 of signoff-20 from the same placement. Clock figures are from our clock tree and clock slew checks with ``CHECKS_ESTIMATE=global_routing`` on each run's ``5_1_grt.odb``, the baseline read the same way, so they compare with each other and not with the extracted figures of final-6 (372.4 ps and 45 pins), which were about 15% lower for insertion. Scratch sessions (the tree, global route and estimates only, no repair, not committed) ranked the settings before the runs.

Which nets take the clock layers
--------------------------------

The floorplan stage sources the platform's ``fastroute.tcl``, which sets ``set_routing_layers -clock M4-M7`` (MIN_CLK_ROUTING_LAYER), and the range is kept in the database. The installed router gives the clock range only to a clock net that drives no register clock pin. A clock gate's CLK pin is not a register clock, so the cluster nets, which drive gate copies and leaf buffers, are inside the range, and the leaf nets are not. The guides of grt-21 show exactly that:

.. list-table::
   :header-rows: 1

   * - Level (nets)
     - grt-21, um by layer
     - grt-22d, um by layer
   * - trunk (2)
     - M4 109, M5 161
     - M6 106, M7 162
   * - root (1)
     - M4 13, M5 151
     - M6 6, M7 151
   * - branch1 (2)
     - M4 186, M5 26
     - M6 186, M7 26
   * - branch2 (4)
     - M4 96, M5 433, M6 163
     - M6 259, M7 429
   * - branch3 (16)
     - M2 and M3 59, M4 993, M5 1,214, M6 278, M7 12
     - M6 1,146, M7 1,025
   * - cluster (176 in grt-21, 128 in grt-22d)
     - M4 3,209, M5 3,528, M6 271, M7 12
     - M4 244, M5 696, M6 3,065, M7 2,851
   * - leaf buffers (453)
     - M2 4,619, M3 4,608, M4 329, M5 13, M6 72
     - M2 4,607, M3 4,627, M4 308, M5 15, M6 73

So the M5 to M7 rule of *Clock tree on the second RTL freeze* moved the cluster nets, not the leaf nets, and a rule for the trunk and branch nets alone is not possible with this command. The clock rule of the hook is ``set_routing_layers -clock M6-M7``, and the cluster nets come along.

The latest register at SS is the same in grt-21 and grt-22d. A scratch read of its clock path with the same estimates (arrival and slew in ps at each input):

.. list-table::
   :header-rows: 1

   * - Input
     - grt-21
     - grt-22d
   * - ``clk_trunk_1/A``
     - 62.7, 99.8
     - 50.9, 64.1
   * - ``clk_root/A``
     - 130.9, 105.4
     - 102.5, 65.5
   * - ``clk_branch_0/A``
     - 187.4, 65.4
     - 147.9, 45.3
   * - ``clk_branch_0_0/A``
     - 231.8, 41.8
     - 186.8, 34.1
   * - ``clk_branch_0_0_0/A``
     - 283.4, 72.9
     - 232.5, 60.0
   * - cluster buffer (``clk_branch_0_0_0_9/A``, ``clk_branch_0_0_0_7/A``)
     - 345.4, 87.6
     - 283.4, 62.1
   * - ``u_vst.g_bank[1].u_bank.g_group[4].u_gate.u_icg_copy14/CLK``
     - 390.6, 39.4
     - 330.3, 49.6
   * - ``u_vst.g_bank[1].u_bank.evictable[141]$_DFF_P_/CLK``
     - 438.2, 63.9
     - 378.7, 63.7

In grt-21 the buffers take 25 to 39 ps each and the wires between them 10 to 32 ps, the most on the two trunk nets (31 and 32 ps) and on the branch2 and branch3 nets (20 and 24 ps). The gain in grt-22d is spread over every net from the pin to the cluster buffer, wire and the buffer delay that the lower input slew saves.

Runs
----

- grt-22a, on cts-22's database: the hook alone, with the trunk rule on all 202 nets above the leaf level. The router met overflow on M6 and M7 and cleared it only by dropping the rule net by net, with 30 more iterations each (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_branch_0_0_2_2_net``). It was stopped 44 minutes into the stage, 30 of them in the router, with two rules dropped. A scratch route of the same database, 5 iterations a round, dropped 11 rules, nine of them on cluster nets, before the overflow cleared.
- cts-23b and grt-22b: the hook with the branch split ``2 2 8``, to see whether the branch3 nets can be cut to about 70 um. grt-22b met the same overflow and was stopped. A scratch route of cts-23b's tree on M6 and M7 gave branch3 nets of 28 to 89 um of half perimeter (median 60 um), but each branch2 net then drives eight buffers over 289 to 357 um of wire, and all 32 of their loads read 81 to 96 ps at SS. The load moves up the tree, as in construction E, so the split was not run further.
- cts-23c and grt-22c: the hook, with the trunk rule on the 26 nets above the cluster level (``flow/cts_post.tcl``). The global route took 5 extra iterations, as grt-21 took 4, and dropped no rule.
- cts-23d and grt-22d: as cts-23c with clusters of up to 16 leaf drivers (``TSU_CLOCK_CLUSTER``), so each branch3 net drives 8 cluster buffers in place of 11. In grt-22c, 33 of the 39 pins over the limit were still cluster buffer inputs on the branch3 nets, and the leaf drivers had room below the limit. In the scratch sessions, clusters of 14 gained nothing over 12, and clusters of 18 put leaf driver inputs at up to 109 ps at SS.
- cts-23e and grt-22e: as cts-23d with the cluster level also bounded to 50 um of half perimeter, since in grt-22d the pins left over the limit are gate copies and leaf buffers on the widest cluster nets, in VST banks 2 and 3 (up to 97 um). The bound gave 154 clusters in place of 128, and the load came back on the branch3 nets: 39 of the 40 pins over the limit were cluster buffer inputs again, and skew and insertion at SS rose. The bound was taken out again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-21 (cts-22)
     - grt-22c (cts-23c)
     - grt-22d (cts-23d)
     - grt-22e (cts-23e)
   * - skew / insertion at SS, ps
     - 68.4 / 438.2
     - 60.5 / 380.2
     - 59.0 / 378.7
     - 67.9 / 386.1
   * - skew / insertion at FF, ps
     - 60.5 / 336.7
     - 51.4 / 282.4
     - 44.9 / 276.5
     - 52.2 / 282.4
   * - tree pins over 60 ps at TT, worst
     - 104 of 26,033, 108.57 ps
     - 39 of 26,033, 83.85 ps
     - 17 of 25,985, 80.73 ps
     - 40 of 26,011, 78.16 ps
   * - worst register or macro clock pin at TT
     - 52.28 ps
     - 50.70 ps
     - 51.12 ps
     - 49.88 ps
   * - hold buffers, tree stage / global route
     - 1,804 / 247
     - 1,804 / 104
     - 1,729 / 97
     - 1,595 / 75
   * - setup after repair at global route
     - +0.581 ps
     - +0.591 ps
     - +0.217 ps
     - +0.241 ps
   * - slew repair at global route
     - 202 buffers in 67 nets
     - 259 in 99
     - 226 in 82
     - 226 in 81
   * - global route usage, overflow
     - 31.03%, none
     - 31.12%, none
     - 31.04%, none
     - 31.03%, none
   * - instances and their area after global route, macros left out
     - 163,535, 22,901.1 um2
     - 163,461, 22,901.1 um2
     - 163,297, 22,868.5 um2
     - 163,146, 22,866.5 um2

The check's lines for grt-22d::

   clock_tree: latest 378.7 ps at u_vst.g_bank[1].u_bank.evictable[141]$_DFF_P_/CLK
   CHECK clock_tree FAIL slow skew 59.0 ps (limit 80), insertion 378.7 ps (limit 350), 23759 sinks; fast skew 44.9 ps (limit 80), insertion 276.5 ps (limit 350), 23759 sinks
   clock_slew: 80.73 ps at u_vst.g_bank\[3\].u_bank.u_wake_gate.u_icg_copy2/CLK
   CHECK clock_slew FAIL typical 17 of 25985 clock pins over 60 ps, worst 80.73 ps at u_vst.g_bank\[3\].u_bank.u_wake_gate.u_icg_copy2/CLK

Reading
-------

- The layers give the insertion: 59.5 ps at SS and 60.2 ps at FF. With final-6's ratio of extracted to estimated insertion, 378.7 ps would be near 322 ps, which was not measured.
- Skew fell at both corners, and the hold repair at global route needs about 60% fewer buffers.
- Of the 104 pins over the limit in grt-21, 86 were cluster buffer inputs on the branch3 nets. The layers brought them to 33, and the larger clusters to 3.
- The slew repair at global route added 24 to 57 more buffers on signal nets than in grt-21, which we have not traced. The cell count still fell, by the hold buffers.
- Setup repair at global route stops once every endpoint passes, so its last figure (+0.217 ps in grt-22d, +0.581 ps in grt-21) is met in both and says little more.
- grt-22d is kept. It has 17 tree pins over the limit and a worst of 80.73 ps at global route, against 104 pins and 108.57 ps for grt-21, whose routed layout (final-6) read 45 pins and 110.55 ps after extraction.

Not checked
-----------

- Detailed routing. The guides put the cluster nets on M6 and M7 with a via stack at every pin, and the router was not run on them (no detailed route, extraction or sign-off on any of these databases).
- The ECO stage's global route (``flow/eco_route.tcl``) sources the platform's ``fastroute.tcl`` again, which sets the clock range back to M4 to M7. It routes only nets without wires, so the clock nets keep theirs, but that stage was not run.
- Setup and hold with routed parasitics, the shift-mode constraints, and the scatter of a second run of the same settings.
- The committed files differ from those of cts-23d and grt-22d in comments only.
- The specification's clocking section (global route on M5 to M7), the README and the pending rows still give the earlier rule and final-6's figures.
