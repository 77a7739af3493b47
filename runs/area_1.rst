Row buffer area after the written-once mend
===========================================

The flow's synthesis of b1c7b45, which mends the written-once rate in the VST bank (run record *Written-once rate at the VST macro FIFO*), gave 20,215.5 um2 of cells and 155,571 cells, against 19,171.0 um2 and 145,665 cells before the mend (synth-21, whose RTL and synthesis settings a436747 keeps). The floorplan sizes the core from that figure, and the die came to 206.064 x 326.160 um, or 67,210 um2, over the specification's cap of 67,000 um2. The die fits at 205.200 um wide, which needs at most 19,976 um2 of synthesized cells. We made the row buffer smaller without changing what it does.

Cause
-----

We synthesized ``tsu_vst_bank`` alone (``VPB`` 192, ``BANK`` 1) with the flow's own Yosys script and settings (slang, ABC at SS, the same cells left out), in a scratch folder outside the tree, with no hierarchy and no scan swap. Its figures are per bank and serve only to compare variants. The ablations below tie one part of the mend to a constant, so they are not working designs.

.. list-table::
   :header-rows: 1

   * - RTL of one bank
     - Cell area (um2)
     - Cells
   * - before the mend (a436747)
     - 2,350.6
     - 17,194
   * - the mend (b1c7b45)
     - 2,682.9
     - 21,200
   * - b1c7b45, index and data of every entry from the head op only
     - 2,501.5
     - 18,656
   * - b1c7b45, no compare of the fresh row with the FIFO
     - 2,606.7
     - 19,855
   * - b1c7b45, write-back data through the lookup's select
     - 2,613.3
     - 20,130
   * - b1c7b45, no compare of the fresh row with the buffer
     - 2,645.5
     - 20,197

About half of the growth was the select at each of the 16 entries between the head op's row and a fresh row that goes straight into the buffer (40 bits an entry). The second 16-way select for the write-back was the next largest part.

Fix
---

A push that hits rewrites only the head link of its row (bits 12:0). The location, the predecessor (bits 31:13) and the index come back unchanged from the same entry. So each entry is now clocked in two parts:

- The index and bits 31:13 are written by a fresh row at the head, by a fill, or by a fresh row beside the head op. These never meet in one cycle, because a fresh row goes beside the head op only while the head is a row read or a push without a fill, so one select serves all 16 entries.
- Bits 12:0 are written by every row write, as before. A push and a fresh row beside it can write two entries in one cycle, so this part keeps its select at each entry, which is now a gate to zero for the fresh row.

The write-back and a push that hits still share a cycle, but a push reads only bits 12:0. A row read that finishes from the buffer also reads the macro, so it never meets a write-back. Bits 31:13 therefore go through one select for the lookup and the write-back (the write-back's rows in a cycle that writes back, else the lookup's), and bits 12:0 keep a select for each.

Nothing that the ports or the macro see changes. Two assertions in the bank hold the facts above: no fresh row goes beside the head op while the head writes the upper part, and no row read finishes from the buffer in a cycle that writes back. Each failed on a scratch copy broken for it. The first failed in the chains, capacity, review and banks runs on a copy whose push lets a fresh row in beside it during a fill (the older check that no entry takes both writes fails there first, so it was left out of that copy). The second failed in 11 of the 12 runs on a copy that writes back while a row read is at the head.

Variants in the flow
--------------------

``make synth TSU_CORES=1`` in this clone:

.. list-table::
   :header-rows: 1

   * - RTL
     - One bank alone (um2)
     - Flow cell area (um2)
     - Flow cells
     - Die (um)
   * - a436747 (synth-21)
     - 2,350.6
     - 19,171.0
     - 145,665
     -
   * - b1c7b45
     - 2,682.9
     - 20,215.5
     - 155,571
     - 206.064 x 326.160, 67,210 um2
   * - split entry writes
     - 2,533.5
     - 19,936.0
     - 152,571
     - 205.200 x 326.160, 66,928 um2
   * - split entry writes and the shared upper select (committed)
     - 2,506.5
     - 19,716.1
     - 149,914
     - 204.768 x 324.000, 66,345 um2

The b1c7b45 figures were not synthesized again here. The committed RTL was synthesized twice, before and after its comments were reworded, with the same netlist database (digest 607038577028). The die sizes are worked out from the floorplan's outline rule and were not made by a floorplan run. The committed RTL reads:

.. code-block:: text

   cells 149914
   flops 23748
   cell_area_um2 19716.1
   scan_area_um2 1730.6
   slvt_pct 22.7

Against b1c7b45 the largest drops are in OA33x2 (196 um2), OA21x2 (147 um2) and OA211x2 (81 um2). OAI22x1 grows by 216 um2. The flow gains about 70% of what the stand-alone runs suggest, 499.4 um2 for the four banks against 705.6 um2.

We did not keep an occupancy bit for each FIFO entry in place of the one that comes from the count and the head. Tied to a constant in the split RTL, that logic saved 6 um2 a bank, which eight flops with their set and clear would take back. We also kept fresh rows beside pushes, since the target was reached without dropping them.

Rate
----

We regenerated the workload and stream cases for each seed with ``python3 model/gen_cases.py --seed N --versions 1024 --credits C workload stream`` and ran Verilator builds of a scratch copy of the RTL and bench with the parameters set, as in the mend's record. Figures are in M tasks/s, for ``VERSIONS`` and ``DSP_CREDITS``:

.. list-table::
   :header-rows: 1

   * - Seed
     - 768 and 8, workload recurring
     - 768 and 8, workload written once
     - 768 and 8, stream
     - 1024 and 15, workload recurring
     - 1024 and 15, workload written once
     - 1024 and 15, stream
   * - 1
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
   * - 2
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
   * - 3
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
   * - 4
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
   * - 5
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
   * - 6
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
   * - 7
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
   * - 8
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
   * - 9
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17
     - 425.17

At 768 and 8 every one of the 27 measured windows took the same number of cycles as on b1c7b45 (6,656 for the recurring half, 8,192 for the others). Both builds passed every run. The split variant alone, without the shared select, was run at 768 and 8 only and also read 425.17 on every draw.

Bench, coverage and mutants
---------------------------

On the committed RTL (b76f22c), with ``VERSIONS`` 768 and ``DSP_CREDITS`` 8:

.. code-block:: text

   make bench JOBS=2
   PASS  bench        16 of 16 items passed, 92 s
   figures: bench_mtasks_per_s=425.17 bench_intake_latency_cycles=10 bench_wake_latency_cycles=9

.. code-block:: text

   make coverage JOBS=2
   PASS  coverage     3 of 3 items passed, 118 s
   lines 100 % (at least 90), 1717 of 1717 covered
   branches 100 % (at least 90), 549 of 549 covered

.. code-block:: text

   make mutants JOBS=2
   PASS  mutants      2 of 2 items passed, 977 s
   all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutants ran on the same RTL with its comments not yet reworded. The survivor is the one that b1c7b45 left, mutant 93 of the control draw, ``!fill`` stuck at 0 in ``beside_push`` of bank 0, which only keeps fresh rows from going in beside a push.

Not run
-------

- No placement or timing run was made of this RTL. The entries' clock gate enables gain one AND term for the upper part, and the upper select now waits for ``writeback_found``, as it did before the mend.
- The gate-level bench, the four-state check and the Murphi models were not run. The models do not describe the row buffer's selects.
- Revision B's bench passed (``make revb-bench JOBS=2``: 16 of 16 items, 425.17 M tasks/s, latencies 10 and 9), with ``eco/revb.patch`` applied at the same offset of 13 lines as before. Revision B was not synthesized.
- The specification still says that the write-back and a push that hits each have their own row select. They still share a cycle as it says, but bits 31:13 now share one select.
