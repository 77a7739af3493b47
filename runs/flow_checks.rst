Flow checks on damaged inputs
=============================

``make flow-check`` runs three checks of our own on the placed database, beside signoff's early run:
``flow/flow_check.tcl`` with ``flow/flow_check_log.tcl`` (constraints, placement, macros and supplies, in
each mode) and ``flow/plan_check.tcl`` (outline, utilization, keep-outs, pin sides, macro orientation, scan
flops, signal layers). Each was run once on a damaged copy of the first placed database
(``3_place.odb`` of the first placement) or with a damaged copy of the functional SDC, and each failed as
below. The damaged copies were written by a scratch script in ``build/``, which is not kept.

.. list-table::
   :header-rows: 1

   * - Damage
     - Check
     - Verdict
   * - ``u_map.g_bank[1].u_way0.u_macro`` moved 27 nm east
     - flow check, macros
     - FAIL
   * - VDD pin of one flop disconnected
     - flow check, supply pins
     - FAIL
   * - ``set_false_path -from [get_ports dsp_creditt]`` added
     - flow check, unparsed warning
     - FAIL
   * - output delays of ``dsp_valid`` and ``dsp_data`` removed
     - flow check, check_setup
     - FAIL
   * - the same macro turned to R0, ``in_valid`` moved to the east edge
     - plan check
     - FAIL

The tools' own lines::

   macro: u_map.g_bank\[1\].u_way0.u_macro is off the site grid at 36747 101520
   supply: u_ahb.error_second$_SDFF_PP0_/VDD is not on a POWER net
   [WARNING STA-0366] port 'dsp_creditt' not found.
   [WARNING STA-0471] no valid objects specified for -from.
   check_setup: Warning: There are 49 output ports missing set_output_delay.
   check_setup: Warning: There are 49 unconstrained endpoints.
   plan: u_map.g_bank\[1\].u_way0.u_macro is R0, not MY
   plan: u_map.g_bank\[1\].u_way0.u_macro has its pins off the east edge
   plan: u_map.g_bank\[1\].u_way0.u_macro has a row within its halo
   plan: u_map.g_bank\[1\].u_way0.u_macro has no soft keep-out along its pin edge
   plan: port in_valid is on the east edge, not west
   PLAN CHECK FAIL (5) on /work/main/build/flow/faults/plan.odb

Two findings shaped the checks:

- ``check_power_grid`` passed the database with the disconnected VDD pin (``[INFO PSM-0040] All shapes on
  net VDD are connected.``). The check of every supply pin against its net is therefore our own loop over
  the instances, not the grid tool's.
- In shift mode, where ``scan_en`` is held at 1, OpenSTA passes no clock edge through a clock gate whose SE
  pin is 1. The undamaged database then gave ``Warning: There are 18371 unconstrained endpoints.``, all SI
  pins of gated flops. The flow check now leaves the unconstrained-endpoint category out in shift mode only;
  it is judged in functional mode, and signoff's early run judged both modes constrained (``PASS
  constrained 19 of 19 items passed``).

Not checked here: the plan check's layer test looks at signal wires, and placement has none yet, so it
only holds the routing-layer settings and the port layers until the design is routed.
