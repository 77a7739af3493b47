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
