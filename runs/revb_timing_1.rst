Revision B: the patch's setup at SS (eco-b-14, eco-b-15)
========================================================

Runs on signoff-14's build folder (a clean clone of 35d1f55, brought forward with ``git pull``; revision A's
stages and database are those of signoff-14, which no commit since has changed), at 12 threads, one at a time.
Figures are from each run's own logs unless a line says otherwise.

Where eco-b-13 stood
--------------------

eco-b-13 (221b4fe, ``runs/signoff_14.rst``) routed revision B's patch with no router marker and read setup
-0.524 ns at SS on 916 endpoints (TNS -338.1 ns) and 9 slew misses. A scratch STA session (not committed) on
its routed database and extracted parasitics gave the same -0.5243 ns, 916 endpoints, so swaps of masters in
that session on the same parasitics measure what sizing alone would give:

=====================================================  ==========  =========  ===========  ============
patch cells                                            setup (ns)  endpoints  TNS (ns)     slew misses
=====================================================  ==========  =========  ===========  ============
as routed: RVT, x1 where the patch finder chose x1     -0.5243     916        -338.10      9
every patch cell SLVT                                  -0.3160     911        -193.72      9
SLVT, x2 gates and larger inverters by fanout          -0.2974     910        -173.99      9
=====================================================  ==========  =========  ===========  ============

The worst path after that sizing (bank 1, endpoint ``queue_entry[84]``) runs from revision A's retire
decision through the patch's retire gate, two cells of revision A's status logic, the new free (OR5, NOR2,
AND4, INV), the hold (OA21, AO22) and 250 ps of revision A's hold fanout. The same session on revision A's
final database and SPEF read the slack of the nets the patch takes over: the banks' hold nets had 6.7 to
63.7 ps at SS and their done nets 29.8 to 72.5 ps. Revision B's hold and done wait for the new free, which
the patch read from the status data (0xA0); the status data waits for the free decision and the status mux.

The patch, first change (5143e90, eco-b-14)
-------------------------------------------

- Patch cells are SLVT, and ``eco_b.tcl`` sizes each new cell for the input pins its output net will have
  (inverters to x2, x3 or x4 at 3, 6 and 12 loads; other gates to x2 at 4 loads); spares are matched by
  function and drive and take the SLVT master of the cell they stand for.
- The new free is two cells deep from the status data (NOR3, NOR3, AND5; three before).
- The hold is one cell from each of its inputs (AO222, or OA222 where synthesis kept the hold's complement),
  and the done is computed beside it from the same terms (AO221 or OA221 with one early cell), instead of
  behind the hold, an inverter and a NAND2.
- The rename free is two cells deep (NOR3, NOR3, AND2, AND5).

The patch finder was tried first with the free taken from the status's terms ahead of the free decision's
mux (old life, idle; new life, ready, flag and count). No bank has a net of exactly any of those values
(``eco_patch.py`` runs on signoff-14's netlists, not committed): the nearest nets differ on 76 to 502 of
12,288 patterns, and the nearest to the count and flag bits are the status data bits themselves.

eco-b-14 is ``make signoff-b TSU_CORES=12 JOBS=8`` at 5143e90 (with the commit that removed revision B's
pending rows), started 02:58:48. 131 patch cells, 129 added and 2 spares, 14 sized up; 0 start cells moved;
the window route's first attempt ended with no marker; the stage's extraction::

   eco after slow setup_wns_ns -0.2398 setup_endpoints 874 hold_wns_ns 0.0247 hold_endpoints 0
   eco after fast setup_wns_ns 0.2730 setup_endpoints 0 hold_wns_ns 0.0055 hold_endpoints 0
   eco after setup_tns_ns -117.420
   eco after slew_violations 9

Setup at SS went from -0.524 to -0.240 ns and TNS from -338.1 to -117.4 ns. A scratch STA session on the
same parasitics read the worst slack at the output of each bank's patch cells: bank 1 -239.8 ps, bank 2
-213.1, bank 0 -133.6, bank 3 -92.7. The worst path is bank 1's retire decision to ``queue_entry[84]``
through the status logic, the new free and the hold, as above, now 168 ps of patch cells on it. The same
session read the status data's arrival at SS: 1,100 to 1,305 ps in bank 1, while the hold has to be there by
about 1,203 ps, so no form of the new free that waits for the status data meets bank 1's hold. The 9 slew
misses (343 to 357 ps) are all on bank 1's ``from_pred`` QN, which the patch gives the loads of
``release_is_next_done``.

The threshold swaps then took the failing endpoints from 874 to 433 in 17 rounds (3 to 4 min a round). The
run was stopped at 04:05 in its 18th round, to build the second change below; it has no final database.

The patch, second change (0196ed9, eco-b-15)
--------------------------------------------

- The resynthesized netlist of revision B has a net with the values of revision B's free decision in every
  bank. In banks 1 and 3 it is computed within 5 and 7 cells of nets that the patched database has, with
  the same values on all 12,288 patterns, outside the fanout of the new free and of the nets whose loads the
  patch hands over. Those cells are copied (as SLVT) in a second pass of the patch finder, and their output
  takes the place of the status data form. It differs from the new free only where revision A's gated free
  is set, and there the hold, the status and the free request already have that free. In banks 0 and 2 the
  cone is over 80 cells, so those banks keep the status data form. Whether the copied cells are equivalent
  beyond the patterns is for sign-off's equivalence check to show.
- The loads moved from ``release_is_next_done`` go through a new BUFx2, not onto ``from_pred``'s own output.
- 149 patch cells: 147 added and 2 spares, against the goal of 150 added.

eco-b-15 is ``make signoff-b TSU_CORES=12 JOBS=8`` at 0196ed9, started 04:05:06.
149 patch cells, 147 added and 2 spares, 14 sized up; 0 start cells moved; 642 touched nets; the window
route's first attempt ended with no marker (its first pass stood at 4,103 violations at half way, so it took
more passes than eco-b-14's). The stage's extraction::

   eco after slow setup_wns_ns -0.2143 setup_endpoints 692 hold_wns_ns 0.0247 hold_endpoints 0
   eco after fast setup_wns_ns 0.2722 setup_endpoints 0 hold_wns_ns 0.0056 hold_endpoints 0
   eco after setup_tns_ns -77.136
   eco after slew_violations 0

The slew misses are gone, TNS fell from -117.4 to -77.1 ns and the failing endpoints from 874 to 692. The
worst path is now in bank 2, which keeps the status data form: release_low[15] to ``queue_entry[116]``,
through revision A's status logic (arriving at 1,331 ps), the new free (NOR3, AND5, INV: 71 ps) and the hold
(OA222, 39 ps), then 226 ps of revision A's hold fanout: -0.2143 ns.

The threshold swaps then took the failing endpoints from 692 to 189 in 23 rounds (86, 32, 41 ... 6 cells a
round; 2.5 to 3.5 min a round). In its 24th round the kernel killed the session for memory at 49 GB (the
machine has 47 GB): each round reads the extraction of both corners again, and the session grew by about
1.6 GB a round. eco-b-14's 17 rounds had stayed below that. 52736a2 runs these swaps in sessions of 8 rounds,
up to three, each on the database that the last one wrote.

The rest of eco-b-15's recipe was then run by hand in the same build folder, at 52736a2, from the spliced
database that the killed session had left unchanged (``5_route.odb``, written by the splice at 04:36): one
swap session of 8 rounds (not the three that ``make eco-b`` now allows, for lack of time in this session),
the routed report, ``do-finish`` and ``do-gds`` of the revb variant, then ``signoff run
signoff/tsu_revb.toml --record`` and our own checks on revision B, with ``make views-one`` for revision B
beside the sign-off run. The command lines are those of the Makefile's recipe.

The swap session (``5_4_eco_timing_routed_1``) repeated the killed session's first 8 rounds exactly (692,
640, 592, 546, 543, 510, 466 and 431 endpoints) and stopped at its limit with swaps still being made; the
routed report then read::

   eco after slow setup_wns_ns -0.1270 setup_endpoints 410 hold_wns_ns 0.0247 hold_endpoints 0
   eco after fast setup_wns_ns 0.2722 setup_endpoints 0 hold_wns_ns 0.0056 hold_endpoints 0
   eco after setup_tns_ns -21.449
   eco after slew_violations 0

The worst path is still bank 2's: release_high[1] to ``pred_row[10]`` through the status logic, the new free
(NOR3, AND5, INV) and the hold (OA222). ``do-finish`` and ``do-gds`` ended at 06:27 (``6_final.odb`` SHA-1
2dbef4118dfb..., ``6_final.gds`` 2a73366ad78f...).

Sign-off of revision B (signoff-15)
-----------------------------------

``signoff run signoff/tsu_revb.toml --record -j 8 --out build/signoff/revb`` at 52736a2 on eco-b-15's final
database, 06:27 to 07:16 UTC, beside views-4 (``runs/views_4.rst``)::

   SIGNOFF FAIL tsu_revb (not signed off): 27 passed; failed: sdc; open: slack; not applicable: antenna, rebuilt, levels, faults, record

- slack (open, pending row ``tsu_revb:slack``): setup/func/SS -0.12701 ns, release_high[1] of bank 2 to
  ``pred_row[10]``; 410 of 49,769 endpoints miss, by 21.45 ns in all. This is the ECO stage's own figure
  after its swap session, to the picosecond. Hold +0.005554 ns.
- sdc (failed): ``input_delay/func`` and ``output_delay/func`` on the 16 ``scan_in`` and 16 ``scan_out``
  ports: no ``[[timing.port]]`` gave them a functional budget. Revision A's configuration has that entry
  (half a core cycle, 5fd87a6) and revision B's did not: our configuration's fault, not the design's.
  d6696d0 adds it; ``signoff run --only sdc`` then is signoff-15b below.
- Passed, among the 27: equiv 6 of 6 (so the copied free decisions of banks 1 and 3 are equal to the
  resynthesized netlist's, beyond the patterns), rtl 7 of 7 (56 of 73,145 compare points on random cycles),
  frozen 6 of 6 (0 changes to ports, pins, pin order, outline, clock tree and placement; the two spares'
  threshold change is not a placement change), goals 6 of 6 (``cells_added`` 147 of at most 150,
  ``cells_moved`` 0), electrical 13 of 13 (worst slew 0.3117 ns at FF), drc (no judged marker; 76,423 in the
  17 rules not judged), routing (0 opens in 146,024 signal nets, no short), lvs, ir (1.515% and 1.6076%),
  power (147.3 mW at TT), clocks 16 of 16, bench 16 of 16 at 425.17 M tasks/s, coverage, mutants (the bar is
  met; survivor 19, ``releasing == 4'b0`` stuck at 1 in the logic of ``STATUS.IDLE``, survives on revision
  B's RTL, where the capacity case that catches it on revision A does not), gatesim 24 of 24.

Our own checks on revision B's final database (``make own-checks`` with revision B's results, as
``make signoff-b`` runs them, 07:16 to 07:20)::

   CHECK scan_shift PASS lengths 1580,1580,1584,1579,1581,1586,1566,1581,1598,1558,1583,1578,1576,1588,1566,55; 23739 flops, every chain flushed
   CHECK xprop PASS 697 clk and 402 hclk cycles, 12 tasks, 8 AHB transfers; no control output unknown
   CHECK clock_tree FAIL slow skew 58.5 ps (limit 80), insertion 369.1 ps (limit 350), 23708 sinks; fast skew 51.2 ps (limit 80), insertion 277.2 ps (limit 350), 23708 sinks
   CHECK clock_slew FAIL typical 19 of 25821 clock pins over 60 ps, worst 100.47 ps at clk_branch_1_0_2_0/A
   CHECK slvt_share PASS 15.9% SLVT (23025 of 144684 cells), limit 35%
   CHECK utilization PASS start 51.9% (target 52% +/- 0.5 points), 42.1% of free rows; final 56.6%, 48.4% of free rows (6_final.odb)

The two failures are revision A's, on the clock tree that the ECO stage keeps; their pending rows
(``clock_tree``, ``clock_slew``) carry signoff-14's figures.

signoff-15b: ``signoff run signoff/tsu_revb.toml --only sdc -j 4 --out build/signoff/revb_sdc`` at d6696d0 on
the same database, 07:17 to 07:42::

   PASS  sdc          21 of 21 items passed, 1453 s
   SIGNOFF PARTIAL tsu_revb (not signed off): 1 passed; not run: ...

So with the configuration of d6696d0 the only miss of revision B that signoff-15 found is setup at SS. No
full sign-off run was made at d6696d0.
