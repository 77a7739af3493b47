Revision B: the hold without the new free (eco-b-16, eco-b-17)
==============================================================

Runs in signoff-14's build folder (a clean clone of 35d1f55 brought forward with ``git pull``; revision A's
stages and database are signoff-14's, which no later commit changed), at 12 threads, one at a time.
Figures are from each run's own logs unless a line says otherwise.

Cause
-----

signoff-15 missed setup at SS by 0.127 ns on 410 endpoints. A scratch STA session (not committed) on eco-b-15's
final database and SPEF read the slack through each input of the patch's hold cells:

=====  ==========================  ================================  =============================
bank   through the old hold (ps)   through the new free (ps)         through the old done (ps)
=====  ==========================  ================================  =============================
0      +63.1                       -35.9 (status data form)          +68.5
1      +3.9                        -14.9 (copied free decision)      +36.9
2      +42.7                       -127.0 (status data form)         +101.6
3      +7.3                        +15.7 (copied free decision)      +75.9
=====  ==========================  ================================  =============================

So every miss of the hold and the done ran through the new free, which waits for the status read, and
none through revision A's own hold logic. The same session found the rename port's new cells 21 to 34 ps
short on the data pins of ``pending_rename_status`` and ``free_valid[1]`` in every bank: the status data
arrives at about 1,403 ps against 1,442 ps required, and the patch added 72 ps (NOR3, AND5, INV, AND2).

Fix
---

- Revision B's release port holds any op while the free FIFO has no room for two, as the rename port
  always has (``eco/revb.patch``, specification section *Revision B*, review row RB11). The hold and the done
  then need only revision A's hold and ``free_ready``, which comes from flops.
- A predecessor op now holds on a full FIFO too. Banks 0, 1 and 2 compute the predecessor queue's pop on
  nets of their own, which the patch finder now finds by value (``from_pred & done``) and takes from the
  patched done. Without that, bank 0's ``pred_count`` and ``pred_row`` differed by simulation.
- In eco-b-16 and eco-b-17 the hold was ``old hold | !free_ready`` (one OR2 or AND2) in every bank, since
  the old hold, which reads the gated free, retire and read decisions, was the yield alone on a queued
  next-writer-done on every one of the 12,288 random patterns. Sign-off's equivalence check found that
  form wrong in banks 1 to 3 (signoff-17 below), and the patch now builds the form of eco-b-15 with
  ``!free_ready`` in place of the new free's term (``not_ignored & old hold | ignored & yield |
  !free_ready``), after 8f465a9.
- The new free reaches only data pins (status and free request), which it meets from the status data
  with over 100 ps to spare, so it is read from there in every bank and revision B's copied free decision
  is no longer used (``TSU_FREE_COPY_CELLS`` 0).
- Rename port: the status bits 7 and 5 take NOR3, NAND3 and OA21 (four stages from the status data, six
  before), and the free request AND4 and AO31 (three stages).
- The resynthesized netlist's 32 release row registers, which have no name in either netlist and whose
  data now differs from revision A's, are paired with the patched database's by their data.

The bench of revision B with the new hold passes 16 of 16 at 425.17 M tasks/s, as before.

eco-b-16 (stopped)
------------------

``make signoff-b TSU_CORES=12 JOBS=8`` at 4999f04, started 09:01: 150 patch cells, 148 added and 2 spares,
8 sized up, 0 start cells moved; 939 touched nets; the window route's first attempt ended with no marker. The
stage's extraction::

   eco after slow setup_wns_ns -0.0858 setup_endpoints 123 hold_wns_ns 0.0247 hold_endpoints 0
   eco after fast setup_wns_ns 0.2736 setup_endpoints 0 hold_wns_ns 0.0014 hold_endpoints 0
   eco after setup_tns_ns -2.009
   eco after slew_violations 0

The threshold swaps took it to -0.041 ns on 12 endpoints after the first session of 8 rounds and -0.020 ns on
5 after the second. A scratch STA session on the second session's database read the five: bank 3's
``free_valid[1]`` -19.6 ps, and -4.5 to -5.2 ps on bank 0's and bank 2's ``free_valid[1]`` and bank 3's
``pending_rename_status`` bits 7 and 5, all through the rename port's new cells (NOR3, NAND3, NOR3, AO21 to
``free_valid[1]``). The third session swapped 4 cells a round on 5 endpoints. We stopped the run at 10:42 in
that session, without a final database, and gave the free request its three-stage form (8f465a9).

eco-b-17
--------

``make signoff-b TSU_CORES=12 JOBS=8`` at 8f465a9 in the same build folder, started 10:43 (e19c846, the
capacity case below, was already pulled, so the sign-off run reads it). 150 patch cells, 148 added and 2
spares, 8 sized up, 0 start cells moved, 927 touched nets. The window route's first attempt ended with no
marker (5,052, 231, 117, 8, then 0 violations). The stage's extraction, then its three swap sessions::

   eco after slow setup_wns_ns -0.0698 setup_endpoints 125 hold_wns_ns 0.0247 hold_endpoints 0
   eco after fast setup_wns_ns 0.2736 setup_endpoints 0 hold_wns_ns 0.0014 hold_endpoints 0
   eco after setup_tns_ns -1.821
   eco after slew_violations 0

=========================  ===========  =========  ==========
after                      setup (ns)   endpoints  TNS (ns)
=========================  ===========  =========  ==========
eco-b-15's swaps (signoff-15)  -0.127    410        -21.449
eco-b-17 extraction        -0.0698      125        -1.821
swap session 1 (8 rounds)  -0.017       10
swap session 2 (8 rounds)  -0.011       4
swap session 3 (8 rounds)  -0.0067      2          -0.013
=========================  ===========  =========  ==========

The last two endpoints are bank 3's ``pending_rename_status`` bits 7 and 5 (-6.7 ps), through revision A's
status logic, whose arrival there depends on the rename port's status read and bypass, and the patch's NOR3,
NAND3 and OA21. The path still holds R and L cells (an OA22 of 95 ps, an AND5 of 93 ps, a NAND2 of 100 ps)
(read on session 1's database), which the swaps had not taken. A setup swap skips a cell whose pin has
under 15 ps of hold to spare at FF, and we did not read which rule held these back. In the third session
the swaps took one cell a round. Hold stayed met (+0.0014 ns at FF).

The stage's routed report after the third session::

   eco after slow setup_wns_ns -0.0067 setup_endpoints 2 hold_wns_ns 0.0247 hold_endpoints 0
   eco after fast setup_wns_ns 0.2736 setup_endpoints 0 hold_wns_ns 0.0014 hold_endpoints 0
   eco after setup_tns_ns -0.013
   eco after slew_violations 0

``do-finish`` and ``do-gds`` ended at 12:27 (``6_final.odb`` SHA-1 c41edc3597a2..., ``6_final.gds``
a6c2379b8556...).

Sign-off of revision B (signoff-17)
-----------------------------------

``signoff run signoff/tsu_revb.toml --record -j 8 --out build/signoff/revb`` by the same ``make signoff-b``,
12:27 to 13:08 UTC, then our own checks; the command ended with exit 2 after 151 min::

   SIGNOFF FAIL tsu_revb (not signed off): 26 passed; failed: equiv, rtl; open: slack; not applicable: antenna, rebuilt, levels, faults, record

- equiv (failed, 5 of 6): 606 of 23,737 registers' next states differ from the resynthesized netlist, 202
  in each of banks 1, 2 and 3 (``pending_release_valid``, ``queue_busy``, ``queue_count``, ``queue_entry``,
  ``release_low``, ``release_high``, ``read_row_row``), all behind the release done. Bank 0 is equal. rtl
  (failed, 5 of 6) finds the same 606 against the RTL. The short hold ``old hold | !free_ready`` was right
  on all 12,288 random patterns of the patch finder but not on every state: the old hold reads nets that
  the finder matched to the reference's decisions with 1 or 2 patterns apart (``release_hold`` of banks 0
  to 2, ``release_free`` of banks 1 and 3, ``release_needs_read`` of bank 3), where the RTL leaves values
  open. eco-b-15's form, which passed equiv 6 of 6 in signoff-15, gates the old hold with the queued
  next-writer-done, and 6dbeccf goes back to it with ``!free_ready`` in place of the new free's term. The
  patch finder on signoff-14's database then gives 150 patch cells and 0 differing compare points; that
  patch has not been through the ECO stage or sign-off.
- slack (open, pending row ``tsu_revb:slack``): setup/func/SS -0.006714 ns, bank 3's
  ``pending_rename_status[7]``, 2 of 49,769 endpoints, 0.01333 ns in all. Hold +0.001397 ns.
- Passed, among the 26: goals 6 of 6 (``cells_added`` 148, ``cells_moved`` 0), frozen 6 of 6, electrical
  13 of 13, drc (no judged marker; 76,354 in the 17 rules not judged), routing (no open or short), lvs, ir,
  power (147.58 mW), clocks 16 of 16, sdc 21 of 21, bench 16 of 16 at 425.17 M tasks/s, coverage, mutants
  (with the capacity case of e19c846, which catches survivor 19 on revision B), gatesim 24 of 24.

Our own checks on eco-b-17's final database (13:08 to 13:14): scan shift (every chain flushed, revision A's
lengths), four-state, SLVT share 15.8% (22,912 of 144,685) and utilization (56.6% final) pass; clock_tree
(SS insertion 369.2 ps, skew 59.3 ps) and clock_slew (18 tree pins over 60 ps at TT, worst 100.58 ps) fail
as on revision A.

views-5: ``make views-one TSU_VIEWS_RESULTS=<revb results> TSU_VIEWS_REVISION=B TSU_CORES=2`` beside the
sign-off run, 12:28 to 12:45: the abstract, netlist and GDS view checks pass and the LEF is byte-equal to
revision A's. These views are of eco-b-17's database, which fails equivalence, so they must not be used.

func-a-1: ``signoff run signoff/tsu.toml --only lock,design,bench,coverage,mutants -j 3`` at e19c846 in a
separate clone, for revision A with the new capacity case: all five pass, bench 16 of 16 at 425.17 M
tasks/s, 50 mutants caught and 1 set aside.

What is left
------------

- Run ``make signoff-b`` at 6dbeccf or later on signoff-14's build (about 2.5 hours here). The long form
  puts an AO221 or OA221 behind the old hold, whose slack through that input was +3.9 ps in bank 1 and +7.3
  ps in bank 3 after eco-b-15's swaps, and in banks 0 to 2 the done follows the hold through an AND2.
- The two rename status endpoints of bank 3 (-6.7 ps) need another stage of the patch removed or an
  upstream cell sized, since the swaps no longer take cells on that path.
- Review row RB11's open case (a yield after a credit wait while the free FIFO has no room) has no test.
