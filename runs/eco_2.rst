Routed repair in the ECO stage (eco-5)
======================================

The ECO stage works on the routed, filled database of route-2 (``5_3_fillcell.odb``). After eco-4's threshold swaps three classes were still open at sign-off: setup at SS on the map banks' output queue, hold at FF on six scan links, and nine pins over the 0.32 ns slew limit at SS. Swaps keep every wire, but none of the three can be closed by swaps alone, so we extended the stage with sizing, buffering and delay cells on the routed database and a detailed route of only the nets that they change. The eco-5 runs were made in this worktree with 5 threads, on route-2's database, while other jobs shared the machine. The figures of the routed input come from eco-4's log.

Stage as built
--------------

The stage runs in sessions, each on the previous one's files:

.. list-table::
   :header-rows: 1

   * - Script
     - Work
   * - ``eco.tcl``
     - router markers, a copy without guides, extraction after the copy is written
   * - ``eco_timing.tcl``
     - threshold swaps for setup and hold (up to 16 rounds each), writes ``5_4_eco_swapped.odb``
   * - ``eco_route.tcl``
     - timing by class on the extraction, then (with ``TSU_ECO_ROUTE=1``) ``repair_design``, ``repair_timing -setup`` and ``-hold``, legalization with the other cells locked, the touched nets unwired and globally routed
   * - ``eco_window.tcl``
     - detailed route of the touched nets in a copy cut down to their surroundings
   * - ``eco_splice.tcl``
     - the touched nets' wires built from the copy's DEF, the wire check, fill
   * - ``eco_report.tcl``
     - own extraction of the result, timing by class with both corners, then again with the fast corner alone

Without ``TSU_ECO_ROUTE=1`` the stage ends after the swaps, as eco-4 did, and only adds the reports. That is the default, because the routed repair has not yet finished.

Causes by class
---------------

The classes were read in the stage's own session from the first session's extraction, and they equal signoff-3's figures::

   eco before slow setup_wns_ns -0.0194 setup_endpoints 22 hold_wns_ns -0.0041 hold_endpoints 4
   eco before fast setup_wns_ns 0.2836 setup_endpoints 0 hold_wns_ns -0.0017 hold_endpoints 6
   eco before slew_violations 9
   u_vst._88002_/A                       320.000  337.749  -17.749 (VIOLATED)

- Setup is a logic-depth miss on the map banks' output queue (1.07 ns of logic from ``out_v_valid`` through the VST status read back to ``out_valid``). eco-4 was still swapping in its last round (5 cells in round 16).
- Hold is a skew miss on scan links between gated clock branches (57 ps later capture at ``group_status[154]``). Those short paths hold no cell of a faster flavor with 25 ps of setup to spare, so a swap cannot slow them.
- Slew is a drive miss on routed nets inside the VST. The drivers' own outputs are over the limit (``u_vst._88001_/Y`` 0.334 ns, ``u_vst._88708_/Y`` 0.333 ns), so their loads are too large for them.

Repair
------

The repair reads the extraction for every net that it leaves alone and placement estimates for the nets that it changes. Its margins are 10% on slew and 5 ps on setup and hold, for the difference between those estimates and the routed wires. The repair is deterministic, and eco-5b to eco-5e gave the same figures::

   [INFO RSZ-0038] Inserted 24 buffers in 24 nets.
   [INFO RSZ-0051] Resized 117 instances: 38 up, 0 up match, 0 down, 79 VT
   [INFO RSZ-0043] Swapped pins on 15 instances.
   [INFO RSZ-0032] Inserted 65 hold buffers.
   eco repaired slow setup_wns_ns 0.0050 setup_endpoints 0 hold_wns_ns 0.0058 hold_endpoints 0
   eco repaired fast setup_wns_ns 0.2836 setup_endpoints 0 hold_wns_ns 0.0050 hold_endpoints 0
   eco repaired slew_violations 0

Setup repair also inserted 10 buffers. No hold endpoint was left for a buffer of our own at its pin (``insert_buffer -load_pins``). The 99 new and 41 resized cells were legalized with every other cell locked (maximum displacement 4.7 um), and 348 nets were touched. These figures rest on estimates for the touched nets and were never confirmed on routed wires.

Routing the touched nets
------------------------

Each attempt was stopped or failed before any wire of a touched net reached the database:

.. list-table::
   :header-rows: 1

   * - Run
     - Routing
     - Outcome
   * - eco-5a
     - whole die, guides of every net given back from a file
     - memory 13.0 GB at the start of the first pass, 29.2 GB at 20%, stopped
   * - eco-5b
     - whole die, guides only on the touched nets
     - 8.7 GB at the start, 16.9 GB at 10%, 20.9 GB when stopped
   * - eco-5c
     - ``global_route -start_incremental`` / ``-end_incremental``
     - 133 of 348 touched nets without a guide (nets of resized cells), window session stopped on it
   * - eco-5d
     - window copy
     - ODB-0370 on removing a dont_touch spare
   * - eco-5e
     - window copy, 75,058 nets and 98,602 cells kept
     - 2.9 GB at the start, 19.0 GB and 1,083 markers at 30%, stopped
   * - eco-5f
     - window copy without the far cells of kept nets (68,675 cells), a trial script outside the flow
     - 2.5 GB at the start, 9.5 GB at 10%, 17.9 GB and 23,917 markers at 50%, 18.5 GB when stopped

The router treats every net that is still wired as routed (RipUpMode INCR in its first three passes), but its workers still copy each wired net that crosses their box and cut its segments at the box edge, by our reading of the worker's initialization code. The memory rose by up to 10 GB for each tenth of the die in every run, whether 145,000 or 75,000 wired nets were loaded. We stopped each run at the session's share of 18 GB. The route stage itself took 28 GB at 13 threads.

The incremental global route missed the nets whose wires were destroyed after the repair, because the router's callbacks saw no change on them. The stage now gives guides with one global route of the whole netlist after the wires are destroyed, which routes only unwired nets (348 nets, 9,912 um, 47 s) and stops if a touched net is left without a guide.

The DEF reader keeps the wires that a database already has, also with ``read_def -incremental``, so the splice builds each touched net's wire from the copy's DEF with the wire encoder. On three nets of eco-4's database this gave back the same vias, patches and entries, and the same DEF text.

Wire check
----------

An ECO on the routed database must keep every other wire with its router patches. The check now compares, for every wired net not handed to the router, its vias and patches, which the router's cutting leaves unchanged, where eco-4 counted the entries of all wires. It stops the stage if more than 1% of these nets changed. On eco-4's database it counted 1,955,301 vias (the router's own figure) and 293,619 patches::

   eco untouched nets: 144959 wired, 0 changed
   eco untouched nets: 144959 wired, 95514 changed
   guard test after extraction in the session: stopped as expected (ECO: 95514 of 144959 untouched nets changed their wires)

The second line is the same database after an extraction in the same session, the fault of eco-2.

Results
-------

.. list-table::
   :header-rows: 1

   * - Class
     - routed input (eco-4's first session)
     - after swaps (eco-5, own extraction)
     - after routed repair
   * - setup WNS at SS
     - -0.063 ns, 247 endpoints
     - -0.0194 ns, 22 endpoints
     - not routed (estimate +0.0050 ns)
   * - setup TNS
     - -5.227 ns
     - -0.153 ns
     - not routed
   * - hold WNS at SS
     - -0.004 ns
     - -0.0041 ns, 4 endpoints
     - not routed (estimate +0.0058 ns)
   * - hold WNS at FF, both corners loaded
     - -0.003 ns
     - -0.0017 ns, 6 endpoints
     - not routed (estimate +0.0050 ns)
   * - hold WNS at FF, fast corner alone
     - not run
     - -0.0017 ns, 6 endpoints
     - not routed
   * - pins over 0.32 ns at SS
     - not reported
     - 9, worst 0.338 ns
     - not routed (estimate 0)
   * - cells (no fillers, taps or macros)
     - 145,246
     - 145,246
     - 145,345 before routing

The middle column comes from the stage's own reports of eco-5, which ran ``eco_route.tcl`` with the routed repair off and then ``eco_report.tcl`` twice. Its database is eco-4's ``5_route.odb`` under its new name. The first two sessions were not run again, because their scripts are eco-4's but for comments and the file name.

What failed or went unchecked
-----------------------------

- No routed repair was completed, so setup, hold and slew stay open as in signoff-3. ``make final`` and ``signoff run --only slack,electrical`` were not run on an ECO result.
- The window copy kept half the design, because every long or high-fanout net that enters a window keeps all its cells. Its first pass had 1,083 markers at 30%, which we did not examine. Without those far cells (eco-5f) the wires that ended at removed pins gave 23,917 markers, and the memory still reached 18 GB. A copy that clips the kept wires at each window, or routing with more memory than the 18 GB share, are the next candidates.
- The claim that the router cuts kept wires comes from reading its code. We did not see a cut wire in a database, and the wire check was not run after a router pass.
- ``make eco`` was not run as a whole after these changes. The sessions were run one at a time with the recipe's commands.
