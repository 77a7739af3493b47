Port signals and AHB transfers at the edge of a core reset
==========================================================

Two faults of the core reset were seen at the ports, and both are mended in the RTL. *Salmon-TSU interface* (section Resets) asks for ``in_ready`` and ``cpl_ready`` low and ``dsp_valid`` low while ``rst_n`` is low, and for an AHB transfer in flight when ``rst_n`` is asserted to be held with ``hreadyout`` low until the core domain is out of reset and then carried out.

Ready and valid at the first edge
---------------------------------

``in_ready`` (``tsu_intake``), ``cpl_ready`` (``tsu_release``) and ``dsp_valid`` (``tsu_dispatch``) came from flops with a synchronous reset from ``rst``, the output of ``u_core_reset``. ``rst`` rises as soon as ``rst_n`` falls, but the three flops cleared only at the edge after that. At the first ``clk`` edge of a reset a descriptor or a completion could be taken and dropped, and a flit could be sent.

The three flops now have an asynchronous clear from ``rst``. Synthesis maps such a flop to ``DFFASRHQNx1`` (a Yosys run of the same pattern against the SS sequential Liberty with the flow's dont-use list). ``flow/scan_swap.tcl`` swaps only ``DFF[HL]QNx`` flops, so these stay plain and off the chains like the reset synchronizers, and the plan check counts them as asynchronous reset flops. ``tsu_dispatch`` keeps ``dsp_data`` in its own block with the synchronous reset.

AHB transfer cut by rst_n
-------------------------

``tsu_ahb`` ended a transfer on ``done = req & ack_seen``. The core reset reached the ``hclk`` side only through ``core_link_rst`` and then ``u_core_link_sync``, while the acknowledge of the access already made was in ``u_ack_sync``. The acknowledge arrived first, ``hreadyout`` returned high with OKAY while ``rst_n`` was low, and the reset then undid the write. A read returned the value from before the reset.

``rst_n`` now has a third reset synchronizer, ``u_core_reset_hclk``, clocked by ``hclk``. Its output ``core_rst_hclk`` is asserted as soon as ``rst_n`` falls. In ``tsu_ahb`` it joins ``link_clear``, which drops the request and, one edge later, clears ``u_ack_sync``, and it holds ``done`` low. The transfer stays pending and is made again once the crossing is out of reset. A transfer whose ``hreadyout`` is already high when ``rst_n`` falls ends as before. The ``rst_n`` row of the crossing list in ``signoff/tsu.toml`` now names the copy.

The mend adds no ``hclk`` cycle to a register access. With the bench's own monitor counting the ``hclk`` edges with ``hreadyout`` low in each word transfer (a scratch copy of the testbench, not committed), the ahb, workload, reset_fabric and errors runs gave 809 transfers of 5 cycles and 7 of 7 cycles, the same before and after the mend, within the 5 to 7 that the interface states.

Tests
-----

The reset_core run has new stimulus and the bench has a stricter check:

- the clk-side monitor checks ``in_ready``, ``cpl_ready`` and ``dsp_valid`` at every edge while ``rst_n`` is low, the first one included, for every reset after the first,
- one reset falls between two edges while a flit is sent and ``in_ready`` and ``cpl_ready`` are high,
- fourteen resets of 6 ``clk`` cycles each begin while a ``CTRL`` write (0x1) or a ``CPL_DUP`` read is in flight, 2 to 8 ``clk`` cycles after its address phase (2.2 ns to 9.8 ns as printed). The write must not end while ``rst_n`` is low, and ``CTRL`` must read 0x1 after the clear. The read must return a value no higher than the bench's own count after the reset.

The ports mend is commit 7d497ef and the AHB mend 11048d7. The commands were the signoff bench (``make bench JOBS=4``) and, for the runs on partly mended RTL, a Verilator build of a scratch copy with the bench's own options (``+test=reset_core``).

.. list-table::
   :header-rows: 1

   * - RTL
     - reset_core run
   * - unmended
     - ``BENCH FAIL reset_core: in_ready high at clk edge 1 of the core reset (time 809.676 ns, clk cycle 689)``
   * - AHB mended, ``dsp_valid`` not
     - ``BENCH FAIL reset_core: dsp_valid high at clk edge 1 of the core reset (time 2747.724 ns, clk cycle 2337)``
   * - ports mended, AHB not
     - ``BENCH FAIL reset_core: AHB transfer finished while rst_n was low (time 5094.432 ns, clk cycle 4332)``, with rst_n 6.58 ns after the address phase of the ``CTRL`` write
   * - ports mended, AHB not, the hold check left out
     - ``BENCH FAIL reset_core: CTRL 00000003 after a write held over the core reset, expected 00000001``
   * - as above, the ``CTRL`` check also left out
     - ``BENCH FAIL reset_core: read held over the core reset returned 1, not the value after it``
   * - mended
     - ``BENCH PASS``

With both mends, ``make bench JOBS=4`` gives 16 of 16 items passed (425.17 Mtasks/s, intake latency 10, wake latency 9), and ``make revb-bench JOBS=4`` with the regenerated revision B case files gives the same. The reset_core run takes 1.1 s of simulation against 0.5 s before, and the twelve runs 25.1 s together.

``make coverage JOBS=4`` on 247e9d5 passed (3 of 3 items). ``make mutants JOBS=4`` on 11048d7 passed with 29 of 30 caught over all modules and 20 of 20 in control logic, with one set aside by rule. The one survivor is new with this draw::

   note: survivor 16 (all): rtl/tsu_sync.sv:11: u_ahb.u_core_link_sync.first stuck at 0

With it the fabric side never sees ``core_link_rst``. ``core_rst_hclk`` clears the link from the fall of ``rst_n`` until two ``hclk`` edges after its rise, so the two differ only when the core domain is still in reset after that, which no case of this run reached. The reset_core case that catches it is in the run record *Tests for survivors 16 and 30*.

Not checked
-----------

- Synthesis, the four-state check and timing were not run on the mended RTL. The four-state check already samples all three ports after the release. The recovery and removal checks of the three new asynchronous clears, and the path from ``core_rst_hclk`` through ``done``, were not timed.
- ``rst_n`` falling inside the setup window of the ``hclk`` edge that takes ``done`` is not covered by any test. The flops that take ``done`` can then resolve differently.
- The crossings check runs only after layout and was not run.
