Clock tree on the second RTL freeze
===================================

Construction A of *Designed clock tree* (``flow/clock_tree.tcl``) was built on the placements of the throughput change, place-10 (RTL e157449) and place-11 (RTL 4245d6c, the second freeze), in clean clones with 6 threads. On place-6 it had reached 57.1 ps of skew and 411.2 ps of insertion at SS at global route, with clock nets left to the router, which put the trunk and upper branches on M4 and M5.

As a fourth construction we kept every clock net on M5 to M7 at global route (``set_routing_layers -clock M5-M7`` in a PRE_GLOBAL_ROUTE_TCL hook), to move the trunk onto the layers of lowest resistance. grt-6 and grt-7 were routed with that rule. grt-8 and grt-9 routed the databases of cts-9 and cts-10 again without it, as controls.

Figures
-------

Clock figures are from our clock tree check (``checks/clock_tree.sh`` with ``CHECKS_ESTIMATE=global_routing`` on ``5_1_grt.odb``), setup and hold from the global route stage's repair log (global route estimates).

.. list-table::
   :header-rows: 1

   * - Run
     - Placement, clock rule
     - Skew / insertion at SS, ps
     - Skew / insertion at FF, ps
     - Setup, hold after repair
     - Hold buffers (tree stage, global route)
     - Overflow
   * - grt-4 (earlier)
     - place-6, none
     - 57.1 / 411.2
     - 46.6 / 307.6
     - +0.3 ps, met
     - 1,307, 205
     - 0
   * - cts-9, grt-6
     - place-10, M5 to M7
     - 117.6 / 456.8
     - 103.3 / 350.5
     - +0.042 ns, met
     - 1,565, 796
     - 0 (36.1%)
   * - cts-9, grt-8
     - place-10, none
     - 78.9 / 436.7
     - 68.8 / 333.8
     - +0.062 ns, met
     - 1,565, 177
     - 0 (35.2%)
   * - cts-10, grt-7
     - place-11, M5 to M7
     - 119.5 / 458.7
     - 111.9 / 359.6
     - +0.102 ns, met
     - 1,271, 879
     - 0 (34.8%)
   * - cts-10, grt-9
     - place-11, none
     - 87.1 / 446.1
     - 75.5 / 340.8
     - +0.113 ns, met
     - 1,271, 400
     - 0 (33.6%)
   * - cts-11, grt-10
     - place-11, none, chain ends buffered in the tree stage
     - 101.4 / 459.9
     - 97.8 / 362.7
     - +0.001 ns, met
     - 1,266, 225
     - 0 (33.6%)

The check's own lines for grt-6 and grt-8 at SS::

   grt-6: clock_tree: 23700 sinks (22 macros), earliest 339.2 ps at u_map.g_bank[3].u_bank.m1_tag[23]$_DFF_P_/CLK
   grt-6: clock_tree: latest 456.8 ps at u_vst.g_bank[2].u_bank.evictable[46]$_DFF_P_/CLK
   grt-8: clock_tree: 23700 sinks (22 macros), earliest 357.8 ps at u_vst.g_bank[0].u_bank.pending_rename_status[5]$_SDFF_PP0_/CLK
   grt-8: clock_tree: latest 436.7 ps at u_vst.g_bank[3].u_bank.g_group[1].group_status[104]$_DFF_P_/CLK

Reading
-------

- The layer rule failed. The earliest arrival came 19 ps sooner, so the trunk did gain, but the latest came 20 ps later and skew rose by 39 ps at SS. The rule covers every clock net, the 1,860 leaf nets too, and each leaf then climbs to M5 and back down to its pins. The hold repair at global route grew from 177 to 796 buffers with it. We took the rule out again.
- Without the rule, construction A meets skew at both corners (78.9 and 68.8 ps) and insertion at FF (333.8 ps) on place-10. On place-11, the second freeze, it meets skew and insertion at FF (75.5 and 340.8 ps), and misses skew at SS by 7.1 ps (87.1 ps). Insertion at SS is 436.7 ps against 350, 25 ps more than on place-6. The new RTL has 1,945 more sinks, and the core is about 4 um wider and 6.5 um taller, which lengthens the trunk from the north-east pin.
- Insertion at SS has now missed with four constructions (A, B and C of *Designed clock tree* and this rule). What limits it is the distance of about 490 um from the pin at the north-east corner to the farthest registers and eight SLVT stages of 27 to 41 ps each. A pin nearer the core centre, or a trunk that is routed on M6 and M7 alone (a rule on the trunk nets only, which the global router has no command for), would be the next steps. Both are outside the tree stage.

A second finding: the tree stage's setup repair starts at -302 ps (cts-10) and -369 ps (cts-9), all of it on ``scan_out`` ports. The chains are stitched after placement's repair, so each chain's last flop drives its ``scan_out`` pin over an unbuffered wire of up to 200 um (slew 1.88 ns), and the 588 ps functional budget of the scan ports cannot be met on it. The global route stage's repair_design buffers these nets and setup is met there, but the tree stage spends its setup iterations on them. We tried the fix in cts-11 (repair_design right after the stitch, 192 buffers on 68 nets): the tree stage then ended at +3.8 ps of setup and TNS 0, against -302 ps. At global route (grt-10), however, skew rose to 101.4 ps at SS and 97.8 ps at FF and setup fell to +0.001 ns, against 87.1 ps, 75.5 ps and +0.113 ns in grt-9 from the same placement. We have not separated how much of that is the legalization of the new buffers next to the tree's leaf drivers and how much is run-to-run spread, so the change was taken out again and the global route stage stays the one that buffers the chain ends.

Not measured: clock slew at TT on these databases (signoff's ``clocks`` check needs the routed database), and routed and extracted figures.
