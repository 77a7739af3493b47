Four-state check after the release drain reset
==============================================

The own four-state check failed on the synthesized netlist of synth-6 exactly as on the final netlist (``xprop_1.rst``). We found that one register group starts the whole failure, reset it, and synthesized again (synth-7, commit 2bf0029). The check passes on synth-7's netlist.

Running the check on a synthesized netlist
------------------------------------------

The netlist reader of the check does not take the attributes that Yosys writes into ``1_2_yosys.v``::

   CHECK xprop FAIL unparsed text in build/before/1_2_yosys.v: * * * " "

``make check-xprop-synth`` therefore strips the attributes into a copy under ``CHECKS_OUT`` and runs ``check-xprop`` on it. ``CHECKS_SYNTH_NETLIST`` names another netlist. The check itself is unchanged.

Cause
-----

We dumped every net of synth-6's netlist in the check's testbench and walked back from each reset flop that turned X after the release of ``rst_n``, through the X-valued cells of its D cone, to the flops and macro outputs at its leaves. Of the 1,940 reset flops that turned X, only one had a cone whose X leaves were all registers without reset. Every other one had an earlier victim among its leaves, apart from two intake registers that turned X after ``in_ready`` had.

- ``u_release.drain_count[0]`` turns X at edge 3 from 16 leaves: the op valid bits and sent bits of drain entry 0 (``drain_op_valid[0]`` and ``drain_sent[0]``). The lane pick reads them while the queue is empty, and the netlist combines them over terms that cancel.
- From ``drain_count`` the X reaches ``wake_free_valid``, the lane valids, every VST bank's release queue count and macro FIFO, wake's slot state (edge 5) and chain walk, the dispatch queue, the table's task ID read valid (edge 10) and ``dsp_valid`` at edge 11.
- The VST banks pass it on through their frees to the allocator (``queue_count`` at edge 6) and through their clear requests to the map banks (``cq_count`` at edge 8). The map's issue logic is idle during the 256-cycle clear, so ``m1_rename`` and ``known_valid`` turn X only when the clear ends (edges 263 and 264), and ``in_ready`` follows at edge 275.

To confirm this before synthesizing again, we set the 32 flops of ``drain_op_valid`` and ``drain_sent`` to zero in synth-6's netlist at the release and repeated the run. No control output was unknown, and the traffic ran to the end (12 tasks, 12 flits, 12 completions). The VST bank FIFO entries and the map bank's posted writes, which ``xprop_1.rst`` listed, were carriers of this X and not sources of their own.

Every macro's read data is used only under a read-valid flop that is reset: ``tbl_cpl_rdata_valid``, ``tbl_link_rdata_valid`` and ``tbl_tid_rdata_valid`` for the tables, ``fill`` in each VST bank and ``m1_rename`` in each map bank.

Fix
---

``tsu_release`` clears ``drain_op_valid`` and ``drain_sent`` of both drain entries at reset. The slot, kind, version and read-write fields stay without reset. The change is functionally neutral, because an entry is read only while ``drain_count`` covers it and a push writes all its fields.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Check on the synthesized netlist
     - Cells
     - Flops
     - Cell area (um2)
   * - synth-6 (01e346c)
     - FAIL: ``in_ready`` unknown in 425 cycles from edge 275, ``dsp_valid`` in 689 cycles from edge 11, 4 tasks taken, no flit
     - 136,894
     - 21,778
     - 17,779.4
   * - synth-7 (2bf0029)
     - PASS: no control output unknown, 12 tasks, 12 flits, 12 completions, 8 AHB transfers
     - 136,842
     - 21,778
     - 17,782.3

The lines of both runs of ``make check-xprop-synth`` (synth-6's netlist as the bad input)::

   CHECK xprop FAIL 697 clk and 402 hclk cycles, 4 tasks, 8 AHB transfers; in_ready unknown in 425 cycles from edge 275; dsp_valid unknown in 689 cycles from edge 11; no transfer of kind flits; no transfer of kind completions
   CHECK xprop PASS 697 clk and 402 hclk cycles, 12 tasks, 8 AHB transfers; no control output unknown

The floorplan of synth-7 (``make floorplan``, 2bf0029) swaps every flop for its scan twin (21,774 ``SDFHx1``). Its netlist, written from ``2_floorplan.odb`` with OpenROAD's ``write_verilog``, passes too::

   CHECK xprop PASS 697 clk and 402 hclk cycles, 12 tasks, 8 AHB transfers; no control output unknown

The cell and area figures come from ``synth_summary.txt`` of each run. The reset costs no flop, and ABC's result came out 52 cells smaller and 2.9 um2 larger.

``make bench JOBS=4`` on 2bf0029 passed design (14 of 14) and bench (16 of 16), with 359.18 M tasks/s, 10 cycles from intake to dispatch and 9 from completion to dispatch, as before. The lock check failed in the same run, because the limits file in the repository is older than the locked one (``cells`` 100,000 against 140,000, and no ``die_area_um2`` goal). That is independent of this change.

Open
----

- The final netlist has not been rebuilt from 2bf0029, so the check on it and the ``xprop`` row in ``signoff/pending`` stay open.
- In synth-7's netlist 30 flops without reset still turn X after the clear ends (``pending_rename_status`` and ``res_entry`` in VST banks 0 and 1). Their leaves are the unwritten fields of the map banks' output queue (``out_kind``, ``out_mode``, ``out_v_valid``, ``out_e_valid``, ``out_cleared``, ``out_version``). These are data registers and reach no control output in this netlist, but another synthesis could combine them differently. Resetting the narrow fields of the output queue would close that.
- A four-state run of the RTL in Icarus still does not compile (non-constant array indices in ``tsu_vst_bank.sv`` line 208 and ``tsu_vst.sv`` line 97). It would not show this fault anyway, because the RTL's AND of a known zero with X gives zero.
- Mutants and coverage were not run on 2bf0029.
