Salmon-TSU integration notes
============================

The die carries eight TSUs, one per 16-core cluster. Every instance is the same hardened block ``tsu``, a flat ASAP7 layout with 22 SRAM macros, and the die sees it only through its hand-off views. The ports and their protocols are specified in *Salmon-TSU interface*.

The figures below are of the layout of an earlier RTL (4245d6c) and do not describe the current one. The current RTL clears ``in_ready``, ``cpl_ready`` and ``dsp_valid`` asynchronously at the core reset, holds an AHB transfer through a core reset, and offers a woken task 9 cycles after its last input's completion in every case. Its revision A has been laid out (signoff-20, ``runs/signoff_20.rst``) with a larger outline of 204.768 by 324.000 um (66,345 um2), because the scan flops are counted at 52%, but its views have not been built and revision B has not been made on it. Until they are, the die must not be planned from the figures below. They come from revision A, the routed database that one ``make signoff`` built from a clean checkout of commit 35d1f55 (RTL 4245d6c), judged in that command by sign-off run signoff-14, which gave SIGNOFF PASS, and by our own checks (``runs/signoff_14.rst``). The views were built from the same database by run views-3 (``make views-one TSU_CORES=2`` in the same build folder).

Hand-off views
--------------

``make views`` builds the views of revision A and then of revision B into ``build/views/A`` and ``build/views/B``, and fails where a revision's final database is missing. ``make views-one`` builds one revision's views; it takes the results folder and the revision name as ``TSU_VIEWS_RESULTS`` and ``TSU_VIEWS_REVISION`` (``A`` by default, from the flow's own results). Neither starts the flow, so each database must be final first. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tsu.gds``
     - the layout, a copy of the flow's ``6_final.gds``
   * - ``tsu.lef``
     - abstract: outline, signal pins, supply pins, obstructions
   * - ``tsu.v``
     - netlist without physical-only cells, a copy of ``6_final.v``
   * - ``tsu_ss.lib``, ``tsu_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, functional mode
   * - ``tsu_ss.spef``, ``tsu_ff.spef``
     - parasitics extracted from the routed database
   * - ``tsu_func_ss.sdc``, ``tsu_func_ff.sdc``, ``tsu_shift_ss.sdc``, ``tsu_shift_ff.sdc``
     - constraints of each mode as sign-off reads them at each corner
   * - ``pin_order.csv``
     - the cluster pin order, a copy of ``flow/pin_order.csv``

Each Liberty view, each extraction and each mode's constraints are written in an OpenROAD session of their own, with one corner loaded. A session with both corners loaded gave the fast model nearly the slow clock-to-output (views-1). The extraction session reads the routed database and never writes one. The SDC files are the committed constraints read on the routed database with the clock tree propagated, as sign-off reads them, and written out flat. Their port budgets therefore carry the reference pin that sign-off picks at that corner. They are in ps and fF, the units of the ASAP7 libraries, and hold no comments, so the reason for each exception is found in the committed constraints (``constraints/``).

``make views`` then checks what it built:

- ``tsu.lef`` opens in OpenROAD and holds every port of the pin order file and the two supplies on M9,
- both Liberty views open, and every clock-to-output arc of the FF view is under 90% of the SS view's at the smallest load,
- ``tsu.v``, ``tsu_ss.spef`` and ``tsu_func_ss.sdc`` read together give the same setup and hold slack as the routed database gave when the SDC was written,
- ``tsu.gds`` opens in KLayout as the one top cell ``tsu``, with the outline of the LEF.

Outline and placement
---------------------

The block is a rectangle of 196.992 by 313.200 um (61,698 um2), and its core of 192.672 by 308.880 um is inset by 2.16 um on every side (floorplan of signoff-14). Eight instances take 493,583 um2 of die area before any channel between them.

The abstract blocks every layer from M1 to M9 over the whole outline, so no die wire or cell may lie over the block. Every signal is reached at the block's edge from outside the outline. The block's own keep-outs (macro halos of 1.08 um and the soft blockages along the macro pin edges) lie inside it and need nothing from the die.

All our checks were made on the block in its own orientation (R0). The pin edges and orders below are those of R0. A mirrored instance turns them around, and a copy mirrored about the vertical axis would put ``clk`` at the north-west corner and the intake links on the east edge.

Pins
----

Every signal pin is a 24 nm wide rectangle on a routing track, reaching 0.384 um into the block from its edge. West and east pins are on M4, north and south pins on M5. The order runs from south to north on the west and east edges and from west to east on the north and south edges. ``pin_order.csv`` gives each port's edge, layer, span and position in that order. The team keeps that file, the flow places the pins from it (``flow/pins.tcl``), and the flow's plan check fails when a placed pin leaves it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - First and last pin centre (um)
     - Pitch (um)
   * - west
     - ``cpl_tag[0]`` to ``cpl_tag[11]``, ``cpl_valid``, ``cpl_ready``, ``in_desc[0]`` to ``in_desc[223]``, ``in_valid``, ``in_ready``
     - M4
     - y 2.796 to 310.380
     - 1.287
   * - east
     - ``dsp_credit``, ``dsp_valid``, ``dsp_data[0]`` to ``dsp_data[47]``
     - M4
     - y 80.940 to 232.284
     - 3.089
   * - south
     - ``hclk``, ``hresetn``, ``hsel``, ``hwrite``, ``hready``, ``htrans``, ``hsize``, ``haddr``, ``hwdata``, ``hrdata`` (each bus from bit 0), ``hreadyout``, ``hresp``
     - M5
     - x 2.700 to 97.932
     - 1.095
   * - north
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
     - M5
     - x 84.924 to 140.028
     - 1.621
   * - north-east corner
     - ``clk``
     - M5
     - x 193.980
     -

The AHB-Lite pins stay west of the block's vertical centre line, and the north pins lie over the centre band, between the map and VST macro columns.

Clock
-----

``clk`` enters on M5 at the north-east corner, 3.012 um from the east edge, where the cluster's clock spine ends. The specification asks for 350 ps of insertion delay to match the neighbours. The routed block meets it at FF but not at SS, so the spine and the neighbours must be balanced to the block's own figures below.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
     - Source
   * - latest arrival at a register or macro clock pin (insertion delay)
     - 369.1
     - 277.2
     - own clock tree check in signoff-14
   * - skew
     - 59.0
     - 51.7
     - own clock tree check in signoff-14
   * - mean arrival, from which the port budgets count
     - 330.9
     - 243.8
     - views-3, functional mode
   * - clock tree path in the Liberty view, minimum and maximum (rise)
     - 288.9, 359.1
     - 213.2, 272.7
     - views-3

The clock tree check counts 23,708 sinks from the ``clk`` pin, with the SDC's BUFx4 driver on the pin and without the OCV derates. The mean arrival is taken with the derates, and the Liberty's clock tree paths without the pin's driver, so the three sets of figures differ. In the Liberty views of views-3 every input timed against ``clk`` needs hold at the pin: 131.8 ps (``cpl_valid``) to 231.5 ps (``cpl_tag[4]``) at SS and 114.1 to 192.4 ps at FF; ``in_valid`` needs 137.2 ps at SS and 114.9 ps at FF (views-2, on signoff-4's database, gave 13.8 ps and -11.2 ps for ``in_valid``; the two builds have different clock trees, and their input paths were not compared). The 66 outputs clocked by ``clk`` change 479.6 to 668.6 ps after the edge at the pin at SS and 317.6 to 492.7 ps at FF at the smallest load. A neighbour whose launching registers see the spine's edge much earlier than the block's mean arrival will miss hold into the TSU.

``hclk`` enters at the south edge, as the first pin of the AHB-Lite span. Its tree is short (clock tree path 61.5 to 73.1 ps at SS in views-3), and it is asynchronous to ``clk``.

Power
-----

The block's supply pins are on M9 only. ``VDD`` and ``VSS`` each have nine vertical straps, 1.6 um wide, from y 2.151 to 311.049 um, at a pitch of 21.6 um. ``VSS`` straps start at x 9.46 um and ``VDD`` straps at x 12.66 um. The die's grid must reach every strap, from the Pad layer through V9 or by M9 straps on the same positions. A grid of Pad straps with a macro grid that only connects M9 to Pad joined the abstract's pins in a scratch top (views-1). The netlist has no supply ports, and the Liberty views list ``VDD`` and ``VSS`` as plain inputs with no timing, so a die netlist for timing leaves them open.

Inside the block, fed at the M9 pins with the workload's activity and 3 mW per 256x64 macro and 2 mW per 256x32 macro, signoff-14 measured a static drop of 10.6 mV on ``VDD`` (1.515%) and 11.3 mV on ``VSS`` (1.608%) of 0.70 V, and 147.6 mW at TT. Drops at the die and in the block add, and the limit is 3% (21 mV) on each rail, so the die's grid may drop at most 10.4 mV on ``VDD`` and 9.7 mV on ``VSS`` up to the block's pins. Eight instances draw 1.181 W at TT on that workload.

Resets
------

- ``rst_n`` (north edge, first pin) resets the core domain. It is asserted asynchronously and released through the block's two-stage synchronizer. Its path inside the block is bounded to one ``clk`` period (1,176 ps) with no hold check, and the Liberty views show that bound as a setup check against ``clk``. The cluster's dispatcher (its credit side) and the completion source must be reset by the same ``rst_n``, so that no credit or completion from before the reset arrives after it. ``in_ready`` and ``cpl_ready`` stay low during the reset and the 256-cycle map clear that follows it.
- ``hresetn`` (south edge, second pin) resets the AHB subordinate in the same way, with a bound of one ``hclk`` period (2,000 ps). The AHB manager must be held in reset by the same synchronized reset. The first transfer can start in the third ``hclk`` cycle after ``hresetn`` rises.

A reset of one domain alone leaves the other running. Both resets may come from the die's reset controller without synchronizing them first.

Scan
----

Sixteen chains shift from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz, with ``test_mode`` and ``scan_en`` at 1 and both clocks at 10 ns. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``hclk``, so the tester must drive both clocks. The stitch of signoff-14's build gives chains 0 to 14 lengths from 1,558 to 1,598 flops and chain 15 a length of 55, 23,739 flops in all, and our scan shift check flushed every chain in simulation of the final netlist. The ASAP7 scan flop has only an inverted output, and each flop passes it to the next flop's scan input, so the value inverts at every stage of a chain. The shift-mode constraints give every scan port 3,000 ps of budget at each end.

In functional use ``scan_en`` and ``test_mode`` must be held at 0. No logic reads ``test_mode``, which is kept as a port for the tester.

Timing models
-------------

The Liberty views model the block as one cell ``tsu`` with setup and hold checks at its inputs, clock-to-output arcs at its outputs and the clock tree paths of ``clk`` and ``hclk``. They were written from the functional constraints at SS and at FF. In views-3 the clock-to-output arcs of the FF view were 0.63 to 0.74 times those of the SS view at the smallest load on all 66 outputs clocked by ``clk``.

The models leave out the following:

- The outside driver. The models were written from a copy of the functional constraints without ``set_driving_cell``, because the model generator counts the clock port's driver into every arc. The die's own drivers and wires come on top.
- The TT corner and the shift mode. Shift timing is given by the shift SDC files for the block alone.
- Timing inside the block. It meets setup and hold at every corner in signoff-14 with little margin (0.9 ps of setup at SS, 5.4 ps of hold at FF).
- Separate SS and FF parasitics. The ASAP7 platform's extraction rules hold one model, so the two SPEF files differ only in their date.
- True macro timing. The SRAM macros have only a typical view at 0.7 V and 25 C, which serves both corners with a 10% derate, so every path through a macro is an estimate.
- Power, noise and crossings. The asynchronous resets and the AHB crossing are bounded inside the block and appear at the pins only as plain checks.

Revisions A and B
-----------------

Revision A ships the base release rule. It frees a version once it is ready, its next writer has completed and its consumer count is zero. Revision B is a functional ECO on the routed revision A database. It frees a version once the version is superseded, its writer has completed and its consumer count is zero, so the next writer's completion no longer matters.

The ECO adds at most 150 cells, moves at most 1% of the placed cells, and keeps the macros, the clock tree and the other logic frozen. New flops go on existing clock leaves and scan chains. For the die this means:

- the ports, the pin order, the outline, the supply pins and the abstract stay as in revision A, and revision B's ``make views`` must show this,
- the timing models, the netlist, the SPEF and the GDS change, so revision B needs its own views,
- the scan chains may grow by the new flops, and the tester must take the chain lengths from revision B's own stitch report,
- software sees versions freed earlier, so ``POOL_FREE`` recovers sooner.

Revision B's ECO stage patches revision A's final database (signoff-14's) with 149 cells, 147 added and 2 spares, and moves none (eco-b-15). Sign-off run signoff-15 on its final database found it equal to the resynthesized netlist of revision B's RTL on every register, its ports, pins, pin order, outline, clock tree and placement frozen as revision A's, no slew, DRC, LVS or routing miss, and hold met, but setup at SS missed by 0.127 ns on 410 of 49,769 endpoints, in the VST banks' hold and done paths (``runs/revb_timing_1.rst``). Revision B is therefore not signed off. Its views (views-4) were built from that database by ``make views-one TSU_VIEWS_RESULTS=<its results folder> TSU_VIEWS_REVISION=B``, so that the die can be planned with them, and they carry that miss: a die that takes them must not assume 850 MHz at SS for revision B. The patch adds no register, so the scan chains keep revision A's lengths.

What is not signed off
----------------------

Revision A is signed off: one ``make signoff`` from a clean checkout of 35d1f55 gave SIGNOFF PASS for it (signoff-14). Two of our own checks fail on it and stand in ``signoff/pending`` with their figures; the first changes what the die can assume:

- for the die, clock insertion at SS: 369.1 ps against 350 (skew 59.0 ps meets; FF meets both), so the spine must be balanced to the figures of the clock table above, not to 350 ps,
- clock slew over 60 ps at TT on 19 pins inside the clock tree (branch buffer inputs, the root's input, two leaf buffer inputs and two clock gate clock pins), worst 100.46 ps; no register or macro clock pin is over.

Also to note:

- the RTL comparison, in which 56 of 73,137 compare points rest on 20,000 random cycles and not on a proof,
- the cell count, 142,710 synthesized against the requirements' estimate of about 50,000,
- revision B, which is not signed off: setup at SS misses by 0.127 ns on 410 endpoints (signoff-15); its other sign-off checks pass.
