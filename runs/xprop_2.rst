Four-state check after the release drain reset
==============================================

The own four-state check failed on the synthesized netlist of synth-6 exactly as on the final netlist (``xprop_1.rst``). We found that one register group starts the whole failure, reset it, and synthesized again. The check passes on the synthesized and placed netlists of synth-8 and place-8 (commit 41e1c8e).

Running the check on a synthesized netlist
------------------------------------------

The netlist reader of the check does not take the attributes that Yosys writes into ``1_2_yosys.v``::

   CHECK xprop FAIL unparsed text in build/before/1_2_yosys.v: * * * " "

``make check-xprop-synth`` therefore strips the attributes into a copy under ``CHECKS_OUT`` and runs ``check-xprop`` on it. ``CHECKS_SYNTH_NETLIST`` names another netlist. The check itself is unchanged. For the floorplan and placed netlists we wrote the netlist from the database with OpenROAD's ``write_verilog`` and ran ``make check-xprop CHECKS_NETLIST=...``.

Cause
-----

We dumped every net of synth-6's netlist in the check's testbench and walked back from each reset flop that turned X after the release of ``rst_n``, through the X-valued cells of its D cone, to the flops and macro outputs at its leaves. Of the 1,940 reset flops that turned X, only one had a cone whose X leaves were all registers without reset. Every other one had an earlier victim among its leaves, apart from two intake registers that turned X after ``in_ready`` had.

- ``u_release.drain_count[0]`` turns X at edge 3 from 16 leaves: the op valid bits and sent bits of drain entry 0 (``drain_op_valid[0]`` and ``drain_sent[0]``). The lane pick reads them while the queue is empty, and the netlist combines them over terms that cancel.
- From ``drain_count`` the X reaches ``wake_free_valid``, the lane valids, every VST bank's release queue count and macro FIFO, wake's slot state (edge 5) and chain walk, the dispatch queue, the table's task ID read valid (edge 10) and ``dsp_valid`` at edge 11.
- The VST banks pass it on through their frees to the allocator (``queue_count`` at edge 6) and through their clear requests to the map banks (``cq_count`` at edge 8). The map's issue logic is idle during the 256-cycle clear, so ``m1_rename`` and ``known_valid`` turn X only when the clear ends (edges 263 and 264), and ``in_ready`` follows at edge 275.

Before synthesizing again we set flops to zero in synth-6's netlist at the release and repeated the run. With the 32 op valid and sent bits, and also with the 16 op valid bits alone, no control output was unknown and the traffic ran to the end (12 tasks, 12 flits, 12 completions). The VST bank FIFO entries and the map bank's posted writes, which ``xprop_1.rst`` listed, were carriers of this X and not sources of their own.

Every macro's read data is used only under a read-valid flop that is reset: ``tbl_cpl_rdata_valid``, ``tbl_link_rdata_valid`` and ``tbl_tid_rdata_valid`` for the tables, ``fill`` in each VST bank and ``m1_rename`` in each map bank.

Fix
---

``tsu_release`` clears ``drain_op_valid`` of both drain entries at reset. The sent, slot, kind, version and read-write fields stay without reset. The change is functionally neutral, because an entry is read only while ``drain_count`` covers it and a push writes all its fields.

The first fix (2bf0029, synth-7) also reset ``drain_sent``. After placement that put the reset gate behind the late pop select of entry 0: the sent bits of entry 0 fell from -9.7 ps in place-6 to -50.9 ps, and the buffer ahead of the last two gates drove 31 loads instead of 12. Without the sent bits (41e1c8e, synth-8) the worst release endpoint after placement is -17.0 ps, against -25.1 ps in place-6.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Cells (release unit)
     - Cell area (um2)
     - After placement
   * - synth-6, place-6 (01e346c)
     - FAIL on the synthesized netlist: ``in_ready`` unknown in 425 cycles from edge 275, ``dsp_valid`` in 689 cycles from edge 11, 4 tasks taken, no flit
     - 136,894 (4,340)
     - 17,779.4
     - WNS -0.045 ns, TNS -3.56 ns, release -25.1 ps on 219 endpoints
   * - synth-7, place-7 (2bf0029, op valid and sent bits reset)
     - PASS on the synthesized, floorplan and placed netlists
     - 136,842 (4,177)
     - 17,782.3
     - WNS -0.057 ns, TNS -6.50 ns, release -50.9 ps on 236 endpoints
   * - synth-8, place-8 (41e1c8e, op valid bits reset)
     - PASS on the synthesized and placed netlists
     - 137,950 (4,391)
     - 17,842.9
     - WNS -0.083 ns, TNS -34.50 ns, release -17.0 ps on 83 endpoints

Cells, flops (21,778 in every run) and area come from ``synth_summary.txt``. The unit counts are the instances named ``u_release.`` in each netlist. The placement figures are at SS on placement parasitics, from the flow's report and from our own STA session on each ``3_place.odb``. Every placement ended with no global route overflow and hold at -0.008 ns at FF.

The lines of ``make check-xprop-synth`` on synth-6's netlist (the bad input) and on synth-8's::

   CHECK xprop FAIL 697 clk and 402 hclk cycles, 4 tasks, 8 AHB transfers; in_ready unknown in 425 cycles from edge 275; dsp_valid unknown in 689 cycles from edge 11; no transfer of kind flits; no transfer of kind completions
   CHECK xprop PASS 697 clk and 402 hclk cycles, 12 tasks, 8 AHB transfers; no control output unknown

``make bench JOBS=4`` passed design (14 of 14) and bench (16 of 16) on both 2bf0029 and 41e1c8e, with 359.18 M tasks/s, 10 cycles from intake to dispatch and 9 from completion to dispatch, as before. The lock check failed in both runs, because the limits file in the repository is older than the locked one (``cells`` 100,000 against 140,000, and no ``die_area_um2`` goal). That is independent of this change.

Synthesis is not repeatable here
--------------------------------

The VST and wake units have the same RTL in all three runs, and their cell counts still differ: ``u_vst`` 62,988, 63,230 and 63,353, ``u_wake`` 22,056, 21,925 and 22,696 in synth-6, synth-7 and synth-8. Synth-7 and synth-8 ran the same command (``make synth TSU_CORES=4``). The cell counts above therefore carry about 1,000 cells of scatter from ABC, and the release unit's own count is the figure to compare. Place-8's worst paths are wake's ready and slot flags (-83.4 ps, 904 endpoints), which we put down to wake's different netlist in synth-8, because its RTL did not change.

Open
----

- The final netlist has not been rebuilt from 41e1c8e, so the check on it and the ``xprop`` row in ``signoff/pending`` stay open.
- In synth-7's netlist 30 flops without reset still turn X after the clear ends (``pending_rename_status`` and ``res_entry`` in VST banks 0 and 1). Their leaves are the unwritten fields of the map banks' output queue (``out_kind``, ``out_mode``, ``out_v_valid``, ``out_e_valid``, ``out_cleared``, ``out_version``). These are data registers and reach no control output, but another synthesis could combine them differently. Resetting the narrow fields of the output queue would close that. The same holds for the sent bits of the drain entries, which are now read only beside op valid bits that are zero.
- A four-state run of the RTL in Icarus still does not compile. Icarus 13 rejects a variable index into an array with more than one packed dimension ("Array index expressions must be constant here") on 24 lines, among them ``tsu_vst_bank.sv`` line 208 and ``tsu_vst.sv`` line 97, and also in ``tsu_alloc.sv``, ``tsu_alloc_half.sv``, ``tsu_release.sv`` (lines 168 and 316) and ``tsu_wake.sv``, then stops on an internal assertion (``netmisc.cc:382``). We left those lines as they are. Such a run would not show this fault anyway, because in the RTL a known zero ANDed with X gives zero.
- ``make coverage JOBS=4`` (3 of 3 items) and ``make mutants JOBS=4`` (2 of 2 items, 10 mutants set aside by rule and redrawn) passed on 41e1c8e. No drawn mutant lies on the new reset.
