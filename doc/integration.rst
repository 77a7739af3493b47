Salmon-TSU integration notes
============================

The die carries eight TSUs, one per 16-core cluster. Every instance is the same hardened block ``tsu``, a flat ASAP7 layout with 22 SRAM macros, and the die sees it only through its hand-off views. The ports and their protocols are specified in *Salmon-TSU interface*.

The figures below are of revision A of the RTL of fc657ca, the last RTL that has been laid out, and each names the run that made it. The current RTL (dace334) sends a completion's writes to the release queues before its reads, which changes no port, pin or protocol. Its first layout (signoff-23, with a clock tree whose upper nets run on M6 and M7) failed sign-off's clock slew check, and its second (signoff-24, with the clock groups split at the macros) had not reached its sign-off run at this commit, so no views have been built from either; they will differ from these in timing, clock figures and power only. The layout is signoff-20's (``runs/signoff_20.rst``) with the ECO stage of eco-18 and eco-18b, and its outline is larger than the previous RTL's because the scan flops are counted at 52%. The supply rail repair of commits 157c2a5 and 7c8abfe (``flow/pdn_repair.py``) was then run on it, and the result is the final database of run final-6. The views were built from final-6 by run views-6 (``make views-one TSU_CORES=2`` in the same build folder). Final-6 was judged by sign-off run signoff-20b (``signoff run signoff/tsu.toml --record -j 8``), which gave SIGNOFF PASS, and by our own checks. Revision B was made on final-6 (eco-b-18), signed off by signoff-21b, and its views were built by views-7. The second ECO round and the rail repair came from commits later than signoff-20's, so no ``make signoff`` from one clean checkout has yet built final-6 or revision B's database.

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

The block is a rectangle of 204.768 by 324.000 um (66,345 um2), and its core of 200.448 by 319.680 um is inset by 2.16 um on every side (floorplan of signoff-20, as read from the database of final-6). Eight instances take 530,759 um2 of die area before any channel between them.

The abstract blocks every layer from M1 to M9 over the whole outline, so no die wire or cell may lie over the block. Every signal is reached at the block's edge from outside the outline. The block's own keep-outs (macro halos of 1.08 um and the soft blockages along the macro pin edges) lie inside it and need nothing from the die.

All our checks were made on the block in its own orientation (R0). The pin edges and orders below are those of R0. A mirrored instance turns them around, and a copy mirrored about the vertical axis would put ``clk`` at the north-west corner and the intake links on the east edge.

Pins
----

Every signal pin is a 24 nm wide rectangle on a routing track, reaching 0.384 um into the block from its edge. West and east pins are on M4, north and south pins on M5. The order runs from south to north on the west and east edges and from west to east on the north and south edges. ``pin_order.csv`` gives each port's edge, layer, span and position in that order. The team keeps that file, the flow places the pins from it (``flow/pins.tcl``), and the flow's plan check fails when a placed pin leaves it. The order is unchanged from the previous layout, but the pins are spread over the larger outline, and the positions below are those of ``tsu.lef`` in views-6.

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
     - y 2.844 to 321.180
     - 1.332
   * - east
     - ``dsp_credit``, ``dsp_valid``, ``dsp_data[0]`` to ``dsp_data[47]``
     - M4
     - y 83.676 to 240.300
     - 3.196
   * - south
     - ``hclk``, ``hresetn``, ``hsel``, ``hwrite``, ``hready``, ``htrans``, ``hsize``, ``haddr``, ``hwdata``, ``hrdata`` (each bus from bit 0), ``hreadyout``, ``hresp``
     - M5
     - x 2.748 to 101.820
     - 1.139
   * - north
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
     - M5
     - x 87.996 to 147.708
     - 1.756
   * - north-east corner
     - ``clk``
     - M5
     - x 201.756
     -

The AHB-Lite pins stay west of the block's vertical centre line, and the north pins lie over the centre band, between the map and VST macro columns.

Clock
-----

``clk`` enters on M5 at the north-east corner, 3.012 um from the east edge, where the cluster's clock spine ends. The specification asks for 350 ps of insertion delay to match the neighbours. The routed block meets it at FF but not at SS (372.4 ps on final-6, below; 354.7 ps on signoff-24's routed database by our clock tree check, ``runs/signoff_24.rst``), so the spine and the neighbours must be balanced to the block's own figures.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
     - Source
   * - latest arrival at a register or macro clock pin (insertion delay)
     - 372.4
     - 279.8
     - own clock tree check on final-6
   * - skew
     - 61.5
     - 52.9
     - own clock tree check on final-6
   * - mean arrival, from which the port budgets count
     - 333.9
     - 246.9
     - views-6, functional mode
   * - clock tree path in the Liberty view, minimum and maximum (rise)
     - 289.2, 362.3
     - 214.1, 275.2
     - views-6

The clock tree check counts 23,759 sinks from the ``clk`` pin, with the SDC's BUFx4 driver on the pin and without the OCV derates. The mean arrival is taken with the derates, and the Liberty's clock tree paths without the pin's driver, so the three sets of figures differ. In the Liberty views of views-6 every input timed against ``clk`` needs hold at the pin, taken as the larger of the rise and fall constraints: 135.7 ps (``in_valid``) to 267.7 ps (``cpl_tag[5]``) at SS and 113.2 ps (``in_valid``) to 200.1 ps (``scan_in[14]``) at FF. The 66 outputs clocked by ``clk`` change 469.8 to 729.3 ps after the edge at the pin at SS and 313.9 to 506.0 ps at FF at the smallest load. A neighbour whose launching registers see the spine's edge much earlier than the block's mean arrival will miss hold into the TSU.

``hclk`` enters at the south edge, as the first pin of the AHB-Lite span. Its tree is short (clock tree path 68.2 to 76.3 ps at SS and 47.3 to 53.1 ps at FF in views-6), and it is asynchronous to ``clk``.

Power
-----

The block's supply pins are on M9 only. In ``tsu.lef`` of views-6, ``VDD`` and ``VSS`` each have nine vertical straps, 1.6 um wide, from y 2.151 to 321.849 um, at a pitch of 21.6 um. ``VSS`` straps start at x 9.46 um and ``VDD`` straps at x 12.66 um. The die's grid must reach every strap, from the Pad layer through V9 or by M9 straps on the same positions. A grid of Pad straps with a macro grid that only connects M9 to Pad joined the abstract's pins in a scratch top (views-1). The netlist has no supply ports, and the Liberty views list ``VDD`` and ``VSS`` as plain inputs with no timing, so a die netlist for timing leaves them open.

Inside the block, fed at the M9 pins with the workload's activity and 3 mW per 256x64 macro and 2 mW per 256x32 macro, signoff-20b measured a static drop of 14.2 mV on ``VDD`` (2.031%) and 11.7 mV on ``VSS`` (1.667%) of 0.70 V, and 148.4 mW at TT. Drops at the die and in the block add, and the limit is 3% (21 mV) on each rail, so the die's grid may drop at most 6.8 mV on ``VDD`` and 9.3 mV on ``VSS`` up to the block's pins. Eight instances draw 1.187 W at TT on that workload.

Resets
------

- ``rst_n`` (north edge, first pin) resets the core domain. It is asserted asynchronously and released through the block's two-stage synchronizer. Its path inside the block is bounded to one ``clk`` period (1,176 ps) with no hold check, and the Liberty views show that bound as a setup check against ``clk``. The cluster's dispatcher (its credit side) and the completion source must be reset by the same ``rst_n``, so that no credit or completion from before the reset arrives after it. ``in_ready`` and ``cpl_ready`` stay low during the reset and the 256-cycle map clear that follows it.
- ``hresetn`` (south edge, second pin) resets the AHB subordinate in the same way, with a bound of one ``hclk`` period (2,000 ps). The AHB manager must be held in reset by the same synchronized reset. The first transfer can start in the third ``hclk`` cycle after ``hresetn`` rises.

A reset of one domain alone leaves the other running. Both resets may come from the die's reset controller without synchronizing them first.

Scan
----

Sixteen chains shift from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz, with ``test_mode`` and ``scan_en`` at 1 and both clocks at 10 ns. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``hclk``, so the tester must drive both clocks. The stitch of final-6 gives chains 0 to 14 lengths from 1,566 to 1,600 flops and chain 15 a length of 55, 23,787 flops in all, and our scan shift check on final-6 flushed every chain in simulation of the final netlist. The ASAP7 scan flop has only an inverted output, and each flop passes it to the next flop's scan input, so the value inverts at every stage of a chain. The shift-mode constraints give every scan port 3,000 ps of budget at each end.

In functional use ``scan_en`` and ``test_mode`` must be held at 0. No logic reads ``test_mode``, which is kept as a port for the tester.

Timing models
-------------

The Liberty views model the block as one cell ``tsu`` with setup and hold checks at its inputs, clock-to-output arcs at its outputs and the clock tree paths of ``clk`` and ``hclk``. They were written from the functional constraints at SS and at FF. In views-6 the clock-to-output arcs of the FF view were 0.64 to 0.73 times those of the SS view at the smallest load on all 66 outputs clocked by ``clk``.

The models leave out the following:

- The outside driver. The models were written from a copy of the functional constraints without ``set_driving_cell``, because the model generator counts the clock port's driver into every arc. The die's own drivers and wires come on top.
- The TT corner and the shift mode. Shift timing is given by the shift SDC files for the block alone.
- Timing inside the block. It meets setup and hold at every corner in signoff-20b with little margin (5.4 ps of setup at SS, 5.6 ps of hold at FF).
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

Revision B's ECO stage patched final-6, revision A's signed-off database, with 152 cells, 149 added and 3 spares, and moved none (eco-b-18, ``runs/revb_2.rst``). After its window route and splice, setup at SS missed by 0.0865 ns on 437 endpoints in the VST banks' done paths, and three sessions of threshold swaps left +0.2 ps by the flow's extraction. Sign-off run signoff-21 on its final database gave SIGNOFF PASS, with setup at SS met by 0.174 ps (signoff-21b). Its views (views-7) were built by ``make views-one TSU_VIEWS_RESULTS=<its results folder> TSU_VIEWS_REVISION=B`` and pass their three checks (functional mode at SS from the netlist, SPEF and SDC: setup +0.000 ns, hold +0.024 ns). Its LEF and pin order are the same files as revision A's. Its Liberty views differ from revision A's by less than 1 ps in the input hold needs (135.6 to 268.4 ps at SS, 113.8 to 200.3 ps at FF) and clock-to-output (470.2 to 730.1 ps at SS, 314.2 to 506.6 ps at FF). The patch adds no register, so the scan chains keep revision A's lengths, which our scan shift check flushed on revision B's final netlist as well. Our own checks on it give the same two misses as on revision A (clock insertion at SS 372.8 ps, 45 tree pins over 60 ps).

What is not signed off
----------------------

Sign-off run signoff-20b gave SIGNOFF PASS for revision A on final-6, with 27 checks passed and 7 not applicable, and signoff-21b gave SIGNOFF PASS for revision B, with 28 passed. Its ir check passed with 1.667% on ``VSS``, where signoff-20 had read 4.05% before the rail repair. Final-6 has not yet been rebuilt by one ``make signoff`` from a clean checkout. Two of our own checks fail on final-6 and stand in ``signoff/pending`` with their figures. The first changes what the die can assume:

- for the die, clock insertion at SS: 372.4 ps against 350 (skew 61.5 ps meets, and FF meets both), so the spine must be balanced to the figures of the clock table above, not to 350 ps,
- clock slew over 60 ps at TT on 45 pins inside the clock tree (42 branch buffer inputs, the root's input and two clock gate clock pins), worst 110.55 ps. No register or macro clock pin is over (worst 51.61 ps).

Also to note:

- the RTL comparison, in which 57 of 73,297 compare points rest on 20,000 random cycles and not on a proof (signoff-20b),
- the cell count, 149,787 synthesized (synth-26) against the requirements' estimate of about 50,000,
- revision B's setup at SS, met by 0.174 ps only (signoff-21b), since its ECO stage closed a 0.0865 ns miss by threshold swaps alone.
