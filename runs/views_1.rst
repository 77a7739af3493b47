Hand-off views and the cluster pin order
========================================

Two runs on the results of eco-4 (RTL 01e346c, flow 3305fb4), copied into this checkout's ``build/flow``: pins-1 moved the pin placement onto the pin order file and compared it with the old floorplan, and views-1 built and checked the hand-off views of revision A with ``make views``. Both ran at 3 threads.

Pin order file (pins-1)
-----------------------

``flow/pin_order_gen.tcl`` read the pins of ``2_2_floorplan_macro.odb`` (the floorplan of place-6, after pin placement) and wrote ``flow/pin_order.csv``: 414 ports, 240 on the west edge, 36 north, 50 east and 88 south. ``flow/pins.tcl`` now places from that file and keeps only the spans, which it still takes from the outline and the macro columns.

A scratch session read the same database, removed all 414 signal pins, sourced the new ``pins.tcl`` and compared each port's layer, rectangle and placement status with the old database::

   compare: removed 414 pins
   compare: 414 ports before, 414 after, 414 identical in layer, box and status, 0 differ

With the orders of ``dsp_data[0]`` and ``dsp_data[1]`` swapped in a copy of the file, the same session found those two ports moved and the other 412 in place. ``pins.tcl`` stopped on a copy that put ``hresp`` on M4 and on one that left out ``hclk``::

   [ERROR FLW-0965] .../pin_order_layer.csv: hresp is on M4; the south edge takes M5.
   [ERROR FLW-0966] .../pin_order_missing.csv: port hclk is not listed.

The plan check now holds every placed port to the file's edge, layer and order. On ``3_place.odb`` it passed with the file and failed on both damaged copies::

   plan: port dsp_data[0] is number 3 along the east edge, not 4 as .../pin_order_swapped.csv gives
   plan: port dsp_data[1] is number 4 along the east edge, not 3 as .../pin_order_swapped.csv gives
   PLAN CHECK FAIL (2) on .../3_place.odb
   plan: port hresp is on the south edge on M5, not on south on M4 as .../pin_order_layer.csv gives
   PLAN CHECK FAIL (1) on .../3_place.odb

The whole floorplan stage then ran again with ``make floorplan TSU_CORES=3`` (its input digest had changed, synthesis was up to date), in under two minutes. A dump of every port's layer, rectangle and status from the old and the new ``2_2_floorplan_macro.odb`` and ``2_floorplan.odb`` came out identical (414 signal pins, and 18 supply straps after the grid), and the plan check passed on the new ``2_floorplan.odb``. The later stages were not run on it. The damaged copies, the comparison and dump scripts lived in ``build/`` and are not kept.

Views (views-1)
---------------

``make views`` built the views of ``6_final.odb`` into ``build/views/A`` from an empty folder, one OpenROAD session a view and corner, in 22 minutes with at most 3.0 GB. The sessions gave:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Mean clk arrival (ps)
   * - SDC, func, SS
     - -0.019
     - 0.002
     - 484.5
   * - SDC, func, FF
     - 0.281
     - -0.002
     - 304.9
   * - SDC, shift, SS
     - 6.397
     - 0.009
     - 492.7
   * - SDC, shift, FF
     - 6.631
     - 0.005
     - 307.8
   * - Liberty, SS, without drivers
     - -0.019
     - -0.019
     -
   * - Liberty, FF, without drivers
     - 0.287
     - -0.002
     -

The functional figures equal signoff-2's (setup -0.019 ns at SS, hold -0.0017 ns at FF). Without ``set_driving_cell`` the inputs switch with no transition and the worst hold at SS moves from 0.002 to -0.019 ns. The models are meant to be read so, with the die's own drivers in front of them.

The extraction with the platform's rules gave the same file at both corners, since the rules hold one model, and the same file as the flow's ``6_final.spef`` apart from its date line. Both sessions reported 1,688 drivers without parasitics. All of them drive nothing: 1,270 dummy clock loads of the tree, the spare cells, 33 unread input ports and unread macro output bits.

The checks of ``make views``::

   views: tsu.lef 193.104 x 306.720 um, 416 pins
   views: clock to output on 66 outputs, SS 614.8430 to 813.7365, FF 368.6654 to 533.8530, FF over SS 0.57 to 0.67
   VIEWS CHECK PASS (abstract)
   views: func at SS from the netlist, SPEF and SDC: setup -0.019 ns, hold 0.002 ns; from the database -0.019 and 0.002
   VIEWS CHECK PASS (netlist)
   views: .../tsu.gds top cells ['tsu'], box 0.000 0.000 193.104 306.720 um
   VIEWS CHECK PASS (gds)

Each check was seen failing once on a damaged input. A copy of the SS model renamed as the FF model gave 66 faults (FF over SS 1.00).

The fault that the model check is for was also made on purpose. A scratch session loaded both corners, read both SPEF files and wrote the FF model with ``write_timing_model -scene fast``. Its clock tree path was the FF one, but its clock-to-output arcs were nearly the slow ones (``dsp_valid`` into 11.52 fF):

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` maximum tree path (ps)
     - ``dsp_valid`` rise (ps)
   * - SS, own session
     - 590.6
     - 657.9
   * - FF, own session
     - 395.9
     - 386.9
   * - FF, both corners loaded
     - 395.9
     - 644.5

The first version of the check compared each arc's largest figure, at the heaviest load, where the output driver's own speed counts most. There the mixed model came to 0.84 to 0.89 of the SS figures, under the check's limit of 0.9, and would have passed. The check now compares the figures at the smallest load, where the clock tree dominates, and the mixed model fails it with FF over SS at 1.00 to 1.04 on all 66 outputs, against 0.57 to 0.67 for the views of ``make views``. The shift SDC offered as the functional one gave setup 6.397 ns against the database's -0.019. A LEF with the outline cut to 300 um gave ``VIEWS CHECK FAIL: the GDS is not one cell tsu of 193.104 x 300.0 um``.

Supply connection through the abstract
--------------------------------------

The abstract marks M9 as blocked over the whole outline, its own supply straps included. A scratch top of one instance (the abstract and the SS model, a 240 by 340 um die) got a grid of 2 um Pad straps at a 24 um pitch and a macro grid on the instance with only ``add_pdn_connect -layers {M9 Pad}``. ``pdngen`` ran without a warning and placed 117 vias on ``VDD`` and 108 on ``VSS`` between the Pad straps and the block's M9 pins. The top was neither routed nor checked further.

What was not checked
--------------------

- The models were read by OpenSTA only, and no die-level timing with eight instances was run.
- The hand-off netlist, SPEF and SDC were timed together at SS only. At FF only the database was timed.
- The views of revision B, which is not built.
- The GDS was opened and measured, not run through DRC or LVS again. It is a byte copy of the GDS that signoff-2 judged.
