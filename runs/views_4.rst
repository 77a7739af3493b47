Hand-off views of revision B (views-4)
======================================

``make views-one TSU_VIEWS_REVISION=B TSU_VIEWS_RESULTS=build/flow/results/asap7/tsu/revb TSU_CORES=2`` built
revision B's views from eco-b-15's final database (``runs/revb_timing_1.rst``) in signoff-14's build folder at
52736a2, from 06:27 to 06:47 UTC, beside revision B's sign-off run (signoff-15). That database is not signed
off: setup at SS misses by 0.127 ns, and the views carry that miss. It ended with its three checks passing::

   views: tsu.lef 196.992 x 313.200 um, 416 pins
   views: clock to output on 66 outputs, SS 479.7972 to 668.9752, FF 317.6922 to 492.9718, FF over SS 0.63 to 0.74
   VIEWS CHECK PASS (abstract)
   views: func at SS from the netlist, SPEF and SDC: setup -0.127 ns, hold 0.025 ns; from the database -0.127 and 0.025
   VIEWS CHECK PASS (netlist)
   views: .../tsu.gds top cells ['tsu'], box 0.000 0.000 196.992 313.200 um
   VIEWS CHECK PASS (gds)

Each Liberty view and each mode's SDC was written in a session of its own with one corner loaded:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ns)
     - Hold (ns)
     - Mean arrival (ps)
   * - Liberty, SS
     - -0.127
     - 0.018
     -
   * - Liberty, FF
     - 0.281
     - 0.004
     -
   * - func, SS
     - -0.127
     - 0.025
     - ``clk`` 330.9, ``hclk`` 90.5
   * - func, FF
     - 0.267
     - 0.006
     - ``clk`` 243.8, ``hclk`` 54.1
   * - shift, SS
     - 6.484
     - 0.026
     - ``clk`` 325.7, ``hclk`` 90.5
   * - shift, FF
     - 6.684
     - 0.006
     - ``clk`` 241.9, ``hclk`` 54.1

Revision B keeps revision A's abstract and pins: ``diff`` of the two revisions' ``tsu.lef`` (views-3 and
views-4) prints nothing, and the two ``pin_order.csv`` are the same file (``cmp``). The ends of the range of
clock-to-output arcs moved by 0.11 to 0.36 ps against views-3's (the arcs were not compared one by one), and
the mean clock arrivals are the same, since the ECO stage kept the clock tree. The views are in the build folder and are not committed.
