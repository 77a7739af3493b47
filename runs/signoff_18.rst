Layout of the mended RTL (signoff-18)
=====================================

signoff-18 is ``make signoff TSU_CORES=12 JOBS=8`` in a fresh clone of e332cbf with no ``build`` folder, started at 01:24 UTC on a new machine of the same kind (15 cores, 47 GB). It lays out revision A of the mended RTL (7c2efd5: the core reset mends and the wake latency mend) with the restored checks (4eae7ac, e332cbf). The clone was moved forward twice while the flow ran, to 7114365 during placement and to dda95f1 during global routing. Both steps changed only the testbench, the case files, the case generator, the pending list and documents, which no flow stage reads, so every stage ran from the RTL, constraints and scripts of e332cbf, and the sign-off run reads the bench of the later commit. Beside the flow ran our bench, coverage and mutant runs at 4 threads, and until 02:26 trial-1 (``runs/checks_2.rst``) at 8 threads, so the stages took longer than signoff-14's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Ended (UTC)
     - Result
   * - synthesis
     - synth-21
     - 01:41
     - 145,665 cells, 23,744 flops, 19,171.0 um2 (142,710 cells and 18,941.2 um2 before the mends); revision B's synthesis beside it passed
   * - floorplan
     - place-17
     - 01:44
     - core 198.720 x 317.520 um, sized from 19,171.0 um2 of cells, 1,730.3 um2 of scan swap and 11,938.1 um2 of macros at 52%; plan check: start 0.520, 23,747 scan flops, 9 asynchronous reset flops
   * - placement
     - place-17
     - 02:21
     - setup -0.0406 ns at SS (TNS -0.192 ns) in VST bank 2's ``crowded_up_step`` and the release port, against the plan's -0.059 ns; the three asynchronous clears meet recovery by 0.689 ns or more
   * - clock tree
     - cts-18
     - 02:54
     - 1,569 hold buffers, hold +0.0074 ns; setup -0.383 ns at ``scan_out[0]`` on 531 endpoints, the scan chains' end nets and VST bank 1's release rows behind scan stitch nets of up to 82 fF that only global routing buffers
   * - global route and repair
     - grt-17
     - 03:27
     - no overflow (32.33% of resources); 257 buffers in 97 slew and capacitance nets, 241 hold buffers; setup +0.000676 ns and hold +0.0100 ns by the global route estimate
   * - detailed route
     - route-8
     - 05:32
     - violations after each pass 83,490, 19,360, 16,588, 716, 17, 2, 1, 1 and 0; 1 h 52 min; peak 29.1 GB
   * - ECO stage
     - eco-16
     - running
     - on the extraction of the routed database: setup -0.055 ns at SS (TNS -5.363 ns), hold -0.002 ns at SS and -0.008 ns at FF, +0.278 ns of setup at FF; no net with a routing marker; threshold swap rounds on 314, 140, 82, 45, 38, 6, 5, 4, 4, 3 and 3 endpoints (65, 26, 11, 9, 6, 3, 2, 1, 1, 1 and 1 cells) by 06:31 UTC, about 5 minutes a round; from round 8 on each round swaps a single cell, so the last few endpoints need more than a threshold swap
   * - fill, GDS, sign-off, own checks, revision B
     - final-4
     - not started
     - not finished when this record was written

Notes
-----

The synthesized netlist has 2,955 cells and 229.8 um2 more than before the mends. The die is 203.040 x 321.840 um (65,346 um2), within the cap of 67,000 um2, and the plan check reads a start of 0.520 on the placed database. The tree stage's setup repair again spent its iterations on the scan chains' end nets (``scan_out[0]`` at -0.383 ns), which global routing buffers; the probe of the tree database found VST bank 1's ``release_low`` and ``release_high`` rows at -0.125 ns behind ``group_status`` flops whose scan stitch nets carry 82 fF at a 1,014 ps slew, all repaired at global route.

The four-state check passes on synth-21's netlist (``make check-xprop-synth``: 697 clk and 402 hclk cycles, no control output unknown). ``make flow-check`` on place-17's database, in a separate clone at dda95f1, passes every flow check, ``signoff run --early`` (placement, exceptions, constrained, sdc) and the plan check (9 asynchronous reset flops: the three synchronizers and the three port flops). Our clock checks on the global route database, with the global route estimate in place of an extraction, read an SS insertion of 439.2 ps (skew 77.9 ps), FF 338.0 and 69.3 ps, 97 of 25,960 tree pins over 60 ps at TT (worst 176.0 ps at ``clk_branch_1_0_2_4/A``) and an SLVT share of 15.2%. These are estimates and are not compared with signoff-14's extracted figures.

Not yet run
-----------

The ECO stage, fill and GDS, sign-off, our own checks on the final database and revision B's ECO stage had not finished when this record was written. At one cell a round the setup swaps could run to the stage's limit of 24 rounds before the hold rounds and the routed repair, so no verdict could come within the session. The next step is to read the last endpoints' paths on the extraction (they were not printed by the stage) rather than to run the rounds again.

