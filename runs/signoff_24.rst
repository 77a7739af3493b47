Layout with the clock groups split at macros (signoff-24)
========================================================

signoff-24 is ``make signoff TSU_CORES=12 JOBS=8`` in a fresh clone of bc9ff4f with no ``build`` folder, started at 10:36 UTC on a new machine of 15 cores and 47 GB. It lays out revision A of the RTL of dace334 with the clock tree script of bc9ff4f, which splits the gate copies, leaf groups and clusters at any macro that lies between their pins (``runs/clock_tree_7.rst``), and then revision B on it. Synthesis, floorplan and placement are the same as signoff-23's to the figure, since bc9ff4f changes nothing before the clock tree.

This machine ran each stage more slowly than signoff-23's: synthesis took 13 min against 7 and placement with its report 35 min against 16, with the same inputs, results and thread count. From 11:24 to 13:18 a scratch clock tree and global route with two threads (cts-26o, ``runs/clock_tree_7.rst``) ran beside the command, within the machine's 15 cores.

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
     - 
     - 
     - running at this record

Clock figures at global route are in ``runs/clock_tree_7.rst``.
