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
