Unknown control outputs in the four-state check
===============================================

The own four-state check (``make check-xprop``) failed on the final netlist of eco-2 as it had on signoff-1's: ``in_ready`` was unknown in 425 cycles from clk edge 275, and ``dsp_valid`` in 689 cycles from edge 11. Edge n lies at 18,228 + 1,176 n ps, counted from the release of ``rst_n``. We traced both back through the netlist from a full dump of every net.

Cause
-----

Neither is an unknown state of the design. Registers without reset (the release drain entries, the VST bank FIFO entries, the map bank's write buffer) and macro outputs power up unknown, as they may. Their X then reaches a reset control register over two or more paths that cancel logically, such as the two inputs of an AO21 that are never 1 together. A four-state simulator cannot see the cancellation, so the control register turns X and the X spreads.

- The first control register to turn X is ``u_release.drain_count[0]`` at edge 3, while ``drain_count`` is 0. Its D passes AO21x1 ``u_release._7731_`` with A1 and A2 both X and B at 0. A1 and A2 come from drain entry 0's valid, sent and version fields, which are unwritten, and A1 & A2 is 0 for every value they may take.
- ``dsp_valid`` follows ``u_vst.g_bank[0].u_bank.fifo_head[5]`` (edge 6), then the bank's ``wk_valid`` (7), wake's queue count and ready flags (8 and 9), the op table's ``tbl_tid_rdata_valid`` (10) and ``u_dispatch.dsp_valid`` (11).
- ``in_ready`` follows ``u_map.g_bank[0].u_bank.known_valid`` (edge 264), then the bank's queue count and ``room_two``, rename's ``second_pair``, intake's FIFO count and ``u_intake.in_ready`` (edge 275).

At the first X of ``fifo_head[5]`` and of ``known_valid``, the D pin was evaluated 200 times with its cone's X leaves (206 and 167 of them) set to random values, and it came out the same every time. Every cell on both cones gives its Liberty function's result for its own inputs, over about 29,000 evaluations, so no cell model is at fault.

Two-state runs with random power-up gave no unknown and the same result from every start: the final netlist with every flop, clock-gate latch and macro row random (seeds 11, 22 and 33), and the RTL in Verilator with random initial state (seeds 5 to 8). All outputs from edge 3 on were equal across the netlist's seeds, and the RTL's trace matched them.

What stays open
---------------

The check stays as it is and fails, and the miss is listed. Resets on the first X-carrying data registers would remove these sources, but put reset logic on many data flops, and the pessimism could start elsewhere. That needs an RTL change after the freeze, and it has not been tried.

Not done: a four-state run of the RTL in Icarus (it does not compile the RTL: non-constant array indices in ``tsu_vst_bank.sv`` line 208 and ``tsu_vst.sv`` line 97), a proof of the cancellation (the cone checks are 200 random samples each), and a check of the registers further back on each chain. The testbench counted dispatch flits while ``rst_n`` was low; it counts them only after the release since then.
