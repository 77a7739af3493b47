Third placement
===============

This is the whole CI flow check, ``make -f flow/flow.mk flow-check``, run from the synthesis on in the
working tree of 19:50 (commit 371509e and the RTL edits made after it, ``VERSIONS`` at 768). It took 58
minutes on 8 threads: synthesis 9.5, floorplan 4, global placement 18, repair and detailed placement 6,
the placement report with its global route 8, and the checks 12. Every check passed. The netlist differs
from that of place-2 (138,310 cells), so the two placements are not a controlled comparison.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (``VERSIONS`` = 1024)
     - place-3 (``VERSIONS`` = 768)
   * - cells after synthesis
     - 151,512
     - 139,146
   * - flops after synthesis
     - 24,004
     - 21,736
   * - cell area after synthesis
     - 19,713 um2
     - 18,022 um2
   * - core
     - 194.8 x 311.0 um
     - 189.6 x 302.4 um
   * - starting utilization, aspect
     - 0.522, 1.596
     - 0.522, 1.595
   * - cells after placement
     - 150,649
     - 135,642
   * - cell area after placement
     - 21,865 um2
     - 19,737 um2
   * - SLVT share after placement
     - 13.6%
     - 14.6%
   * - setup WNS at SS
     - -0.381 ns
     - -0.065 ns
   * - setup TNS
     - -228.2 ns (961 endpoints)
     - -17.9 ns (528 endpoints)
   * - hold WNS at FF, ideal clocks
     - -0.007 ns
     - +0.001 ns
   * - global placement overflow tiles
     - 4.6%
     - 2.8%
   * - global route overflow
     - no report
     - 0 on every layer

The tools' own lines::

   place setup_wns_slow_ns -0.065
   place setup_tns_ns -17.940
   Total          7442012       2270370           30.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1605003 um
   FLOW CHECK PASS: input_delays, check_setup, check_placement, macros, macro_count, supply_pins, power_grid_VDD, power_grid_VSS
   SIGNOFF PARTIAL tsu (not signed off): 5 passed; ...
   PLAN CHECK PASS on /work/main/build/flow/results/asap7/tsu/base/3_place.odb

The global route used 52% of M3 and 40% of M2, the most of any layer, and 12% of M6 and M7.

Worst paths
-----------

The target is a WNS no worse than -0.059 ns, so this placement misses it by 6 ps. The worst endpoint groups
at SS:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Count
   * - ``u_map.g_bank[*].u_bank.mop_e``, ``mop_loc``, ``out_version``, ``out_loc`` and the other ``mop_*``
       and ``out_*`` registers
     - -65
     - about 190
   * - ``u_vst.g_bank[*].u_bank.release_high``, ``release_low``, ``queue_entry``, ``read_row_row``
     - -62
     - 121
   * - ``u_release.source_entries``, ``source_slot``, ``source_sent``, ``drain_entries``, ``drain_slot``
     - -59
     - 192
   * - ``u_wake.idle``
     - -46
     - 1

Each starts in one unit, passes through another unit's accept logic and ends back in the first, or
goes on to a third:

- ``u_map.g_bank[1].u_bank.mop_v_valid`` to ``u_map.g_bank[1].u_bank.mop_e[5]``: 27 cells, 14 of them
  in the VST bank's ready logic (``u_vst``), 1,169 ps.
- ``u_release.source_entries[47]`` to ``u_vst.g_bank[2].u_bank.release_high[8]``: 11 cells of release
  decision in ``u_release`` and 16 in the VST bank, 1,175 ps.
- ``u_release.source_entries[47]`` to ``u_release.source_entries[86]``: out through the VST bank's accept
  (``u_vst``) and back into the release source queue, 30 cells, 1,176 ps.
- ``u_intake.task_mode[2]`` to ``u_wake.idle``: through ``u_rename``, ``u_map`` and back through
  ``u_rename``.

The first placement's 381 ps path from the table read into the release drain is gone. What remains is the
map-to-VST and release-to-VST handshakes, where the VST bank's ready is computed and used in one cycle.
Registering that ready at the VST bank, or a skid stage on its input, would take these paths apart. The
flow does not repair them.

Not checked: hold after the clock tree, and the routed result; these figures are from placement with
ideal clocks.
