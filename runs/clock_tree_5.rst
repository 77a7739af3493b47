Clock slew inside the tree
==========================

The clock tree of ``flow/clock_tree.tcl`` (construction A with leaf groups bounded in span, ea4fb10) leaves no register or macro clock pin over the 60 ps slew limit at TT on route-5's routed database, but 19 pins inside the tree are over it. The requirement counts every clock pin, and sign-off's ``clocks`` check counts only the register and macro clock pins (23,743 in signoff-4). So the tree pins get an own check, and the tree's lowest branch level was rebuilt as a fifth construction.

The own check
-------------

``checks/clock_slew.tcl`` (``make check-clock_slew``, part of ``make own-checks``) reads the TT Liberty of every cell group and threshold, the routed database, the SDC and the SPEF, propagates the clocks, and walks the ``clk`` and ``hclk`` trees from their ports through every buffer, inverter and clock gate down to the register and macro clock pins. It fails if any input pin on the way has a slew over 60 ps, and prints the worst register or macro pin on its own line. Without a SPEF it estimates the wires like our clock tree check (``CHECKS_ESTIMATE``).

It failed on its first real input, route-5's ``5_3_fillcell.odb`` with the ECO stage's extraction ``5_4_eco.spef``, and agrees with the scratch read of signoff-8 pin for pin::

   clock_slew: 23765 register and macro clock pins, worst 52.61 ps at u_vst.g_bank\[3\].u_bank.g_group\[0\].group_status\[90\]$_DFF_P_/CLK
   clock_slew: 100.94 ps at clk_branch_1_0_2_0/A
   clock_slew: 97.56 ps at clk_branch_1_0_2_1/A
   clock_slew: 86.71 ps at clk_branch_1_0_2_3/A
   clock_slew: 82.77 ps at u_vst.g_bank\[3\].u_bank.u_wake_gate.u_icg/CLK
   ...
   CHECK clock_slew FAIL typical 19 of 25821 clock pins over 60 ps, worst 100.94 ps at clk_branch_1_0_2_0/A

On the globally routed database of grt-13 with global route estimates it reads 57 pins over, worst 123.58 ps at the same pin, and 53.31 ps at the worst register. The estimates are about 20% pessimistic against the extraction.

Where the slew is lost
----------------------

A scratch read of the same routed database (not committed) took the worst load slew at TT of every clock net, grouped by the level of its driver. Branch levels count from the root's loads: ``branch1`` nets are driven by the two buffers under the root, ``branch4`` by the cluster buffers that drive the leaf drivers.

.. list-table::
   :header-rows: 1

   * - Driver level
     - Nets
     - Loads a net
     - Largest span (um)
     - Worst slew (ps)
     - Median (ps)
   * - trunk (two stages)
     - 2
     - 1
     - 129
     - 79.2
     - 51.7
   * - root
     - 1
     - 2
     - 148
     - 40.5
     - 40.5
   * - branch1
     - 2
     - 2
     - 109
     - 33.6
     - 32.5
   * - branch2
     - 4
     - 4
     - 148
     - 58.4
     - 42.4
   * - branch3
     - 16
     - 10
     - 120
     - 100.9
     - 53.6
   * - branch4 (clusters)
     - 160
     - up to 12
     - 72
     - 82.8
     - 28.5
   * - clock gates and copies
     - 1,387
     - up to 24
     - 26
     - 52.6
     - 22.5
   * - leaf buffers
     - 468
     - up to 24
     - 25
     - 28.9
     - 16.7

The branch split ``2 2 4`` balances counts, not area, so each of the 16 ``branch3`` buffers drives about ten cluster buffers across a group that is 100 to 120 um wide where the macro columns leave holes. These nets hold 16 of the 19 pins over the limit. The upper levels have room (``branch1`` reaches 33.6 ps with two loads), and the cluster level is set by a count of 12 with no bound on span. The latest clock arrival at SS on route-5 (370.5 ps at ``u_vst.g_bank[2].u_bank.g_group[1].group_status[80]``) lies under ``clk_branch_1_0_2``, the worst ``branch3`` net, so the same nets also add to insertion.

Construction E
--------------

Same depth, eight SLVT stages from the pin to the registers, with the load moved up the tree:

- the branch split becomes ``2 4 4`` (``TSU_CLOCK_BRANCHES``), so each ``branch1`` buffer drives four buffers and each ``branch3`` group holds half as many leaf drivers,
- the cluster level is bounded to 50 um of half perimeter as well as 12 leaf drivers (``TSU_CLOCK_CLUSTER_SPAN``).

It was built as cts-16 and grt-15 on place-14's database (``3_place.odb`` of signoff-8, which place-15 repeats byte for byte) in a scratch clone of 1821105 with the two settings, ``make grt TSU_CORES=3``. The tree stage built the same leaf drivers (1,124 clock gate copies, 446 leaf buffers, 22 macro leaves, 1,855 leaf drivers under the root) and 222 nets above the leaf level. Both own checks were run on the globally routed database with global route estimates, against grt-13 (construction A with bounded leaf groups, the tree of signoff-8 and signoff-9):

.. list-table::
   :header-rows: 1

   * - Run
     - SS skew / insertion (ps)
     - FF skew / insertion (ps)
     - TT clock pins over 60 ps (worst)
     - Worst register or macro pin at TT
     - Hold buffers at global route
   * - grt-13, ``2 2 4``, clusters of 12
     - 62.2 / 421.7
     - 52.9 / 318.5
     - 57 of 25,821 (123.58 ps)
     - 53.31 ps
     - 267
   * - grt-15, ``2 4 4``, clusters of 12 within 50 um
     - 100.5 / 465.8
     - 87.1 / 359.8
     - 20 of 25,857 (132.70 ps)
     - 53.59 ps
     - 563

::

   clock_tree: latest 465.8 ps at u_vst.g_bank[2].u_bank.g_group[1].group_status[217]$_DFF_P_/CLK
   CHECK clock_tree FAIL slow skew 100.5 ps (limit 80), insertion 465.8 ps (limit 350), 23708 sinks; fast skew 87.1 ps (limit 80), insertion 359.8 ps (limit 350), 23708 sinks
   clock_slew: 132.70 ps at clk_branch_1_1_0/A
   clock_slew: 118.89 ps at clk_branch_1_1_2/A
   clock_slew: 110.06 ps at clk_branch_1_1_0_3/A
   clock_slew: 102.74 ps at clk_branch_0_1/A
   CHECK clock_slew FAIL typical 20 of 25857 clock pins over 60 ps, worst 132.70 ps at clk_branch_1_1_0/A

Construction E fails. The count of tree pins over the limit fell from 57 to 20, but the worst pins are now the inputs of the ``branch2`` and ``branch3`` buffers, which the ``branch1`` and ``branch2`` buffers reach across half and a quarter of the die. The load that the split took off the lowest branch level came back on the longest nets, and their delay adds to every path, so insertion rose by 44 ps at SS and skew by 38 ps. It was not routed. The tree of signoff-9 stays construction A with bounded leaf groups, and ``flow/clock_tree.tcl`` is unchanged.

What is left
------------

Five constructions have now missed insertion at SS (A, B and C of *Designed clock tree*, the M5 to M7 layer rule of *Clock tree on the second RTL freeze*, and E here), and the best, construction A with bounded leaf groups, reads 370.5 ps at SS on route-5 with skew met at both corners. Every construction keeps eight stages from the pin at the north-east corner to registers up to 490 um away, and every net above the leaf level spans 100 to 150 um of resistive wire. A tree whose upper nets are shorter needs more stages, which costs insertion, and a tree with fewer stages needs longer nets. What would change this is outside the tree script: the clock pin nearer the middle of the north edge (the cluster pin order puts it at the north-east corner), or the trunk and upper branch nets alone kept on M6 and M7, a narrower rule than the M5 to M7 rule for clock nets that was tried and taken out in *Clock tree on the second RTL freeze*. Neither was tried here. Both clock rows stay in ``signoff/pending`` with the figures of route-5.
