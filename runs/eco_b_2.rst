Revision B, second ECO pass (eco-b-2)
=====================================

The ECO stage now edits revision A's database at the changed terms of the four VST banks instead of copying cones from the resynthesized netlist. The patch finder (``flow/eco_patch.py``) simulates the start database beside revision A's RTL in plain gates, names the database's nets for the release and rename decisions by their values, and builds the revision B decision on those nets:

- every copy of ``release_is_next_done`` takes ``from_pred`` instead,
- the free, retire and hold decisions are gated by a queued next-writer-done (``REL_NWD``), which revision B ignores,
- a superseded idle version is recognized by its status data (0xA0) at both ports, which then write it free and raise the free request,
- every copy of the release port's hold and done that synthesis made takes the patched one.

The RTL is 5624689 (revision A) with ``eco/revb.patch`` applied by ``make revb-rtl``. The start databases are copies of a clean build of revision A at 5624689, taken as they appeared. We developed the patch and the equivalence on ``5_1_grt.odb``, tried the routing on the routed and filled ``5_3_fillcell.odb``, and ran the stage on ``6_final.odb`` once it was written. All runs used 3 threads.

Cause and fix
-------------

The first run on the globally routed database (eco-b-2a) added 107 cells, and signoff's equiv failed 1,803 registers. Three causes were found in ``points.txt`` and the checks' notes:

- 1,761 of the points were in ``u_wake``, which the ECO does not touch. Both syntheses leave 176 registers without a public name, and they number them apart (``u_wake._40104_`` against ``u_wake._39788_``). signoff paired all but 18 of them, and everything behind those 18 differed::

     note: 18 registers of the synthesised netlist have no partner: u_wake._40104_, u_wake._40150_, ...
     note: 19 registers of the final netlist have no partner: u_vst._119985_, u_wake._39788_, ...

  The finder now pairs them by their data, with every unpaired register of both netlists held at 0 and then at 1, since most of them feed their own data (176 of 176). It writes the resynthesized netlist again with the database's names for those registers (``build/revb/eco/synth.v``), and ``signoff/tsu_revb.toml`` takes that copy as ``files.synth``. Nothing else in it changes.
- Bank 0 computes the release row's select from its own copy of the done, which the finder had not found, so ``release_low``, ``release_high`` and ``read_row_row`` differed. The done is now computed from the database's own active and hold nets and searched over the whole database, not only behind the status registers.
- ``pending_release_status[7]`` differed in every bank. A queued next-writer-done that meets an idle version whose next writer is done must leave it as it is (0xE0), and some banks' status logic still wrote it free. Bits 7, 6 and 5 are now set again in that case.

Two faults were fixed before that run. The register pairing with the reference had failed for the banks' ``pred_row`` and ``release_high`` bits, so the finder took nets that agreed with the reference on all but one or two patterns. The free request's new term had taken the done without the synchronous reset, which the data pin of ``pending_release_valid`` carries.

The finder's own SAT proof of the reached points was taken out. It paired the two netlists' registers by name and number only, and its counterexamples for the status bits gave values that revision B's RTL in plain gates did not give either, so they were not states of the design. signoff's equiv, which pairs merged and renamed registers, is the proof. The finder still refuses to write a patch while simulation finds a differing register.

With these fixes, eco-b-2b on the same database passed::

   FAIL  equiv        6 of 7 items passed, 624 s
         fail pending/*: nothing fails under the pending row tsu_revb:equiv: remove the row

The one failing item is the pending row itself, which the run asks to remove.

Patch on revision A's final database
------------------------------------

``make eco-b TSU_CORES=3`` ran on a copy of the clean build's ``6_final.odb`` and ``6_final.sdc`` in ``build/flow/results/asap7/tsu/base/``. The finder gave the same 124-cell patch as on ``5_1_grt.odb``, since the final database differs from it only in sizes, threshold swaps, buffers and wires::

   176 registers paired by their data with the unpaired ones held, 176 of them without a public name in either netlist
   patch: 124 cells, 111 pins moved, 13 nets spliced
   0 compare points differ after the patch (simulation)
   eco-b cells: 112 added, 12 spares used, 193395 fill cells taken out
   eco-b placement: 0 start cells moved, limit 1444
   eco-b global route: 267 touched nets, 0 without a guide

The 12 spares (two AND2, four INV, four NAND2 and two OR2) lay within 40 um of the place that their nets asked for. The other 112 cells were placed at the mean place of their nets and legalized with every start cell locked. The patch adds no register, so no flop needed a clock leaf or a chain position. Fill was taken out first and is put back only after the detailed route, which was not reached (see below).

``signoff run signoff/tsu_revb.toml --only lock,equiv,frozen,goals -D stage=5_4_eco_b_placed -j 3 --out build/signoff/revb_equiv`` on the placed database::

   PASS  frozen       6 of 6 items passed, 222 s
   FAIL  equiv        6 of 7 items passed, 634 s
         fail pending/*: nothing fails under the pending row tsu_revb:equiv: remove the row
   ERROR goals        2 of 6 items passed, 0 s

The two goals that this set measures passed (``cells_added`` 112 against 150, ``cells_moved`` 0 against 1,452). The other four goals need the bench and layout figures, which that set did not run, so we ran a wider set on the same database (``--only lock,design,bench,frozen,equiv,rtl,structure,crossings,placement,goals``, out folder ``build/signoff/revb_placed``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench
     - pass (14 of 14, 16 of 16)
   * - frozen
     - pass, 6 of 6 (``cells_added`` 112, ``cells_moved`` 0, ``cells_removed`` 0)
   * - equiv
     - every register proved, 732 s
   * - structure, crossings, placement
     - pass
   * - goals
     - all six met (425.17 M tasks/s, latencies of 10 and 9 cycles, die 61,698 um2, 112 cells added, none moved)
   * - rtl
     - error: the ``[[retimed]]`` entry named ``drain_op_kind[27]`` and ``[31]``, which the three-entry drain queue does not have

equiv and goals are listed as failed only because the pending rows ``tsu_revb:equiv`` and ``tsu_revb:goals:cells_added`` no longer cover a failure. The ``[[retimed]]`` list of ``signoff/tsu_revb.toml`` now names the six bits that exist. ``signoff/tsu.toml`` carries the same list for revision A and was not changed here.

With the list corrected, ``--only rtl,gatesim`` on the same database (``build/signoff/revb_rtl``) and ``--only coverage`` (``build/signoff/revb_coverage``) passed::

   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  rtl          7 of 7 items passed, 1363 s
         note: not a full proof: 56 of 73145 compare points rest on 20000 random cycles (u_map.g_bank[0].u_bank.cq_version[0], ...
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 540 s
         note: survivor 19 (all): build/revb/rtl/tsu.sv:413: 'releasing == 4'b0' stuck at 1 in 'idle & (releasing == 4'b0)', in the logic of u_csr.idle

Mutant 19 survives in revision B as it does in revision A. The mutants ran with ``--only mutants`` (``build/signoff/revb_mutants``).

Routing
-------

The incremental global route (``global_route -start_incremental`` before the first edit, the touched nets' wires destroyed, ``-end_incremental``) took under a minute and gave every touched net a guide. The detailed route did not finish within the 12 GB that this work may use on the shared machine. A watchdog stopped each session above 11.8 GB:

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Router input
     - Outcome
   * - eco-b-2c
     - ``5_3_fillcell.odb``
     - guides of every net, pin access again
     - track assignment of 1,398,441 wires, 12.4 GB 3.5 min into the first pass, stopped
   * - eco-b-2d
     - ``5_3_fillcell.odb``
     - guides of the touched nets only, ``-no_pin_access``
     - aborted in ``GuideProcessor::coverPins`` (the new cells have no access points)
   * - eco-b-2
     - ``6_final.odb``
     - guides of the touched nets only, pin access again (18 min 43 s)
     - track assignment of 2,725 wires, 12.2 GB 1.5 min into the first pass, stopped

Taking the guides off the untouched nets cut the router's work to the touched nets, but the memory rose by about 1 GB every 20 s in both cases. That agrees with eco-5's reading in the routed repair of revision A, that the router's workers copy every wired net that crosses their box. The full route of the clean build peaked at 28 GB on 12 threads. The guide check of the stage was seen to fail once, with one touched net's guides cleared after the global route on ``5_1_grt.odb``::

   eco-b global route: 267 touched nets, 1 without a guide
   Error: guide_bad.tcl, 302 ECO-B: 1 touched nets have no guide

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - eco-b-1 (placed)
     - eco-b-2a (``5_1_grt``)
     - eco-b-2b (``5_1_grt``)
     - eco-b-2 (``6_final``)
   * - patch cells
     -
     - 1,227
     - 117
     - 124
     - 124
   * - cells added
     - 150
     - 1,215
     - 107
     - 112
     - 112 (frozen check)
   * - start cells moved
     - 1,452
     - 0
     - 0
     - 0
     - 0 (frozen check)
   * - registers that differ (equiv)
     - 0
     - 550
     - 1,803 (1,761 in ``u_wake``, 42 in ``u_vst``), 461 undecided
     - 0
     - 0
   * - touched nets
     -
     - 2,172
     - not counted
     - not counted
     - 267
   * - detailed route
     -
     - not reached
     - not run
     - not run
     - stopped at 12.2 GB
   * - DRC, timing
     -
     - not run
     - not run
     - not run
     - not run (no routed database)

What failed or went unchecked
-----------------------------

- The detailed route of the touched nets did not finish in 12 GB, so revision B has no routed database, fill, GDS, parasitics or timing. ``make eco-b`` stops in ``flow/eco_b.tcl``, and the finish and GDS steps were not reached. Every layout, timing and power check of ``signoff/tsu_revb.toml`` was therefore not run, and each stands in ``signoff/pending``. The full ``signoff run signoff/tsu_revb.toml --record`` was not run.
- The logic checks ran on the placed database, before routing. Routing changes no connection, but they must run again on the final database.
- DRC, antennas and timing of the 112 new cells and their nets are unknown. The new cells sit on the mean place of their nets, and a spare could be taken up to 40 um from that place.
- The patch finder's simulation is no proof. Only signoff's equiv showed the patch complete, on both start databases.
- ``files.synth`` is now the renamed copy of the resynthesized netlist. Its cells and connections are those of ``build/revb/synth``, and only the names of 176 registers without a public name differ.
