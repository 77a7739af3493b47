Hand-off views of the routed second freeze (views-2)
====================================================

``make views TSU_CORES=2`` built revision A's views from the final database of signoff-4 (clean checkout of 5624689, RTL 4245d6c), in a clone at 7268b62 whose ``build/flow`` pointed at that build. It took 20 min and ended with its three checks passing::

   views: tsu.lef 196.992 x 313.200 um, 416 pins
   views: clock to output on 66 outputs, SS 482.5099 to 662.7330, FF 322.2349 to 462.0858, FF over SS 0.63 to 0.73
   VIEWS CHECK PASS (abstract)
   views: func at SS from the netlist, SPEF and SDC: setup 0.000 ns, hold 0.026 ns; from the database 0.000 and 0.026
   VIEWS CHECK PASS (netlist)
   views: .../tsu.gds top cells ['tsu'], box 0.000 0.000 196.992 313.200 um
   VIEWS CHECK PASS (gds)

Each Liberty view and each mode's SDC was written in a session of its own with one corner loaded. The sessions that wrote the SDC files read the same slack as sign-off:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
     - Mean ``clk`` arrival (ps)
   * - func, SS
     - 0.000
     - 0.026
     - 328.6
   * - func, FF
     - 0.279
     - 0.005
     - 241.9
   * - shift, SS
     - 6.494
     - 0.026
     - 322.7
   * - shift, FF
     - 6.696
     - 0.006
     - 239.3

The clock tree paths of ``clk`` in the Liberty views are 287.3 to 382.2 ps at SS and 214.2 to 294.2 ps at FF, and those of ``hclk`` 61.5 to 72.5 ps and 42.0 to 49.8 ps. The views were not read by a top level here, and the LEF was not placed in a scratch top as in views-1. None of the views is committed.
