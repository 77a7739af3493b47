# Salmon-TSU

Salmon-TSU is the task scheduling unit of one 16-core cluster of a many-core processor. It takes task descriptors in program order, renames every written operand to a fresh version so that tasks wait only on true dependences, holds each task until the versions it reads are written, and offers ready tasks to the cluster dispatcher over a credit link. It is built flat in ASAP7 for 850 MHz with 22 SRAM macros (eight map ways and four version state banks of 256x64, ten task table columns of 256x32) and a 32-bit AHB-Lite register port at 500 MHz. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review record in `doc/design_review.rst`, and the notes for chip integration in `doc/integration.rst`.

![Routed TSU](runs/final.png)

The picture is revision A's final database of signoff-14 (`6_final.odb`) without its supply grid and fill (`flow/final_image.tcl`, the script of `make final-image`, run on that database and scaled to 400 pixels with ImageMagick).

**Status: release 1.0 is not signed off, and the current RTL is not signed off.** The RTL changed after the layouts below: in_ready, cpl_ready and dsp_valid are cleared asynchronously at the core reset, an AHB transfer in flight when rst_n falls is held through the core reset by a reset copy in hclk, and dispatch fetches the task ID of a woken slot so that every dependent is offered 9 cycles after its last input's completion (7c2efd5). The macro checks are derated by 10%, the outline counts the scan swap, and scan_en is timed in shift mode (4eae7ac, e332cbf; `runs/checks_2.rst`). The written-once reference pattern sustains 423.77 M tasks/s on revision A and 424.39 on revision B, under the 425.0 target (pending row `tsu*:goals:bench_mtasks_per_s`, `runs/throughput_2.rst`). Revision A of the current RTL is being laid out by `make signoff` and has no sign-off result yet; revision B's ECO has not been made on it.

Every figure below is of the previous RTL (frozen at 4245d6c): revision A's signoff-14 (SIGNOFF PASS at 35d1f55) and revision B's signoff-15 and signoff-17 (SIGNOFF FAIL). They do not describe the current RTL, whose bench gives 16 of 16 runs passing with bench_mtasks_per_s = 423.77, an intake latency of 10 and a wake latency of 9 cycles.

## Targets and measured results

Revision A, from signoff-14 (clean checkout of 35d1f55, RTL frozen at 4245d6c) unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns (850 MHz); after placement no worse than -0.059 ns | **+0.000879 ns** at SS by sign-off's extraction (+0.195 ns at TT, +0.268 ns at FF); +0.011 ns after placement; -0.066 ns on 408 endpoints after detailed routing, closed by the ECO stage's threshold swaps and routed repair | signoff-14 (place-16, route-7, eco-15) |
| hold, 8 ps uncertainty | no negative slack | +0.005378 ns at FF, +0.0247 ns at SS | signoff-14 |
| sustained rate, reference mix | at least 425.0 M tasks/s | 425.17 M tasks/s on the recurring pattern alone; the written-once pattern was not in the workload run and read 421.01 in the stream run, so the target was **not met** | signoff-14 (bench) |
| intake to dispatch, no contention | at most 10 cycles | 10 | signoff-14 (bench) |
| completion to dependent's dispatch | at most 9 cycles | 9 | signoff-14 (bench) |
| cells | about 50,000 in the requirements, an estimate; planned 140,000 (the first synthesis at `VERSIONS` 768), at most 1.5 times that synthesized | 142,710 synthesized, 144,537 placed in the final database | signoff-14 (synth-20, final-3) |
| die area | at most 62,000 um2, outline at 52% and 1.6:1 | 196.992 x 313.2 um, 61,698 um2; 51.9% at the start, 56.6% final | signoff-14 |
| SLVT share | at most 35% of cells | 15.7% (22,704 of 144,537) | signoff-14 (own check) |
| clock skew and insertion delay, registers and macro clock pins | 80 ps and 350 ps at SS and FF | SS: 59.0 ps and **369.1 ps, insertion missed**; FF: 51.7 ps and 277.2 ps. A fifth construction (split 2 4 4) read 100.5 and 465.8 ps at SS at global route and was not taken | signoff-14 (own check); grt-15 (`runs/clock_tree_5.rst`) |
| clock slew | at most 60 ps at TT on every clock pin | sign-off's clocks check: no register or macro clock pin over, worst 52.608 ps of 23,743 pins. Our own check `clock_slew`, which walks the trees too: **19 of 25,821 pins over, all inside the tree, worst 100.46 ps** at a branch buffer input | signoff-14 (sign-off and own check) |
| clock port skew | within the port budgets | 28.0 ps against 58.8 ps for `clk` at SS | signoff-14 |
| signal slew | at most 0.32 ns | none over; worst 0.3111 ns at FF and 0.3107 ns at SS, at a clock gate copy's scan enable pin | signoff-14 |
| congestion | routable, no overflow | no overflow at global route, 33.49% of resources; no router marker after detailed routing or after the ECO stage's window route | signoff-14 (grt-16, route-7, eco-15) |
| DRC, LVS, routing | no marker, no open or short | no marker in a judged rule (128 of 640 windows; 75,949 markers in 17 rules that stock blocks break too), 0 opens in 145,875 signal nets, no short, GDS traced to the cells' pins | signoff-14 |
| port budgets, constraints | every port budgeted in both modes | sign-off's `sdc` 21 of 21, `constrained` 19 of 19, `exceptions` 3 of 3 | signoff-14 |
| equivalence | final netlist equal to the synthesized one and to the RTL | equiv 6 of 6; RTL comparison 7 of 7, with 56 of 73,137 compare points resting on 20,000 random cycles | signoff-14 |
| line and branch coverage, mutants | 90%, mutant bars | lines and branches 100%, mutants 100% (control logic 100%) | signoff-14 |
| scan | sixteen chains, 15 on clk and 1 on hclk | 23,739 scan flops, every chain flushed in simulation of the final netlist (lengths 1,558 to 1,598 and 55) | signoff-14 (own check) |
| four-state check | no unknown control output after reset | passes on the final netlist | signoff-14 (own check) |
| static IR drop | 3% per rail | 1.515% on VDD, 1.608% on VSS | signoff-14 |
| power | reported | 147.6 mW at TT on the workload run, 109.5 mW of it in the macros | signoff-14 |
| sign-off | SIGNOFF PASS | **revision A: SIGNOFF PASS**, 28 passed (revision B: below) | signoff-14 |

Revision B, from signoff-15 (`signoff run signoff/tsu_revb.toml --record` on eco-b-15's final database, the ECO stage of 0196ed9 and 52736a2 on signoff-14's revision A; `runs/revb_timing_1.rst`):

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns (850 MHz) | **-0.127 ns, missed**: 410 of 49,769 endpoints, 21.45 ns in all, worst bank 2's `release_high[1]` to `pred_row[10]` through the status data, the new free and the hold; +0.272 ns at FF (ECO stage's extraction) | signoff-15 |
| hold | no negative slack | +0.005554 ns at FF | signoff-15 |
| signal slew, capacitance | at most 0.32 ns | none over; worst 0.3117 ns at FF at the same clock gate copy's scan enable pin as revision A | signoff-15 |
| cells added, cells moved (own goals) | at most 150 added, at most 1,452 moved (1% of 144,537) | 147 added (and 2 spares taken), 0 moved | signoff-15 (goals) |
| frozen against revision A | ports, pins, pin order, outline, clock tree, placement | 0 changes in each | signoff-15 (frozen) |
| equivalence | final netlist equal to the resynthesized patched RTL, and that to the RTL | equiv 6 of 6; RTL comparison 7 of 7, with 56 of 73,145 compare points resting on 20,000 random cycles | signoff-15 |
| DRC, LVS, routing | no marker, no open or short | no marker in a judged rule (128 of 640 windows; 76,423 markers in the 17 rules that stock blocks break too), 0 opens in 146,024 signal nets, no short | signoff-15 |
| sustained rate, latencies | 425.0 M tasks/s, 10 and 9 cycles | 425.17 M tasks/s, 10, 9; bench 16 of 16 | signoff-15 |
| static IR drop, power | 3% per rail | 1.515% on VDD, 1.6076% on VSS; 147.3 mW at TT | signoff-15 |
| port budgets | every port budgeted in both modes | signoff-15's `sdc` failed on the 32 scan ports, whose functional budget entry revision B's configuration lacked; with it (d6696d0) `signoff run --only sdc` (signoff-15b, 07:17 to 07:42) passes 21 of 21 | signoff-15; signoff-15b |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 27 passed, failed sdc (our configuration, above), open slack | signoff-15 |
| own checks | as revision A | scan shift (every chain flushed, revision A's lengths), four-state, SLVT share (15.9%, 23,025 of 144,684) and utilization (56.6% final) pass; clock insertion at SS (369.1 ps, skew 58.5 ps) and clock slew inside the tree (19 pins, worst 100.47 ps) fail as on revision A, whose tree the ECO stage keeps | own checks on eco-b-15's final database |
| hand-off views | both revisions | views-4: three view checks pass; the LEF and the pin order are revision A's, byte for byte | views-4 (`runs/views_4.rst`) |

## Closed and open

Closed:

- revision A's sign-off: `make signoff` from a clean checkout gives SIGNOFF PASS for revision A (signoff-14), with setup, hold, signal slew, clock slew at register and macro pins, DRC, LVS, routing, IR drop, port budgets, equivalence, the bench, coverage and mutants passing;
- the throughput change: a 16-row VST row buffer that writes new rows back last, row reads that bypass it, both release operations of a plain write in one lane slot, and retire credits with the consumer capacity check in map M1 (`runs/throughput_1.rst`). The cycle model shows 0.5 tasks per cycle with no lost cycle for exactly this set, and the bench reaches 425.17 M tasks/s;
- the four-state check on the final netlist, scan shift through every chain, the SLVT share and the utilization (signoff-14);
- the ECO stage's routed repair: threshold swaps, sizing and buffering on the extraction, the touched nets and the nets over changed cells routed in a window copy and spliced back, and a second round of swaps on the spliced database (eco-15, `runs/signoff_14.rst`, `runs/eco_13.rst`);
- model finding M1 and the lane pick probe (`runs/weaknesses_1.rst`), the Murphi models with the bypass and the paired release (`runs/model_2.rst`), and the review of the change (`runs/review_2.rst`), whose text rows V5, V6 and V8 are now corrected in the specification and the interface;
- review row V7: review case V7 holds a fresh row at the FIFO head behind the read stage in every bank of both revisions, and the hold turned out not to be needed, because no write-back takes the macro while the stage has to read again (run record *Read stage hold*). A second form of the case keeps the predecessor queue full for two cycles behind the fresh row, and fails the review run on a scratch copy of the bank without the hold whose stage lets write-backs go first (v7-2, `runs/v7_2.rst`);
- mutant 19 (`STATUS.IDLE` without the banks' release work), caught by the capacity run on revision A in mutants-3 (run record *A test of STATUS.IDLE for survivor 19*) and, since e19c846, on revision B too: a burst of read-writes in banks 0 and 1, whose queue entries free two versions each in both revisions, leaves allocator half 0 with frees to take when `STATUS.IDLE` is read (revision B's mutants 30 of 30 in a run beside eco-b-16 and in signoff-17; revision A's bench, coverage and mutants pass with the case, func-a-1);
- hand-off views of both revisions by `make views-one`: revision A's on signoff-14's final database (views-3, `runs/views_3.rst`) and revision B's on eco-b-15's (views-4, `runs/views_4.rst`, of a database that is not signed off), each with its three checks passing and revision B's LEF and pin order equal to revision A's; the cluster pin order file that the pin placement reads, and the integration notes (`doc/integration.rst`) with signoff-14's, signoff-15's and the views' figures;
- revision B's ECO stage: 149 patch cells (147 added, 2 spares), none of revision A's cells moved, ports, pins, pin order, outline, clock tree and placement frozen, proved equal to the resynthesized patched RTL, routed with no DRC marker, open or short, hold and slew met (signoff-15);

Open (each stands in `signoff/pending` with its figure where sign-off or our own checks judge it):

- clock insertion at SS: 369.1 ps against 350 (skew 59.0 ps meets; FF meets both). Five constructions have missed insertion at SS. The fifth (branch split 2 4 4, clusters within 50 um) moved the load onto the longest nets and read 465.8 ps at global route. Insertion is limited by the 490 um from the north-east clock pin to the farthest registers over eight stages (`runs/clock_tree_4.rst`, `runs/clock_tree_5.rst`);
- clock slew inside the tree: our own check `clock_slew` finds 19 of 25,821 tree pins over 60 ps at TT, worst 100.46 ps at a branch buffer input, 16 of them on the 16 nets of the lowest branch level, which drive about ten cluster buffers across 100 to 120 um each. No register or macro clock pin is over, and sign-off's clocks check passes (`runs/clock_tree_5.rst`);
- revision B: not signed off. signoff-17 failed equiv and rtl (the short hold form, fixed in 6dbeccf, not yet run) and misses setup at SS by 0.0067 ns on 2 endpoints (pending row `tsu_revb:slack`); the next run is `make signoff-b` at 6dbeccf or later (`runs/revb_timing_2.rst`);
- revision B's figures are not from one `make signoff` of a clean checkout: its ECO stage was run on signoff-14's build folder by `make signoff-b` and, after the kernel killed its swap session for memory, continued by hand from the spliced database (`runs/revb_timing_1.rst`);
- signoff-15 failed `sdc` because revision B's configuration lacked the scan ports' functional budget entry of revision A's; d6696d0 adds it, and `signoff run --only sdc` (signoff-15b, 07:17 to 07:42) passes 21 of 21;
- setup at SS has 0.9 ps to spare after the ECO stage, and the window route's first attempt always stops once with DRT-1231 on the scan enable net `net25948` (8 min on this machine) before the retry routes it;
- the tree stage's setup repair spends its iterations on the scan chains' unbuffered end nets, which only the global route stage buffers;
- the cell count stays far above the requirements' estimate of about 50,000.

Synthesis of the frozen RTL gave 142,710 cells in every run since synth-15, on three machines. The databases of placement, the tree, global route and detailed route repeated the earlier runs' figures in signoff-14 (`runs/signoff_14.rst` gives their SHA-1 for the next run). The design is flat, so there is no flat timing across levels to judge.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, runs the bench, coverage, the mutants, then the flow through placement with its checks and `signoff run --early` |
| `make bench`, `make coverage`, `make mutants` | those sign-off checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages into `build/flow`; each stage reruns only when the content of its inputs changes. `make eco` repairs the last setup and hold misses on the routed database by threshold swaps, which keep every wire; by default (`TSU_ECO_ROUTE=1`) it then repairs slew, setup and hold by sizing and buffering on the extraction, routes the touched nets and the nets over the changed cells in a window copy and splices them back; `TSU_ECO_ROUTE=0` leaves the swaps alone |
| `make flow-check` | the tools' own checks on the placed design, `signoff run --early`, and the floorplan and scan targets |
| `make signoff` | the flow to GDS, with revision B's synthesis beside it (log `build/revb_synth.log`), then `signoff run signoff/tsu.toml --record` in both modes, which writes `runs/signoff.csv`, and our own checks (`make own-checks`: scan shift simulation, four-state X check, clock skew and insertion, clock slew at TT on every pin of the clock trees, SLVT share, utilization); after them `make eco-b` (log `build/eco_b.log`), then `signoff run signoff/tsu_revb.toml --record` and the same own checks on revision B. Revision A took 4 h 14 min to its verdict and 4 h 21 min with our own checks, on this machine at 12 threads (signoff-14); revision B's part has not yet run in one command; in eco-b-15 its ECO stage reached the spliced database's extraction in 36 min and ran 23 swap rounds in about 66 min before the kernel killed that session for memory; one 8-round swap session then took 20 min, finish and GDS 12 min, and its sign-off 49 min (signoff-15). It needs the machine's memory to itself: detailed routing peaks at 28.6 GB, each window route of the ECO stages at 22 to 25 GB, and sign-off's run holds about 11 GB in its main process and about 10 GB in each routing tile |
| `make signoff-b` | revision B's ECO stage and sign-off alone, on the revision A database of the build folder |
| `make eco-b` | revision B: patches a copy of the RTL (`eco/revb.patch`), synthesizes it, finds the patch (`flow/eco_patch.py`: SLVT cells, the hold as the old hold or a full free FIFO, the new free from the status data; `TSU_FREE_COPY_CELLS` copies revision B's free decision from the resynthesized netlist where it takes that many cells, 0 by default) and applies it to revision A's `6_final.odb` as the flow variant `revb` (`flow/eco_b.tcl`: each new cell at the centre of its nets' pins and sized for its loads, spares taken within 40 um), routes the touched nets in a window copy (retried up to six times after a DRT-1231 stop on an untouched net) and splices them back, extracts, swaps thresholds where the rerouted nets cost setup (sessions of 8 rounds, at most `REVB_SWAP_SESSIONS` = 3), then fills and writes GDS, at `REVB_CORES` threads (the flow's count by default); `make revb-bench` runs its bench. The window route stops after 12 router passes (`TSU_ECO_ROUTE_PASSES`, `runs/signoff_9.rst`) |
| `make views` | the hand-off views of both revisions' final databases (`make views-one` for one): GDS, LEF, netlist, SS and FF Liberty and SPEF, each mode's SDC and the pin order file; it fails where a revision's final database is missing |
| `make check-xprop-synth` | the four-state check on the synthesized netlist |
| `make model` | the Murphi models (both revisions) and the cycle model, outside CI |

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, `jq`, Python 3, and for `make model` `rumur` from Debian. `build/` is a link to a folder outside the checkout; CI starts with an empty one.

## Release 1.0

Release 1.0 is the commit named here, with the tag `v1.0`. It is **not signed off**: revision A is (signoff-14, SIGNOFF PASS), and revision B misses setup at SS by 0.127 ns on 410 endpoints (signoff-15, pending row `tsu_revb:slack`), with its sign-off's `sdc` failure fixed in the configuration since. Our own checks miss clock insertion at SS (369.1 ps against 350) and clock slew inside the tree (19 pins) on both revisions. `signoff run --release` was not run, since revision B has a miss. Its views and revision A's are built by `make views` and are not in the repository.

Release 1.0: commit 859b008 (tag `v1.0`).
