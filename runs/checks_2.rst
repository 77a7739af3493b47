Macro check margin, starting utilization and scan enable timing
===============================================================

Three checks were weaker than the specification and the requirements ask. Each is restored in the constraints, the flow or our own checks, and each was run on trial-1, a flow run of the previous RTL (de93bd5, ``make grt TSU_CORES=8`` in a clean clone) that served to try the constraints before the mended RTL was laid out.

Macro setup and hold checks
---------------------------

*Salmon-TSU specification*, Macro read path, derates the typical fakeram views by 10% at every corner and asks for 55 ps of hold at the macro inputs. The common constraints derated only ``-cell_delay`` of ``fakeram_256x64`` and ``fakeram7_256x32``, which scales their arcs, so the setup and hold checks at the macro input pins stayed at the view's 50 ps. They now also carry ``set_timing_derate -cell_check -early 1.10`` and ``-late 1.10``. OpenSTA reads the hold check with the early factor and the setup check with the late one.

On trial-1's placed database, with the functional constraints and the placement parasitics, the checks at ``u_map.g_bank[0].u_way0.u_macro/addr_in[0]`` read:

.. list-table::
   :header-rows: 1

   * - Constraints
     - library hold time (FF)
     - library setup time (SS)
   * - ``-cell_delay`` only
     - 50.00 ps
     - 50.00 ps
   * - with ``-cell_check`` at 1.10
     - 55.00 ps
     - 55.00 ps

The slacks of that trial run are not meaningful before the tree is built and were not judged.

Starting utilization
--------------------

The requirements ask for a 1.6:1 rectangle at 52% starting utilization. The outline was sized from the synthesized cell area, and the floorplan stage then swaps every plain flop for its scan twin, so placement began near 54.8%. ``flow/synth_report.tcl`` now writes the swap's extra area (``scan_area_um2``), ``flow/outline.tcl`` sizes the core from cells, swap and macros at 52%, and the utilization check takes the start figure from the floorplan database's own cells, with the outline's estimate printed beside it. The plan check adds the swap area too.

On trial-1's floorplan database::

   utilization: 2_floorplan.odb core 62823.2 um2, macros 11938.1 um2, rows 48252.9 um2, cells 20686.6 um2
   utilization: start 0.5193 with macros, 0.4287 of the free rows, from 20686.6 um2 of cells in the floorplan
   utilization: outline estimate 0.5191 from 18941.2 um2 synthesized and 1729.7 um2 of scan swap

The check was seen to fail on a bad input: a copy of that database with every ``SDFHx1`` swapped to ``SDFHx4`` by an odb script (``swapMaster`` on 23,727 flops) gave::

   CHECK utilization FAIL start 55.2% (target 52% +/- 0.5 points), 47.2% of free rows; final 55.2%, 47.2% of free rows (2_floorplan_upsized.odb)

and ``make check-utilization`` exited with an error. A swap to ``SDFHx2`` moved the start to 52.5%, inside the half point, and passed.

Scan enable
-----------

*Salmon-TSU integration notes*, Scan, gives every scan port 3,000 ps of budget at each end in shift mode. Both modes held ``scan_en`` by case analysis, so no path from it to the SE pins of the scan flops and the clock gate copies was timed. The shift constraints now hold only ``test_mode``, and give ``scan_en`` an input delay of 3,000 ps (max) and 0 (min) against the mean arrival of both clocks. The functional mode keeps ``scan_en`` at 0, as the chains idle there.

The flow reads the functional constraints, and lifts the case analysis in the tree stage so that hold repair sees the shift paths. A first form gave ``scan_en`` both ends at 0 ns there; trial-1's tree stage then read -2.35 ns of setup at SE pins at the core period (``u_ahb.req_offset[5]``) before the scan enable net is buffered. The tree stage now sets only the early end and no setup check from ``scan_en``, since sign-off's shift mode times it at its own period. With that, trial-1's tree stage inserted 1,403 hold buffers, ending at +10.0 ps of hold with a worst setup of -323 ps at ``scan_out[2]``, one of the scan chain ends that only global routing buffers.

On trial-1's global route database, with the shift constraints and the global route parasitics, the worst ``scan_en`` paths read:

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoint
     - Slack
   * - setup at SS, from ``clk``'s arrival
     - ``u_ahb.req_offset[5]`` SE
     - +2,642.79 ps
   * - setup at SS, from ``hclk``'s arrival
     - ``u_ahb.req_offset[4]`` SE
     - +3,000.35 ps
   * - hold at FF, ``clk``
     - ``u_vst.g_bank[3].u_bank.evictable[69]`` SE, behind four hold buffers
     - +20.57 ps
   * - hold at FF, ``hclk``
     - ``u_ahb.hrdata[28]`` SE
     - +1,703.33 ps

Not checked here
----------------

These figures are of the previous RTL and of a run stopped at global route. The figures of sign-off on the mended layout are in its run record and in the README.
