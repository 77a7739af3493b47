Designed clock tree
===================

The clk tree is now built by our own script (``flow/clock_tree.tcl``, sourced from the PRE_CTS_TCL hook) on the placed database of place-6, and the tree builder builds only the hclk tree. Every register and macro clock pin sits below exactly one leaf driver, and every leaf driver sits at the same depth below the root:

- Each of the 231 clock gates is copied until no copy drives more than 24 registers within 25 um, and every copy stands at its registers' centroid. The copies keep the gate's enable and test enable nets.
- The 6,885 ungated registers get SLVT BUFx12f leaf buffers in groups of the same size and span.
- Each of the 22 macros gets a leaf buffer of its own beside its clock pin, at the registers' depth.
- The 1,628 leaf drivers are split top down into equal groups along the longer side of their box, with an SLVT BUFx24 at each group's centroid, and the last level clusters at most 12 leaf drivers.
- A trunk of SLVT BUFx24 runs from the pin at the north-east corner west along the north edge and then south down the centre band, where no macro stands, to the root at the leaf drivers' centroid. The first stage sits at the pin.

The trunk rule of ``flow/cts_post.tcl`` (double spacing on M5 to M7) goes on every net above the leaf nets, 170 nets in cts-5. The macros no longer wait for the tree and are no longer hung on the nearest leaf afterwards.

Cause
-----

The stock tree misses both targets because the tree builder gives the 231 clock gates a tree of their own and balances the ungated registers against it with delay buffers (``clock_tree_1.rst``, ``clock_tree_2.rst``). The latest registers then pass 12 levels of LVT buffers, a clock gate and the small tree under it. Our clock tree check on grt-3's database (global-route parasitics, the run whose routed database signoff-2 and signoff-3 judged) gives::

   clock_tree: 21755 sinks (22 macros), earliest 493.9 ps at u_vst.g_bank[3].u_bank.queue_entry[27]$_DFF_P_/CLK
   clock_tree: latest 656.5 ps at u_map.g_bank[3].u_way1.u_macro/clk
   CHECK clock_tree FAIL slow skew 162.6 ps (limit 80), insertion 656.5 ps (limit 350), 21755 sinks; fast skew 117.7 ps (limit 80), insertion 427.1 ps (limit 350), 21755 sinks

Choosing the construction
-------------------------

The shape was chosen in scratch sessions on place-6's database (tree, hclk tree and legalisation only, no repair), read with clock wires at M5's RC and the slow corner. These are placement estimates, used only to rank shapes. The latest path of the chosen shape shows where the insertion goes (arrival and slew in ps)::

   PATH     6.5   20.9 clk_trunk_0/A (BUFx24_ASAP7_75t_SL)
   PATH    59.9   82.9 clk_trunk_1/A (BUFx24_ASAP7_75t_SL)
   PATH   124.9   87.9 clk_root/A (BUFx24_ASAP7_75t_SL)
   PATH   176.7   47.7 clk_branch_0/A (BUFx24_ASAP7_75t_SL)
   PATH   218.3   34.4 clk_branch_0_1/A (BUFx24_ASAP7_75t_SL)
   PATH   261.3   46.1 clk_branch_0_1_3/A (BUFx24_ASAP7_75t_SL)
   PATH   309.4   52.0 clk_branch_0_1_3_3/A (BUFx24_ASAP7_75t_SL)
   PATH   352.1   36.3 u_rename.g_entry[5].u_gate.u_icg_copy3/CLK (ICGx4_ASAP7_75t_SL)
   PATH   403.8   67.4 u_rename.entry_task[230]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Eight cells of 27 to 41 ps each take 282 ps and the wires 116 ps. Every variant we tried landed between 402 and 425 ps:

.. list-table::
   :header-rows: 1

   * - Shape (trunk stages, branch fanouts, cluster, leaf)
     - earliest / latest, ps
   * - 3, 4 x 4, 12, 24
     - 352 / 409
   * - 3, 2 x 2 x 4, 12, 24
     - 359 / 410
   * - 4, 4 x 4, 12, 24
     - 366 / 423
   * - 3, 4 x 4, 12, leaf 16
     - 362 / 416
   * - 3, 4 x 4, cluster 20, 24
     - 353 / 411
   * - 2, 2 x 2 x 4, 12, 24 (chosen)
     - 353 / 404
   * - 2, 4 x 4, 12, 24
     - 345 / 402
   * - chosen with ICGx8DC gates
     - 360 / 408
   * - chosen with ICGx8DC gates, cluster 8
     - 359 / 425
   * - 2, 4 x 4, ICGx8DC gates
     - 353 / 407
   * - 3 trunk stages, none at the pin (the port drives the first wire)
     - 364 / 415

A tree of SLVT clock inverters (CKINVDCx20 or INVx13, even depth) gave 497 to 561 ps with input slews up to 226 ps, and the flow's ``repair_clock_inverters`` copied the inverters, so inverters were dropped. BUFx24 has an input of 2.3 fF against 7 to 12 fF for the large inverters.

Constructions judged at global route
------------------------------------

Each construction ran as ``make cts`` and ``make grt`` with 6 threads on the same placed database (only the tree stage and the global route stage reran), and its databases are kept. The figures are those of our clock tree check at global route (``checks/clock_tree.sh`` with ``CHECKS_ESTIMATE=global_routing`` on ``5_1_grt.odb``, which reads the routed layers' RC), the slew at every register and macro clock pin from our own query at TT with the same parasitics, and the repair figures from the stage logs.

- A (cts-5, grt-4, commit 336a07c): the tree above, branches 2 x 2 x 4, SLVT ICGx4 gate copies.
- B (cts-6, grt-5, commit d7469dd): branches 4 x 4, one level fewer above the clusters, with SLVT ICGx8DC gate copies to carry the heavier clusters.
- C (cts-7, grt-6): no gate copies. A gate whose registers need more than one leaf stands at their centroid, drives SLVT BUFx12f leaf buffers, and hangs on the nearest net above the clusters in place of a cluster buffer. This keeps the netlist's 231 gates and their enable loads.

A's check lines at global route::

   clock_tree: 21755 sinks (22 macros), earliest 354.0 ps at u_vst.g_bank[1].u_bank.pending_release_status[5]$_SDFF_PP0_/CLK
   clock_tree: latest 411.2 ps at u_vst.g_bank[2].u_bank.g_group[5].group_status[238]$_DFF_P_/CLK
   CHECK clock_tree FAIL slow skew 57.1 ps (limit 80), insertion 411.2 ps (limit 350), 21755 sinks; fast skew 46.6 ps (limit 80), insertion 307.6 ps (limit 350), 21755 sinks

The global router put A's trunk and upper branches on M4 and M5 (guides: trunk 105 um on M4 and 154 um on M5, root net 142 um on M5, 144 cluster nets 2,949 um on M4, 3,402 on M5 and 251 on M6), so the routed RC is close to the M5 estimate that the shape was chosen with (404 ps there, 411 ps here).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - stock tree (cts-4, grt-3)
     - A (cts-5, grt-4)
     - B (cts-6, grt-5)
     - C (cts-7)
   * - skew / insertion at SS, global route
     - 162.6 / 656.5 ps
     - 57.1 / 411.2 ps
     - 68.4 / 415.8 ps
     - not reached
   * - skew / insertion at FF, global route
     - 117.7 / 427.1 ps
     - 46.6 / 307.6 ps
     - 62.9 / 323.5 ps
     - not reached
   * - register and macro clock pins over 60 ps at TT
     - 198 of 21,790, worst 134.65 ps (signoff-2, routed)
     - 0 of 21,812, worst 56.4 ps (global route)
     - 0 of 21,812, worst 39.4 ps (global route)
     - not reached
   * - setup WNS after the tree stage's repair (placement parasitics)
     - -0.012 ns
     - +0.000 ns (0.38 ps)
     - -0.002 ns
     - +0.000 ns
   * - hold buffers in the tree stage / at global route
     - 6,799 / 939
     - 1,307 / 205
     - 1,635 / 246
     - over 3,297, stopped at -95.6 ps
   * - setup WNS after repair at global route
     - +0.022 ns
     - +0.000 ns (0.32 ps)
     - +0.000 ns (0.14 ps)
     - not reached
   * - global route overflow
     - 0 (33.50% of resources)
     - 0 (33.52%)
     - 0 (33.64%)
     - not reached
   * - cells after global route
     - 145,246
     - 137,284
     - 137,640
     - not reached
   * - clock gates, SLVT share after the tree
     - 231, 13.9%
     - 1,200, 15.6%
     - 1,200, 15.5%
     - 231

A is kept. It meets the skew target at both corners, the insertion target at FF and the clock slew at TT, and it saves 6,226 hold buffers and 7,962 cells against the stock tree. The insertion at SS stays 61 ps over the target.

B removes one level above the clusters but loads the root net with four long branches and the clusters with the larger gates' 5.9 fF clock inputs, so it gains nothing. At TT 411 of those gate clock inputs see more than 60 ps at global route (they are not register or macro clock pins).

C was stopped in the tree stage's hold repair after about 20 minutes, with 3,297 hold buffers inserted and 3,270 endpoints found (A: 704 endpoints, 1,307 buffers), because its skew was already plain. A gate that stands at the centroid of 256 registers spread over a bank drives a long net to its leaf buffers. A scratch session of the same construction (placement estimate, M5 clock RC) gave 329 to 535 ps, against 353 to 404 ps for A. The gates' copies are therefore needed, and C is not judged at global route.

What limits the insertion
-------------------------

The clk pin stands at the north-east corner, and the farthest registers lie 491 um away in Manhattan distance at the south-west corner. Any balanced tree carries every sink over about that length, and the H-tree from the centroid does so with 487 um. On M4 and M5, where the global router puts the clock nets, a BUFx24 SLVT stage at SS costs 27 to 41 ps and its wire 7 to 28 ps, and the path needs eight stages: three to cover the distance to the root, three more to the clusters, the cluster and the leaf driver. Our variants with fewer stages had longer or heavier nets and came out no faster. Reaching 350 ps at SS needs about 60 ps more, which only lower-RC wire on the trunk and upper branches (M6 and M7 have 12 to 13 ohm/um against 19 to 20 on M4 and M5) or a clock pin nearer the core centre could give. Neither is a setting of the tree stage.

Not checked
-----------

- Routed and extracted figures and sign-off's own ``clocks`` check on A's tree: the next whole pass will give them.
- Hold and setup with routed parasitics, and the shift-mode SDC with the new tree.
- The detailed router on the 170 trunk-rule nets and the 969 gate copies.

Netlist names
-------------

signoff's equivalence check (``--only equiv``) on grt-4's database stopped before any proof, because the script gave every new net the name of its driver::

   ERROR equiv        0 of 1 items passed, 36 s
           error run: yosys exited with 1: .../layout/final.v:138265: ERROR: Cannot add cell `\clk_branch_0' because a signal with the same name was already created at .../layout/final.v:18385.7-18385.19!

The nets are now named after their driver with ``_net`` appended (commit dad714c), and the tree stage was run again as cts-8. It gave A's figures exactly (704 hold endpoints, 1,307 hold buffers, 136,739 cells, setup +0.38 ps and hold +9.98 ps at the end of the stage), and the equivalence check on its database passed::

   PASS  equiv        6 of 6 items passed, 86 s
   clocks pass 21778 of 21778 registers' clocks and edges proved equal to the synthesised netlist

The global route stage was not run again on cts-8, so grt-4's figures stand for A, and the check was run on the tree stage's netlist, not on a routed one.
