First synthesis
===============

We synthesized the full RTL at ``VERSIONS`` = 1024 with ``make synth`` (Yosys through ORFS, SS libraries,
LVT, RVT and SLVT, no adder map, DFFHQx4 barred). The RTL was the state of the checkout at 18:06; three
files (``tsu_vst_bank.sv``, ``tsu_release.sv``, ``tsu_wake.sv``) changed after that and are not in these
figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 151,512
   * - flops
     - 24,004
   * - cell area
     - 19,713 um2
   * - macro area
     - 11,938 um2
   * - SLVT share
     - 20.2%
   * - core at 52% and 1.6:1
     - 194.8 x 311.0 um

The report lines (``build/flow/reports/asap7/tsu/base/synth_summary.txt``)::

   cells 151512
   flops 24004
   cell_area_um2 19712.8
   slvt_pct 20.2

Cells by unit, counted from the unit prefix of each instance name:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_vst``
     - 75,298
     - 12,194
   * - ``u_map``
     - 24,565
     - 4,245
   * - ``u_wake``
     - 22,198
     - 3,431
   * - ``u_rename``
     - 9,774
     - 1,332
   * - ``u_alloc``
     - 8,683
     - 1,287
   * - ``u_release``
     - 4,563
     - 306
   * - ``u_intake``
     - 3,147
     - 679
   * - others
     - 3,284
     - 530

The count is three times the 50,000 cells of the requirements and twice the plan's estimate of about
77,000. Half of it is the version status logic in ``u_vst``. The specification's limit of 100,000 planned
cells lets the synthesized netlist hold 150,000 cells without buffers and ties, so this netlist is at that
edge. The choice of ``VERSIONS`` and any change to the status logic are decisions on the RTL.

Unit names
----------

The first attempt kept the units as modules through ABC and flattened afterwards, but Yosys gives the
cells that ABC names privately new private names when it flattens. 125,390 cells then had no unit prefix
and the spare-cell step could not find ``u_vst`` or ``u_alloc``. The synthesis script now gives those cells
public names (``yosys rename -enumerate``) before flattening, and every cell but 17 glue cells at the top
carries its unit path. The second attempt stopped on a call to Tcl's own ``rename``; its hierarchical
netlist was flattened by hand with the same commands to give the figures above.
