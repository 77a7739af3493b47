Second whole pass of the frozen RTL
===================================

The first pass (``routing_1.rst``) left three faults in the flow, each found in its reports: the clock trunk rule at double width, which broke the kit's width rules and left 108 rect-only markers, an ECO stage whose extraction dropped the router's patches, and slews over the limit after routing. This pass fixes them and repeats the stages from the clock tree on, on the placed database of place-6 (the same RTL, 01e346c, and the same synthesis). The stages ran in a fresh clone at 1231a0b to e6e9758 for the tree and global route and at 3305fb4 from detailed routing on, with 13 threads.

Router patches lost by the ECO stage (eco-2)
-------------------------------------------

signoff-1 counted 33,698 V1.M2.EN.2 markers in its sampled windows, spread evenly over the die, and the routing check of eco-2's database 33,060 M2 minimum-area misses. Every such V1 sat in a bare V1 and V2 stack whose M2 was only the via's 28 by 18 nm pad, where the M2 area rule wants 37 by 18. The router had met the rule with patches, and DEFs written from each stage's database showed where they went::

   5_2_route.odb           294,713 patches
   5_3_fillcell.odb        294,713
   5_4_eco_unguided.odb    294,713
   5_route.odb (eco-2)           0

The ECO's timing session extracted the parasitics in the session that then wrote ``5_route.odb``. The extraction rewrites each net's wire in the database and keeps no patch: on the flow's small example design it took the wires from 12,590 entries to 2,264. The extraction now runs in the first session, after its database is written, and the timing session reads its SPEF and stops with an error if the wires' entry count differs from the one it loaded. The count was seen to fail on the small design with an extraction in the same session (12,590 against 2,264).

The same stage with the fix (eco-3, run on route-1's database in a scratch clone at 4a43bb5 with the tree stage of 2958aa4) gave the same timing as eco-2, and ``signoff run --only drc,lvs,sdc,routing`` on its GDS and database found:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-1 (eco-1)
     - eco-3
   * - V1.M2.EN.2
     - 33,698
     - 0
   * - M3.S.6, M2.S.6, V1.S.3, M4.S.2
     - 3,986, 1,166, 23, 2
     - 0
   * - M5.AUX.3, M5.W.3, M6.W.3
     - 16, 11, 2
     - 16, 9, 2
   * - wires missing from the GDS
     - 18
     - 0
   * - open nets
     - 797
     - 0
   * - routing rules in the database
     - not reported
     - 108 rect-only on M5 (the trunk)

The 18 missing wires lay at 3 nm M2 stubs without end extension, where the stream of eco-2's database had joined the stub and its neighbouring segment into one path and lost that segment's end extension. The router's database has the same stubs, and the GDS of eco-3 has every wire.

Clock tree (cts-3, stopped; cts-4)
----------------------------------

The trunk rule keeps double spacing at each layer's own width. M5.W.3 and M6.W.3 forbid widths that are even multiples of the minimum, and the double-width wire on M5 had left notches at its vias that the router could not clear.

cts-3 also gave the macro clock pins 40 ps more hold margin than the rest, for signoff-1's hold miss of 47 ps at FF at a map way's ``we_in``. Hold repair in the tree stage then stalled on a VST macro's write data and was stopped::

   [INFO RSZ-0046] Found 2590 endpoints with hold violations.
   1930 |   0 | 4504 |  0 | +1.0% | -101.658 | -30650.408 | u_vst.g_bank[2].u_sram.u_macro/wd_in[0]

signoff-1's miss had been measured on eco-1's database, whose 797 unwired nets had no parasitics. On eco-2's database ``signoff run --only slack`` found hold at FF 1.4 ps short and at SS 0.4 ps short, and no macro pin among the worst, so the extra margin was taken out again. cts-4 is cts-2 with the new rule, with the same figures: setup -11.59 ps, hold +7.70 ps, 6,799 hold buffers, 194 trunk nets, 17 minutes.

Global route (grt-3)
--------------------

The repair after global route now keeps slews 20% under the limit (``SLEW_MARGIN``), for signoff-1's 52 pins over 0.32 ns at SS::

   [INFO RSZ-0034] Found 86 slew violations.
   [INFO RSZ-0038] Inserted 205 buffers in 86 nets.
   final |  5 |  278 |  93 |  1 |  23 | +0.0% |  0.022 | ... |  0 | u_map.g_bank\[0\].u_bank.g_posted_entry\[3\]...
   [INFO RSZ-0032] Inserted 939 hold buffers.

There was no overflow, at 33.5% of the resources. Setup was met with 22 ps to spare and hold with its 10 ps margin. The stage took 28 minutes and left 145,246 cells.

Detailed route (route-2)
------------------------

The router ended with no marker after five iterations, in 1 hour 7 minutes with 28 GB at 13 threads, against 64 iterations and 2 hours 37 minutes for route-1::

   [INFO DRT-0199]   Number of violations = 611.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 0.

It laid 1,452,298 um of wire and 1,955,301 vias.

ECO on the routed database (eco-4)
----------------------------------

Routed setup at SS was 63 ps short on the flow's extraction, 15 ps worse than route-1's. Sixteen rounds of threshold swaps took it to 19 ps on 22 endpoints, and hold to 4 ps at SS and 2 ps at FF on 10::

   eco before slow setup_wns_ns -0.063 hold_wns_ns -0.004
   eco before fast setup_wns_ns 0.284 hold_wns_ns -0.003
   eco setup round 16: 25 endpoints, 5 cells swapped
   eco hold round 2: 10 endpoints, 0 cells swapped
   eco after slow setup_wns_ns -0.019 hold_wns_ns -0.004
   eco after fast setup_wns_ns 0.284 hold_wns_ns -0.002
   eco endpoints left: setup 22, hold 10

The setup swaps were still finding cells in their last round. The hold misses left have no cell of a faster flavor on their short paths with 25 ps of setup to spare, and the stage inserts no delay cells, since that needs routing. The wires kept their entry count, and the stage took 50 minutes.

Functional budgets of the scan ports
------------------------------------

The sdc check of eco-3's database failed on the scan ports in functional mode. The constraints give the idle chains' ports no budget there (``scan_budget`` 0), and sign-off wants a positive maximum delay against the mean clock arrival. A budget in the configuration alone does not meet it. The fix is a budget in the constraints, which synthesis reads too, so it waits for the next rebuild from synthesis.

Sign-off (signoff-2)
--------------------

``signoff run signoff/tsu.toml --record -j 10`` ran in the same clone at 3305fb4 on the GDS of eco-4, in 47 minutes, with ``make own-checks`` beside it. It ended in SIGNOFF FAIL only because the pending list still held rows of checks that now pass (structure, rtl, routing, drc, lvs, parasitics, constrained, exceptions, record). Every other miss was a pending row:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-1 (eco-1)
     - signoff-2 (eco-4)
   * - setup at SS, func
     - met
     - -0.0194 ns, 22 endpoints
   * - hold at FF
     - -0.0468 ns, 4 endpoints
     - -0.0017 ns, 6 endpoints
   * - slew over 0.32 ns at SS
     - 52 pins, worst 0.377 ns
     - 9 pins, worst 0.338 ns
   * - clock slew at TT (60 ps)
     - not reported
     - 134.65 ps on 198 of 21,790 pins
   * - DRC rules broken (not stock)
     - 9
     - 0
   * - open nets, wires missing from the GDS
     - 797, 18
     - 0, 0
   * - router rules in the database
     - not reported
     - 0
   * - IR drop VDD, VSS
     - 1.44%, 2.62%
     - 1.44%, 1.82%
   * - power (workload, TT)
     - not recorded
     - 143.0 mW

The worst setup path runs from a map bank's output queue through the VST's status read back to the queue's valid flag, with 1.07 ns of logic::

   0.5393 ^ u_map.g_bank[2].u_bank.out_v_valid[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1.0722 v u_vst._86589_/Y (OAI22x1_ASAP7_75t_SL)
   1.6106 v u_map.g_bank[2].u_bank.out_valid[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
           -0.019375 slack (VIOLATED)

The worst hold path is a scan link between two gated branches, whose capture clock is 57 ps later than the launch clock::

   0.2650 ^ u_intake.task_tag[72]$_DFF_P_/CLK
   0.3222 v u_vst.g_bank[1].u_bank.g_group[0].group_status[154]$_DFF_P_/SI
   0.3221 ^ u_vst.g_bank[1].u_bank.g_group[0].group_status[154]$_DFF_P_/CLK
           -0.00166 slack (VIOLATED)

The IR drop was 10.1 mV on VDD at a map way's macro and 12.7 mV on VSS. The DRC deck ran 258 rules on 124 of the die's 620 windows, and 66,015 markers lay in 17 rules that stock blocks break too. The own checks on the same database: scan shift PASS (16 chains, 21,786 flops), SLVT 13.9% PASS, utilization 52.1% at the start and 57.8% routed PASS, clock tree FAIL (172.1 ps and 612.3 ps at SS, 127.8 ps and 403.8 ps at FF), four-state FAIL (``xprop_1.rst``).

Sign-off again (signoff-3)
--------------------------

With the pending list brought up to date at c452347, the same database was judged again by a whole run (``--record -j 13``, 42 minutes). Every figure and ``runs/signoff.csv`` came out as in signoff-2::

   SIGNOFF OPEN tsu (not signed off): 23 passed; open: slack, clocks, electrical, sdc, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

What failed or went unchecked
-----------------------------

- Setup at SS and hold at FF are still short, and the ECO stage was stopped by its round limit while still swapping.
- The clock tree misses its skew and insertion targets, and 198 clock pins exceed the 60 ps slew at TT. An own query of signoff-3's database at TT (OpenSTA, sign-off's extraction) put 188 of the 198 behind the last buffers of the rename entries' gated trees (``clkbuf_2_*__f_u_rename.g_entry[*].entry_clk``, BUFx24), which drive the spread entry flops with no leaf buffer. The tree stage was not changed in this pass.
- The scan ports' functional budgets need a change of the constraints and a rebuild from synthesis.
- The DRC deck sampled a fifth of the die, as sign-off does at this size.
