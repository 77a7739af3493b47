Hand-off views of signoff-14's revision A (views-3)
===================================================

``make views-one TSU_CORES=2`` built revision A's views from the final database of signoff-14 (clean
checkout of 35d1f55, RTL 4245d6c) in the same build folder, at 23:29 to 23:55 UTC, beside revision B's ECO
stage. It ended with its three checks passing::

   views: tsu.lef 196.992 x 313.200 um, 416 pins
   views: clock to output on 66 outputs, SS 479.6230 to 668.6154, FF 317.5856 to 492.6616, FF over SS 0.63 to 0.74
   VIEWS CHECK PASS (abstract)
   views: func at SS from the netlist, SPEF and SDC: setup 0.001 ns, hold 0.025 ns; from the database 0.001 and 0.025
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
     - 0.001
     - 0.018
     -
   * - Liberty, FF
     - 0.282
     - 0.004
     -
   * - func, SS
     - 0.001
     - 0.025
     - ``clk`` 330.9, ``hclk`` 90.5
   * - func, FF
     - 0.268
     - 0.005
     - ``clk`` 243.8, ``hclk`` 54.1
   * - shift, SS
     - 6.486
     - 0.026
     - ``clk`` 325.7, ``hclk`` 90.5
   * - shift, FF
     - 6.685
     - 0.005
     - ``clk`` 241.8, ``hclk`` 54.1

Read from the Liberty files (a scratch script, not committed): the clock tree paths of ``clk`` (rise) are
288.9 to 359.1 ps at SS and 213.2 to 272.7 ps at FF, those of ``hclk`` 61.5 to 73.1 ps and 42.0 to 50.3 ps.
The 254 hold checks of inputs against ``clk`` need 131.8 (``cpl_valid``) to 231.5 ps (``cpl_tag[4]``) at SS
and 114.1 to 192.4 ps at FF; ``in_valid`` needs 137.2 ps at SS and 114.9 ps at FF, where views-2 on
signoff-4's database gave 13.8 ps and -11.2 ps. The two builds have different clock trees (the leaf groups of
ea4fb10); their input paths were not compared. The views were not read by a top level, and none of them is
committed.
