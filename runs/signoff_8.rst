Clock leaf groups, a clean build to the routed database, and revision B's first routed ECO (signoff-8)
=====================================================================================================

The machine was replaced again before this run, and the build folders of signoff-7 went with it. signoff-8 is ``make signoff TSU_CORES=12 JOBS=8`` in a fresh clone with no ``build`` folder, on the same kind of machine (15 cores, 47 GB), which again ran at about half the speed of signoff-4's. It was started at 19:26:48 UTC on 669f91d. After synthesis and the floorplan we moved the clone to ea4fb10, which changes only ``flow/clock_tree.tcl`` (below), and started the same command again at 19:50:14 in the same build folder. The content stamps kept synthesis and the floorplan, whose inputs that commit does not touch, and the run went on from placement.

The clock leaf groups
---------------------

signoff-4 left 4 of 23,743 clock pins over the 60 ps slew limit at TT, worst 135.55 ps at ``u_map.g_bank[3].u_bank.m1_tag[15]``, a register 27 um from its leaf buffer. The bisection that groups registers under leaf buffers stopped at 24 registers and 25 um of half perimeter, but it let any group of four or fewer through whatever its span. A group of three with one register far from the other two therefore got one leaf buffer and a long leaf wire. The exception is gone in ea4fb10, so every leaf group spans at most 25 um and a register far from every other one gets a leaf of its own.

The tree stage built 263 clock gates with 1,124 copies, 446 leaf buffers for 7,270 ungated registers and 22 macro leaves. Our clock tree check (``checks/clock_tree.tcl``, one corner a session) on the globally routed database of grt-13, with global route parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf groups
     - SS skew / insertion (ps)
     - FF skew / insertion (ps)
   * - grt-9 (place-11, cts-10)
     - four or fewer in any span
     - 87.1 / 446.1
     - 75.5 / 340.8
   * - grt-13 (place-14, cts-14)
     - at most 25 um in every group
     - 62.2 / 421.7
     - 52.9 / 318.5

The far registers set both the latest arrival and the skew, so the change took 25 ps of skew and 24 ps of insertion at SS. The check's lines at SS::

   clock_tree: 23708 sinks (22 macros), earliest 359.6 ps at u_vst.g_bank[1].u_bank.new_push_op[22]$_DFF_P_/CLK
   clock_tree: latest 421.7 ps at u_intake.fifo_tail[180]$_DFF_P_/CLK

On the routed database of route-5 (``5_3_fillcell.odb``, before the ECO stage's swaps, which change no clock cell), with the extraction that the ECO stage's first session writes (``5_4_eco.spef``), the same check gave:

.. list-table::
   :header-rows: 1

   * - Run
     - SS skew / insertion (ps)
     - FF skew / insertion (ps)
   * - signoff-4 (final database, old leaf groups)
     - 83.5 / 392.1
     - 71.8 / 298.7
   * - route-5 (routed database, new leaf groups)
     - 59.2 / 370.5
     - 51.7 / 278.2

::

   clock_tree: 23708 sinks (22 macros), earliest 311.2 ps at u_vst.g_bank[1].u_bank.read_row_row[6]$_DFF_P_/CLK
   clock_tree: latest 370.5 ps at u_vst.g_bank[2].u_bank.g_group[1].group_status[80]$_DFF_P_/CLK
   CHECK clock_tree_slow FAIL slow skew 59.2 ps (limit 80), insertion 370.5 ps (limit 350), 23708 sinks
   CHECK clock_tree_fast PASS fast skew 51.7 ps (limit 80), insertion 278.2 ps (limit 350), 23708 sinks

So skew now meets its limit at both corners with 20 ps to spare at SS, and insertion at SS is 20.5 ps over 350 ps, against 42.1 ps before. These are figures of our check on this database, not of a sign-off run, which had not reached it when this record was written.

Clock slew at TT was read with a scratch script (not committed) on the same database and extraction: the TT Liberty, propagated clocks, and the slew at every input pin of every clock net, 25,821 pins. No register or macro clock pin is over 60 ps, against 4 registers in signoff-4. Nineteen pins inside the tree are over it, worst 100.94 ps at ``clk_branch_1_0_2_0/A``: 14 inputs of branch buffers, the root's input, two leaf buffers and two clock-gate clock pins, most of them on the branch nets ``clk_branch_1_0_2_net``, ``clk_branch_1_1_1_net`` and ``clk_branch_1_1_3_0_net``. Sign-off's clock slew count in signoff-4 was taken over 23,743 clock pins, the number of registers, so these pins are probably not in it. The requirement names every clock pin, and these are open (the lowest branch level drives up to twelve buffers over the whole span of its group).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Ended (UTC)
     - Wall time (signoff-4)
     - Result
   * - synthesis
     - synth-18
     - 19:40
     - 13 min 45 s (5 min)
     - 142,710 cells, 23,731 flops, 18,941.2 um2, as synth-16
   * - placement
     - place-14
     - 20:19
     - 40 min from the restart, 11 min of it in our placement report (17 min)
     - setup +0.011 ns at SS, TNS 0, 140,653 cells, as place-12
   * - clock tree
     - cts-14
     - 20:44
     - 13 min (6 min)
     - leaf groups bounded in span
   * - global route and repair
     - grt-13
     - 21:20
     - 36 min (22 min)
     - 33.49% of resources, no overflow, 357 slew buffers, 267 hold buffers
   * - detailed route
     - route-5
     - 23:13
     - 1 h 53 min (69 min)
     - 84,341 violations after the first pass, 0 after the last; cpu 20 h 34 min at 12 threads, 28.4 GB peak; 1,522,218 um of wire, 2,055,371 vias
   * - ECO on the routed database
     - eco-10
     - killed at 00:01
     - 47 min until killed (37 min)
     - before: setup -0.066 ns at SS (TNS -10.161 ns, 408 endpoints), hold +0.025 ns at SS and +0.002 ns at FF; threshold swap rounds 1 to 14 took the failing endpoints from 408 to 2 (17, 16, 12, 6, 6, 4, 3, 3, 3, 3, 2, 2, 2 and 2 cells swapped); then killed by the kernel's out-of-memory killer

signoff-8 therefore ended without a final database or a verdict (``make`` exit status 2 at 00:01:21 UTC). The ECO stage's swap session had grown to 32.0 GB (``anon-rss:32014724kB`` in the kernel's log), more than the detailed route's 28.4 GB, while revision B's window route (below) held about 20 GB beside it in a memory group of its own. The kernel killed the largest process, which was the swap session outside any group. The experiments had been sized for the 19.5 GB that the swap session showed 27 minutes into its run, and its peak was not known. That was our fault, not the flow's: a whole sign-off needs the machine to itself from detailed routing to the end of the ECO stage.

Routed repair on route-5's database (eco-11)
--------------------------------------------

While signoff-8 ran its ECO stage, a copy of route-5's routed database went through the ECO stage's routed repair (``TSU_ECO_ROUTE=1``) in a work folder of its own, at 4 threads. To reach the route sooner the threshold swaps were left out: the first session's database went on as the swapped one, so the repair also had to fix setup. The session's own lines:

::

   eco before slow setup_wns_ns -0.0661 setup_endpoints 408 hold_wns_ns 0.0247 hold_endpoints 0
   eco before fast setup_wns_ns 0.2730 setup_endpoints 0 hold_wns_ns 0.0021 hold_endpoints 0
   eco before slew_violations 22
   eco far-load buffer eco_far_1 at 42.6735 250.695 for 6 loads of net27749
   eco repaired slow setup_wns_ns 0.0052 setup_endpoints 0 hold_wns_ns 0.0247 hold_endpoints 0
   eco repaired fast setup_wns_ns 0.2730 setup_endpoints 0 hold_wns_ns 0.0054 hold_endpoints 0
   eco repaired slew_violations 0
   eco touched nets: 111, of which 0 lost their wires in the repair

The routed database had 22 slew misses at SS with the first session's extraction (34 in signoff-4). repair_design inserted 31 buffers and resized one cell, the far-load block put one buffer on a net of six loads, and the setup repair inserted 14 buffers and resized 51 cells, 44 of them to another threshold. After the repair there is no slew miss and no setup or hold miss, but on placement estimates for the 111 nets it touched. The window copy kept 75,024 nets and 101,418 cells in 111 windows.

Revision B's ECO stage on route-5's database (eco-b-4)
------------------------------------------------------

``make eco-b TSU_CORES=6`` ran in a clone at 7be500a, whose window route takes back the neighbours that the router reworks (51e8b45), with route-5's ``5_3_fillcell.odb`` and ``5_1_grt.sdc`` as ``REVB_START_ODB`` and ``REVB_START_SDC``, since signoff-8 never wrote a final database. Revision B's synthesis and the gate-level reference of revision A had been built beforehand in the same clone. The patch is the one of eco-b-2 and eco-b-3:

::

   eco-b start: 144505 placed cells without fill and taps
   eco-b patch: 124 cells, 789 lines
   eco-b cells: 112 added, 12 spares used, 193120 fill cells taken out
   eco-b placement: 0 start cells moved, limit 1445
   eco-b global route: 267 touched nets, 0 without a guide
   eco windows: 255
   eco window copy: 84361 nets and 102171 cells kept, 61606 nets and 53503 cells removed

The window route's first attempt stopped after 6 min of routing, at 40% of its first pass, with DRT-1231 on ``u_wake.loaded[197]$_SDFFE_PP1P_/SE``, a scan enable pin of the untouched net ``net25948``. The stage unwired that net, routed it globally and built the copy again (256 windows). The second attempt finished its first pass with 2,104 violations and went on into the router's later passes, which no window route had reached before. The violations after each pass were 2,104, 92, 60, 27, 26, 26, 10, and then 9 from the 7th to the 13th pass at about 2.5 min a pass, later at under a minute a pass, and 4 after the 32nd pass at 01:10 UTC, the last reading before this record was written. The router's default limit is 64 passes, so the window route had not ended, and the neighbour check, the splice, the fill and the GDS had not run. Since da509ee the window route stops after 20 passes and leaves what markers remain to sign-off's drc.

eco-11's window route stopped in its first attempt on the same pin, ``u_wake.loaded[197]$_SDFFE_PP1P_/SE`` of ``net25948``, so that net trips the window copies of both revisions on this database, as ``net26193`` did on signoff-4's. Its second attempt was at 60% of its first pass with 1,058 violations at 01:10. Neither experiment has a routed result, and both ended with the session.

What was not run
----------------

- The ECO stage's swaps to their end, the fill and GDS of revision A, and ``signoff run`` on either revision: signoff-8 was killed first.
- The window routes of eco-11 and eco-b-4 to their end, the splice, and the neighbour check of 51e8b45, which has therefore never run. The 20-pass limit of da509ee has not run either.
- Sign-off's own clock slew and skew figures for the leaf groups of ea4fb10. The figures above are our check and a scratch TT read on the routed database before the ECO stage.
