Layout of the current RTL and clock tree (signoff-23)
=====================================================

signoff-23 is ``make signoff TSU_CORES=12 JOBS=8`` in a fresh clone of 86ac5bb with no ``build`` folder, started at 05:41 UTC on a machine of 15 cores and 47 GB with nothing else running. It lays out revision A of the RTL of dace334, whose release lanes send a completion's writes before its reads (``runs/wake_latency_3.rst``), with the clock tree of 884405e, which routes the clock nets above the leaf drivers on M6 and M7 and takes clusters of up to 16 leaf drivers (``runs/clock_tree_6.rst``), and then revision B on it.

A first start of the same command on dace334 with the earlier clock tree (signoff-22, 03:46 UTC) reached the ECO stage. It was stopped there at 05:41, when the clock tree change was taken, and its stages are in ``runs.csv`` (synth-27 to route-11). Its placement is the same as signoff-23's to the figure, since the tree change touches no stage before the clock tree.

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
     - synth-28
     - 05:48
     - 7 min
     - 150,560 cells, 23,784 flops, 19,793.9 um2; revision B's synthesis beside it passed
   * - floorplan and placement
     - place-24
     - 06:04
     - 16 min
     - core 200.448 x 319.680 um, die 204.768 x 324.000 um (66,345 um2); setup -0.024 ns at SS (TNS -0.273 ns), 149,159 cells
   * - clock tree
     - cts-25
     - 06:10
     - 6 min
     - 327 clock gates with 1,278 copies, 455 leaf buffers, 2,082 leaf drivers under the root; 26 nets with the trunk rule; 1,870 hold buffers
   * - global route and repair
     - grt-24
     - 06:36
     - 26 min
     - no overflow (33.02%); the router dropped the trunk rule on one branch net (``clk_branch_0_1_0_net``, GRT-0273); 585 buffers in 254 slew nets, 402 setup endpoints repaired to none, 197 hold buffers; 6.0 GB
   * - detailed route
     - route-12
     - 07:29
     - 53 min
     - violations 85,350 and 19,485 after the first two passes, 0 at the end; 30.3 GB
   * - ECO stage
     - eco-19
     - 08:18
     - 49 min
     - swaps: 124 cells in 8 setup rounds (-0.067 to -0.003 ns at SS), no hold round needed; routed repair: 6 far-load buffers, 93 slew misses by estimate mended; window route of 272 nets clean after 4 passes; after the splice +0.0003 ns at SS and +0.0052 ns of hold at FF by the flow's extraction, no slew miss, so no second round
   * - supply rail repair, fill and GDS
     - final-7
     - 08:26
     - 8 min
     - 13 rail stretches beyond 8.1 um of a connection, 5 strap joins and 93 stitches, none left; the flow's own drop estimate 2.76%

The whole of revision A, from the empty build folder to its GDS, took 2 h 45 min, against 3 h 48 min for signoff-20. The detailed route took 53 min in place of 61, and the ECO stage needed one round in place of two. The global route's slew repair buffered 254 nets in place of the 85 of signoff-22's stage on the same placement, which we have not traced. The clock nets on M6 and M7 take tracks that signal nets used before, which is the likeliest cause.

Clock tree and clock slew
-------------------------

Our clock tree and clock slew checks (``make check-clock_tree check-clock_slew`` on the results folder, with the flow's extraction ``6_final.spef``) were run by hand on final-7 beside the sign-off run, before the command's own run of them::

   clock_tree: latest 347.5 ps at u_vst.g_bank[1].u_bank.evictable[115]$_DFF_P_/CLK
   CHECK clock_tree PASS slow skew 55.2 ps (limit 80), insertion 347.5 ps (limit 350), 23759 sinks; fast skew 45.4 ps (limit 80), insertion 254.9 ps (limit 350), 23759 sinks
   clock_slew: 23818 register and macro clock pins, worst 76.15 ps at u_rename.entry_data\[203\]$_DFF_P_/CLK
   clock_slew: 100.85 ps at clk_macro_9/A
   CHECK clock_slew FAIL typical 22 of 26085 clock pins over 60 ps, worst 100.85 ps at clk_macro_9/A

.. list-table::
   :header-rows: 1

   * - Figure
     - final-6 (fc657ca, tree of c3cb966)
     - final-7
   * - insertion at SS, skew
     - 372.4 ps, 61.5 ps
     - 347.5 ps, 55.2 ps
   * - insertion at FF, skew
     - 279.8 ps, 52.9 ps
     - 254.9 ps, 45.4 ps
   * - clock pins over 60 ps at TT, worst
     - 45 of 26,033, 110.55 ps
     - 22 of 26,085, 100.85 ps
   * - worst register or macro clock pin at TT
     - 51.61 ps
     - 76.15 ps

Insertion now meets 350 ps at SS. Clock slew is better than on final-6 but misses both the target and the figures of signoff-14 (19 pins, none over 100.46 ps). Nine of the 22 pins are the inputs of the loads of one cluster net, ``clk_branch_1_1_2_5_net`` in the north-east corner beside the macro columns, which drives 12 leaf buffers and the leaf buffers of macros 4 and 9 over 37 by 39 um. Its extraction holds 19 fF and 3.0 kohm, about twice the next worst cluster net read. Three register clock pins (``u_rename.entry_data``) read 76 ps, and which leaf buffers drive them was not read. The others are clock gate copies in VST bank 2 and the map clear gates of map bank 0, whose cluster net reaches 35 um south of the rest of its loads. The cause of that net's resistance (detour, via stacks down from M6 to each leaf buffer, or the straps over the macros) has not been read from its wires yet.

Sign-off of revision A
----------------------

The command's ``signoff run signoff/tsu.toml --record -j 8`` ran from 08:26 to 09:07 on final-7 and gave ``SIGNOFF FAIL tsu (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, with setup +0.000341 ns at SS, hold +0.005244 ns and 148.53 mW. The passed checks include slack (48 of 48 items), corners, parasitics, electrical (13 of 13), power, ir (static drop 2.01% on ``VDD`` and 1.65% on ``VSS``), drc, lvs, macros, gatesim and equiv, and failed one::

   FAIL  clocks       14 of 16 items passed, 1958 s
           fail slew/func/TT: 76.153 ps (at most 60), u_rename.entry_data[203]$_DFF_P_/CLK; 3 of 23796 pins over
           fail slew/shift/TT: 76.153 ps (at most 60), u_rename.entry_data[203]$_DFF_P_/CLK; 3 of 23796 pins over

The three pins are flops of ``u_rename.entry_data`` on leaf net ``clk_leaf_366_net``, which a BUFx12f drives to six flops within 14.6 by 8.1 um. Its extraction in ``6_final.spef`` holds 13.1 fF and 4.35 kohm in 34 resistors, one of them 1.49 kohm, where the leaf nets beside it hold 0.8 to 2.4 fF and 0.55 to 0.77 kohm. The net was not among the 280 nets that the ECO stage touched, so the wire comes from the detailed route. A read of its wire on final-7 with odb's wire decoder (a scratch script, not committed) shows the cause:

.. code-block:: text

   clk_leaf_366_net vias 32 {'M4': 0.1, 'M3': 103.8, 'M2': 15.4, 'M5': 4.6}
      long ('M3', 176.409, 96.93, 176.409, 144.603)
      long ('M2', 166.977, 96.885, 175.005, 96.885)
      long ('M3', 166.977, 96.885, 166.977, 139.116)

The leaf buffer stands at x 176.7 um, east of the task table's macro column (``u_optable.g_half[0]``, x 167.2 to 175.5 um, three macros from y 54 to 182.4 um with 1.2 um gaps), and its flops lie west of it at x 164 um. The leaf group was formed by bisection of register locations, which does not see the macros, so the group straddles the column, its buffer was legalized on the east side, and the router took the net on M3 and M2 through the gap at y 96.9 um: 119 um of wire for a span of 15 um. The cluster net with nine of the other pins over the limit (``clk_branch_1_1_2_5_net``, loads at x 147 to 184 um) straddles the same column further north. The mend belongs in the tree script: groups that do not cross a macro column, and a new layout. Revision A of signoff-23 is not signed off.

Where the command stopped
-------------------------

The command stopped at 09:07, when the session that ran it ended, in the first of our own checks (``scan_shift``, which had read the 16 chains of ``6_final.v`` and had started its simulation). The rest of our own checks, revision B's ECO stage, its sign-off and its own checks were never run on final-7. Views of final-7 were not built. The layout of signoff-23 is superseded by signoff-24, which lays the design out again with the mended tree script (``runs/signoff_24.rst``).
