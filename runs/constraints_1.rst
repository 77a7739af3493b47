Scan port budgets in functional mode
====================================

Sign-off's ``sdc`` check failed in signoff-2 and signoff-3 because the functional constraints held the scan ports to the clock edge (a budget of 0), and the limits budget those ports in shift mode only. We gave them half a core cycle in ``tsu_func.sdc`` (588 ps, chain 15 against ``hclk``) and a matching ``[[timing.port]]`` entry for functional mode in the sign-off configuration. The chains idle in functional use, so the budget only keeps each chain's end flops near their pins.

Both runs were ``signoff run --only sdc`` on signoff-3's database (eco-4, RTL 01e346c), with the changed constraints read from the working tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - sdc-1
     - ``scan_budget`` 588 ps in the SDC only
     - OPEN, 19 of 21: ``input_delay/func`` and ``output_delay/func`` fail with "no [[timing.port]] gives input_ns (the SDC has [0, 0.588] ns against the mean clock arrival at SS)" for ``scan_in[*]`` and ``scan_out[*]``
   * - sdc-2
     - and the functional ``[[timing.port]]`` entry for ``scan_in*`` and ``scan_out*``
     - 21 of 22, every constraint item holds at 3 corners; the one miss is the stale pending row ``tsu:sdc``, now removed

The synthesized netlist and the layout have not yet been rebuilt with these constraints, which synthesis reads. The check took 35 and 57 minutes on a loaded machine.
