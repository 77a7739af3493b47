Layout with the clock groups split at macros (signoff-24)
========================================================

signoff-24 is ``make signoff TSU_CORES=12 JOBS=8`` in a fresh clone of bc9ff4f with no ``build`` folder, started at 10:36 UTC on a new machine of 15 cores and 47 GB. It lays out revision A of the RTL of dace334 with the clock tree script of bc9ff4f, which splits the gate copies, leaf groups and clusters at any macro that lies between their pins (``runs/clock_tree_7.rst``), and then revision B on it. Synthesis, floorplan and placement are the same as signoff-23's to the figure, since bc9ff4f changes nothing before the clock tree.

This machine ran each stage more slowly than signoff-23's: synthesis took 13 min against 7 and placement with its report 35 min against 16, with the same inputs, results and thread count. From 11:24 to 12:58 and from 13:01 to 16:00 scratch clock tree and global route runs with two threads each (cts-26o, cts-26b and grt-25b, ``runs/clock_tree_7.rst``) ran beside the command, within the machine's 15 cores.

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
     - synth-29
     - 10:50
     - 13 min
     - 150,560 cells, 23,784 flops, 19,793.9 um2; revision B's synthesis beside it passed
   * - floorplan and placement
     - place-25
     - 11:25
     - 35 min
     - core 200.448 x 319.680 um, die 204.768 x 324.000 um (66,345 um2); setup -0.024 ns at SS (TNS -0.273 ns), 149,159 cells
   * - clock tree
     - cts-26
     - 11:47
     - 22 min
     - 327 clock gates with 1,145 copies, 420 leaf buffers, 1,914 leaf drivers under the root; 26 nets with the trunk rule; 286 buffers and 1,722 hold buffers in its repair
   * - global route and repair
     - grt-25
     - 12:33
     - 46 min
     - no overflow (33.02%); the router dropped the trunk rule on one branch net (``clk_branch_0_1_1_net``, GRT-0273); 616 buffers in 265 slew nets, 577 setup endpoints repaired to none (+0.764 ps), 116 hold buffers; 6.0 GB
   * - detailed route
     - route-13
     - 14:31
     - 1 h 58 min
     - violations 85,209 and 19,351 after the first two passes, 0 after the eighth; no antenna violation; 30.2 GB
   * - ECO stage
     - eco-20
     - 
     - 
     - running at this record. Before its first round setup -0.067 ns at SS (TNS -11.431 ns), hold +0.017 ns at SS and +0.003 ns at FF, no slew miss, by the flow's extraction of the routed database; swaps: 127 cells in 8 setup rounds to +0.000 ns, no hold round needed; routed repair: +0.0051 ns at SS, hold +0.0064 ns at FF, no slew miss by estimate, 312 touched nets; window route of 316 nets clean (0 violations, 28 min, 27.2 GB) and spliced with no untouched net changed at 16:08; the spliced database's extraction read setup -0.001 ns at SS (TNS -0.001 ns), hold +0.017 ns at SS and +0.006 ns at FF, and 11 slew misses, so the swaps after the splice (and a second routed repair round if slew misses stay) were running at 16:21, and the supply rail repair, fill and GDS had not started

Clock figures at global route are in ``runs/clock_tree_7.rst``.

Clock tree and clock slew on the routed database
------------------------------------------------

Our clock tree and clock slew checks were run by hand on route-13's ``5_3_fillcell.odb`` with the ECO stage's extraction of it (``5_4_eco.spef``) and the global route's SDC, while the ECO stage ran (``make -k -f checks/checks.mk check-clock_tree check-clock_slew CHECKS_ODB=... CHECKS_SDC=... CHECKS_SPEF=... CHECKS_THREADS=2`` in the same clone). The ECO stage's swaps keep every wire but may change a cell on a clock path, and its routed repair and window route may reroute nets, so the command's own run of these checks on the final database is the one that counts::

   clock_tree: latest 354.7 ps at u_map.g_bank[1].u_bank.pwb_data[46]$_DFF_P_/CLK
   CHECK clock_tree FAIL slow skew 63.8 ps (limit 80), insertion 354.7 ps (limit 350), 23759 sinks; fast skew 53.9 ps (limit 80), insertion 261.9 ps (limit 350), 23759 sinks
   clock_slew: 23818 register and macro clock pins, worst 46.12 ps at u_vst.g_bank\[0\].u_bank.g_group\[3\].group_status\[218\]$_DFF_P_/CLK
   CHECK clock_slew FAIL typical 20 of 25915 clock pins over 60 ps, worst 95.76 ps at clk_branch_0_0_3_1/A

.. list-table::
   :header-rows: 1

   * - Figure
     - final-7 (signoff-23, previous tree)
     - route-13 (signoff-24, before the ECO stage)
   * - insertion at SS, skew
     - 347.5 ps, 55.2 ps
     - 354.7 ps, 63.8 ps
   * - insertion at FF, skew
     - 254.9 ps, 45.4 ps
     - 261.9 ps, 53.9 ps
   * - clock pins over 60 ps at TT, worst
     - 22 of 26,085, 100.85 ps
     - 20 of 25,915, 95.76 ps
   * - worst register or macro clock pin at TT
     - 76.15 ps
     - 46.12 ps

The mend did what it was for: no register or macro clock pin is near the limit that sign-off's ``clocks`` check judges. Insertion at SS rose by 7.2 ps and misses 350 again. The latest register, ``u_map.g_bank[1].u_bank.pwb_data[46]``, is clocked through gate ``g_posted_entry[1].u_gate.u_icg``, cluster buffer ``clk_branch_0_0_3_2`` and branch buffer ``clk_branch_0_0_3`` (read with a scratch odb script from the register's clock pin up to the port). That branch net drives ten cluster buffers; its driver stands at x 93.7 um, east of map bank 1's way 1 macro (x 70.4 to 87.1 um), six of its loads stand west of the macro at x 63 to 73 um, and those six read 72.16 to 95.76 ps. Four more of the 20 pins are loads of ``clk_branch_0_1_3_net``, which straddles the task table's column in the same way, and six are the intake's head and tail gates and their copies (66.73 to 72.00 ps). The split at macros of bc9ff4f stops at the clusters, and the branch levels above them are split in equal groups without regard to the macros, so the cluster groups that it now splits at a macro column can end up under one branch driver on one side of it.

Not finished at this record
---------------------------

At 16:21 UTC the command was in revision A's ECO stage, in the swaps after the splice. Revision A's final database, its GDS, its sign-off run, our own checks in the command (including the clock checks on the final database) and all of revision B had not run. This record is extended when they end.
