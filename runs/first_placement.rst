First placement
===============

The netlist of the first synthesis (RTL of 18:06) went through the floorplan and placement scripts with
the functional SDC, at SS and FF together, timing-driven and routability-driven. Floorplan took 4.5
minutes, global placement 21, repair 4 and detailed placement 3 on 8 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 194.8 x 311.0 um, aspect 1.596, starting utilization 0.522
   * - cells after placement
     - 150,649 (24,016 flops, all scan flops but the 4 reset synchronizer flops)
   * - cell area
     - 21,865 um2
   * - SLVT share
     - 13.6%
   * - setup WNS at SS
     - -0.381 ns
   * - setup TNS
     - -228.2 ns, 961 endpoints
   * - hold WNS at FF (ideal clocks)
     - -0.007 ns
   * - setup WNS at FF
     - +0.193 ns

The report lines (``3_place_summary.txt``)::

   setup_wns_slow_ns -0.381
   hold_wns_fast_ns -0.007
   setup_tns_ns -228.219

The target is a WNS no worse than -0.059 ns at SS, so this placement misses it by 0.32 ns. The flow does
not repair these paths: they are logic depth across units, and they go back to the RTL.

Worst paths
-----------

Violating endpoints at SS, grouped by register name:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Count
   * - ``u_release.drain_entries``, ``drain_modes``, ``drain_slot``, ``drain_sent``
     - -381
     - 220
   * - ``u_vst.g_bank[*].u_bank.release_low``, ``release_high``, ``g_release_entry[*].entry``
     - -369
     - 480
   * - ``u_vst.g_bank[*].u_bank.read_row_row``, ``queue_count``, ``queue_busy``
     - -337
     - 52
   * - ``u_wake.chain``, ``chain_valid``, ``tbl_link_slot``
     - -92
     - 13
   * - ``u_map.g_bank[*].u_bank.mop_*`` and ``out_*``
     - -80
     - about 190

All of the first three groups start at a table macro read and cross three units in one cycle:
``u_optable.g_half[0].g_column[4].u_sram.u_macro/rd_out`` (240 ps of clock-to-output with the 10% derate),
the table's read select in ``u_optable``, about 12 gates of release decision in ``u_release``,
the VST bank's accept in ``u_vst``, and back into the release drain registers, 30 cells and 1,499 ps in all against 1,118 ps required. The
``u_wake.chain`` path runs from ``u_wake.queue_count`` through the wake queue select, a compare in
``u_rename`` and back into ``u_wake`` (26 cells). The ``u_map`` paths start at
``u_map.g_bank[0].u_bank.mop_v_valid``, go through the VST bank's ready logic (12 cells in ``u_vst``) and
return to the map bank's window registers. In each case a ready or a decision computed in another unit is
used in the same cycle; registering the table read data before the release decision, and the VST and wake
ready signals at their source, would take these paths apart.

Congestion and picture
----------------------

Global placement ended with 4.6% of its routing tiles over capacity and reverted to its least congested
state (``[INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not
reach target.``). Global routing on a copy of the placed database, with congestion allowed, wrote no
congestion report. The placement picture (``3_place.png`` in the reports) shows the cells spread over the
whole core, densest in the centre band and the map channel.

Not checked: the run's global route was not verbose, so its per-layer usage was not recorded; the second
placement prints it.
