Second placement
================

Commit 371509e was built from a fresh clone with ``make place TSU_CORES=6``. It is the first placement with ``VERSIONS`` at 768, the map's balanced ways and clears without a macro read, and the release drain queue that every completed row now passes. Synthesis took 18 minutes, global placement 22 and the global route of the placement report 5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (RTL of 18:06, 1024 versions)
     - place-2 (371509e, 768 versions)
   * - cells after synthesis
     - 151,512
     - 138,310
   * - flops
     - 24,004
     - 21,704
   * - core
     - 194.8 x 311.0 um
     - 189.2 x 302.4 um
   * - cells after placement
     - 150,649
     - 135,570
   * - setup WNS at SS
     - -0.381 ns
     - -0.140 ns
   * - setup TNS
     - -228.2 ns
     - -13.1 ns
   * - hold WNS at FF (ideal clocks)
     - -0.007 ns
     - -0.004 ns
   * - SLVT share
     - 13.6%
     - 15.1%
   * - global route overflow
     - not run
     - 0

The report lines (``3_place_summary.txt`` and the placement report's global route)::

   setup_wns_slow_ns -0.140
   hold_wns_fast_ns -0.004
   setup_tns_ns -13.078
   cells 135570
   slvt_pct 15.1
   [INFO GRT-0096] Final congestion report:
   M2             1179622        485528           41.16%             0 /  0 /  0
   M3             1637968        888262           54.23%             0 /  0 /  0
   M4             1252129        287962           23.00%             0 /  0 /  0
   M5             1343036        420602           31.32%             0 /  0 /  0
   M6              987275        109893           11.13%             0 /  0 /  0
   M7             1007088        134810           13.39%             0 /  0 /  0
   Total          7407118       2327057           31.42%             0 /  0 /  0

Cause and fix
-------------

The table-to-release paths of place-1 are gone. The worst paths now start at the map's output entry, run through the VST rename port's accept (about 870 ps of the path, 20 cells in ``u_vst``) and come back into every entry of the map's shifting output queue::

   u_map.g_bank[1].u_bank.mop_v_valid$_DFF_P_/QN    63.9
   u_vst._84596_/Y (OA222x2_ASAP7_75t_SL)           843.1
   u_vst._108917_/Y (OA21x2_ASAP7_75t_SL)           959.9
   u_map.g_bank[1].u_bank.out_loc[14]$_DFF_P_/D   1251.8   required 1112.1   slack -139.6

The target is a WNS no worse than -0.059 ns, so place-2 misses it by 0.081 ns. Commit 3fc1be5 makes the output queue a ring, so the accept moves only the head pointer and the entries load only from M1 (run place-3).

Not checked in this run: the clock tree (clocks are ideal), hold after the tree, and the scan chains, which are not stitched yet.
