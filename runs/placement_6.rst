Placement of the throughput change
==================================

The throughput change, the drain reset and the ``STATUS.IDLE`` fix were synthesized and placed three times in clean clones of the repository (``make place``), each from an empty build folder. The criterion before the tree stage is setup at SS no worse than -0.059 ns after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Synthesized cells, flops, cell area
     - Setup WNS / TNS at SS
     - Hold at SS / FF
     - Worst endpoints
   * - synth-13, place-9
     - 24a5af7
     - 144,433, 23,723, 18,977 um2
     - -0.070 / -0.42 ns, 18 endpoints
     - +0.013 / +0.001 ns
     - map bank 2's output queue count, ``popped_read`` and ``out_valid``
   * - synth-14, place-10
     - e157449
     - 145,797, 23,723, 19,055 um2
     - -0.067 / -0.61 ns, 18 endpoints
     - +0.014 / +0.001 ns
     - VST bank 2's ``crowded_count``, then ``pending_rename_status``
   * - synth-15, place-11
     - 4245d6c
     - 142,710, 23,731, 18,941 um2
     - +0.011 / 0 ns
     - +0.014 / +0.001 ns
     - release drain entries (+11 ps)

Global route in the placement report found no overflow in any of the three (30.3%, 32.0% and 30.6% of resources).

Causes and fixes
----------------

- place-9: the map's output queue count waited for the VST rename port's status read, because the rename port's hold was computed from the status of the version. The hold is now judged from the operation's kind alone (fc5bff8), and the count's slack without wires rose from 191 to 365 ps.
- place-10: the worst path ran from the status read through the crowded count's adder::

      u_vst.g_bank[2].u_bank.crowded_count[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1112.63 1179.64  -67.01 (VIOLATED)
      u_vst.g_bank[2].u_bank.crowded_count[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1117.30 1184.24  -66.94 (VIOLATED)

  The count now takes its steps from a register (4245d6c). The capacity check can then miss five reads of a version, not four, and a count still stays at 14 or below.
- place-11 meets setup after placement, and its RTL is the second freeze.

The three syntheses differ by up to 3,087 cells, more than their RTL changes explain (the crowded count's fix added two flops). The same scatter was seen between syntheses of one RTL (about 1,000 cells in unchanged units, *Four-state check after the release drain reset*). We did not find its cause.

Die area: the outline of place-9 and place-11 is 192.7 x 308.9 um of core and 197.0 x 313.2 um of die (61,698 um2, own query of the floorplan database), against the limit of 62,000 um2.

On place-11, ``make flow-check`` passed: the tools' own checks in both modes, sign-off's ``--early`` run (lock, placement, exceptions, constrained, and sdc with 21 of 21 items, so the scan ports' functional budget holds) and the plan check (414 of 414 ports placed as the pin order file gives them, 23,739 scan flops and no plain flop).

Not run on these databases: the gate-level bench and the four-state check of the placed netlist.

``runs/place_11.png`` is place-11's placement picture (the flow's ``3_place.png``), scaled with ``convert -resize 400x -colors 64``.
