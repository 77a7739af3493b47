Clock groups split at macros
============================

The tree script (``flow/clock_tree.tcl``, commit bc9ff4f) now splits a group of terms at a macro that lies between its pins, before its size and span tests: where the group's box holds a macro's whole width and overlaps its height, or its whole height and overlaps its width, the group is cut through the macro's middle. This applies to the copies of each clock gate, to the leaf groups of the ungated registers and to the clusters of leaf drivers. A driver whose centroid falls on a macro is moved to the nearest of its terms. The branch levels above the clusters are split in equal groups (``split_even``) and are not changed.

The cause was read on final-7 of signoff-23 (``runs/signoff_23.rst``): the three register clock pins that failed sign-off's ``clocks`` check sit on a leaf net whose group straddled the task table's macro column, so that its wire ran 119 um round the macros for a span of 15 um.

Runs
----

- cts-26: the clock tree stage of signoff-24 (``make signoff`` in a clean clone of bc9ff4f, ``runs/signoff_24.rst``) on place-25, whose placement equals place-24 of signoff-23 to the figure (setup -0.024 ns, TNS -0.273 ns, 149,159 cells).
- cts-26o: the same stage with the tree script of the commit before bc9ff4f, ``make cts TSU_CORES=2`` in a scratch clone on a copy of place-25's database. Its counts equal cts-25 of signoff-23 (1,278 copies, 455 leaf buffers, 2,082 leaf drivers, 1,870 hold buffers). Its global route was started for comparison and stopped in the router at about 12:58 UTC to free its cores for the run below, so no global route figure of the old tree on this placement exists; final-7 is the routed result of that tree on the same placement.

Clock nets that straddle a macro
--------------------------------

A scratch probe (openroad's Python with odb, not committed) takes each net of signal type CLOCK, the box of its pins' centres and the test above, on each run's ``4_cts.odb``. A net driven by a clock gate is counted as gate or copy, ``clk_leaf_*`` and ``clk_macro_*`` as leaf, a buffer net whose loads are all leaf drivers as cluster, other buffer nets as branch:

.. list-table::
   :header-rows: 1

   * - Nets
     - cts-26o (previous script)
     - cts-26 (bc9ff4f)
   * - gate and copy nets, straddling a macro
     - 1,605, 10
     - 1,472, 0
   * - leaf nets
     - 477, 14
     - 442, 0
   * - cluster nets
     - 115, 16
     - 112, 1
   * - other nets whose loads are not buffers
     - 37, 2
     - 38, 0
   * - branch nets above the clusters
     - 26, 18
     - 26, 17

The one cluster net left (``clk_branch_0_1_3_4_net``) spans 139.2 to 165.4 um in x beside VST bank 1's macro (148.6 to 165.3 um) because its leaf drivers were legalized after the split. The branch nets run on M6 and M7 above the macros and were left as they were.

Clock figures at global route
-----------------------------

Our clock tree and clock slew checks with ``CHECKS_ESTIMATE=global_routing`` on grt-25's ``5_1_grt.odb`` (signoff-24)::

   CHECK clock_tree FAIL slow skew 68.5 ps (limit 80), insertion 382.5 ps (limit 350), 23759 sinks; fast skew 57.4 ps (limit 80), insertion 283.5 ps (limit 350), 23759 sinks
   clock_slew: 23818 register and macro clock pins, worst 44.83 ps at u_vst.g_bank\[1\].u_bank.g_group\[5\].group_status\[96\]$_DFF_P_/CLK
   CHECK clock_slew FAIL typical 32 of 25915 clock pins over 60 ps, worst 104.35 ps at clk_branch_0_0_3_1/A

These are estimates and read higher than the extraction of the routed database (in ``runs/clock_tree_6.rst`` the estimates read about 15% above the extracted insertion). No register or macro clock pin reads over 44.83 ps. Of the 32 pins over 60 ps, 18 are cluster buffer inputs, ten of them on two branch nets: ``clk_branch_0_0_3_net`` (six of its ten loads at 80.20 to 104.35 ps) and ``clk_branch_0_1_3_net`` (four at 72.22 to 87.21 ps). The driver of ``clk_branch_0_0_3_net`` stands at x 93.7 um, east of map bank 1's way 1 macro (x 70.4 to 87.1 um), and six of its loads stand west of it at x 63 to 73 um. The others are the intake's head and tail gates and their copies (six pins, 66.44 to 72.16 ps), three gate copies in VST bank 1, four leaf buffers and the second trunk stage. The figures of the routed database are in ``runs/signoff_24.rst``.

A scratch split of the branch level at macros (not taken)
---------------------------------------------------------

Since the pins over 60 ps at global route sit on branch nets whose cluster buffers stand on both sides of a macro, a scratch change of the tree script split each group of the last branch level (whose drivers drive the cluster buffers) at any macro between its pins, each part with a driver of its own at the same depth. It ran as cts-26b and grt-25b (``make grt TSU_CORES=2`` in a scratch clone on a copy of place-25, about 13:01 to 16:00 UTC, beside signoff-24) and was read with the same checks at global route::

   CHECK clock_tree FAIL slow skew 98.8 ps (limit 80), insertion 410.9 ps (limit 350), 23759 sinks; fast skew 84.0 ps (limit 80), insertion 308.5 ps (limit 350), 23759 sinks
   CHECK clock_slew FAIL typical 59 of 25947 clock pins over 60 ps, worst 208.47 ps at clk_branch_1_0_7/A

The split took the last branch level from 16 to 48 drivers, so each net one level up drove about 12 branch buffers in place of 4, and those inputs now hold the worst slews. The tree stage needed 2,217 hold buffers in place of 1,722 and global route 828 in place of 116. Against grt-25 (382.5 ps, skew 68.5 ps, 32 pins, worst 104.35 ps) every figure is worse, so the change was not committed.
