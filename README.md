# Salmon-TSU

Salmon-TSU is the task scheduling unit of one 16-core cluster of a many-core processor. It takes task descriptors in program order, renames every written operand to a fresh version so that tasks wait only on true dependences, holds each task until the versions it reads are written, and offers ready tasks to the cluster dispatcher over a credit link. It is built flat in ASAP7 for 850 MHz with 22 SRAM macros (eight map ways and four version state banks of 256x64, ten task table columns of 256x32) and a 32-bit AHB-Lite register port at 500 MHz. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review record in `doc/design_review.rst`, and the notes for chip integration in `doc/integration.rst`.

![Routed TSU](runs/route_18.png)

The picture is revision A's routed database of signoff-18 (`5_3_fillcell.odb`, after detailed routing and before the ECO stage), drawn by `flow/final_image.tcl` without its supply grid and fill, and scaled to 400 pixels wide with 64 colours by ImageMagick.

**Status: release 1.0 is not signed off, and neither revision of the current RTL is signed off.** signoff-18, one `make signoff TSU_CORES=12 JOBS=8` in a clean clone of e332cbf (RTL of 7c2efd5), had passed synthesis, floorplan, placement, the clock tree and global routing and detailed routing (0 violations after 9 passes, at 05:32 UTC), and was in its ECO stage when this file was last written (extraction of the routed database: setup -0.055 ns at SS, hold -0.008 ns at FF; threshold swaps down to 3 endpoints after 11 rounds, one cell a round from round 8, at 06:31 UTC), so revision A of the current RTL has no sign-off verdict yet; the figures below are of the stages it had finished. Revision B's ECO has not been made on it. The figures from signoff-14 of the previous RTL (SIGNOFF PASS for revision A) no longer describe the design and stand only in `runs/signoff_14.rst`.

The current RTL mends three faults of the earlier one, and the constraints, the flow and our own checks restore three checks that were weaker than the specification:

- in_ready, cpl_ready and dsp_valid are cleared asynchronously by the core reset, so none of them is high at the first clk edge after rst_n falls (`runs/reset_ports_1.rst`);
- an AHB transfer in flight when rst_n falls is held with hreadyout low through the core reset by a copy of the core reset in hclk, and is then carried out (`runs/reset_ports_1.rst`);
- dispatch fetches the task ID of the slot that wake counted down at the last edge, and wake counts two events of one slot in one cycle, so every dependent is offered 9 cycles after its last input's completion, not only the last task loaded (`runs/wake_latency_1.rst`);
- the macros' setup and hold checks carry the 10% derate (55 ps of hold), the outline counts the scan swap, so placement starts at 52%, and scan_en is timed in shift mode and seen by the tree stage's hold repair (`runs/checks_2.rst`).

The written-once reference pattern now meets the rate target. With the VST bank mend of b1c7b45 every measured window of the workload and stream runs reads 425.17 M tasks/s on both revisions (`runs/throughput_3.rst`), and a run whose window falls below 425.0 fails again. No run of the flow has been made of the mended RTL, so the layout figures below are of 7c2efd5, the RTL before the mend.

## Targets and measured results

Revision A of the current RTL, from signoff-18's stages to detailed routing (`runs/signoff_18.rst`) and the bench, coverage and mutant runs of the current commits; a row names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns (850 MHz); after placement no worse than -0.059 ns | -0.0406 ns at SS after placement (TNS -0.192 ns); +0.000676 ns at global route after repair, by the global route estimate; -0.055 ns at SS (TNS -5.363 ns) on the extraction of the routed database, 3 endpoints left after 11 swap rounds of the ECO stage, not finished | place-17, grt-17, eco-16 (running) |
| hold, 8 ps uncertainty | no negative slack | +0.0100 ns at global route; -0.008 ns at FF and -0.002 ns at SS on the extraction of the routed database, before the ECO stage's hold rounds | grt-17, eco-16 (running) |
| sustained rate, reference mix | at least 425.0 M tasks/s on both patterns | 425.17 M tasks/s in both halves of the workload run and in the stream run, on revisions A and B; a run below 425.0 fails | bench and revision B bench at e32bcf5 (`make bench`, `make revb-bench`) |
| intake to dispatch, no contention | at most 10 cycles | 10 | bench at e32bcf5 |
| completion to dependent's dispatch | at most 9 cycles | 9, in every latency case, with the dependent not the last task loaded and with two wake events of one slot in one cycle | bench at e32bcf5 |
| cells | about 50,000 in the requirements, an estimate; planned 140,000, at most 1.5 times that synthesized | 145,665 synthesized; the final count is not yet known | synth-21; signoff-18 |
| die area | at most 67,000 um2, outline at 52% with the scan flops and 1.6:1 | core 198.720 x 317.520 um (aspect 1.598), die 203.040 x 321.840 um, 65,346 um2 | place-17 |
| starting utilization | 52% | 52.0% by the plan check on the placed database (cells, scan swap and macros over the core) | place-17 (`make flow-check` on its database) |
| SLVT share | at most 35% of cells | 15.2% (22,440 of 148,079 cells) on the global route database | grt-17 (own check) |
| clock skew and insertion delay, registers and macro clock pins | 80 ps and 350 ps at SS and FF | by the global route estimate: SS skew 77.9 ps and **insertion 439.2 ps, missed**; FF 69.3 ps and 338.0 ps; the routed, extracted figure is not yet known (signoff-14's tree read 369.1 ps at SS on its extraction, against 350) | grt-17 (own check, estimate) |
| clock slew | at most 60 ps at TT on every clock pin | by the global route estimate: **97 of 25,960 tree pins over 60 ps**, worst 176.0 ps at a branch buffer input; not yet measured on the extraction | grt-17 (own check, estimate) |
| congestion | routable, no overflow | no overflow at global route, 32.33% of resources; detailed routing ended with 0 router violations after 9 passes (83,490, 19,360, 16,588, 716, 17, 2, 1, 1, 0), peak 29.1 GB | grt-17; route-8 |
| macro setup and hold checks | derated by 10%, 55 ps of hold | derated by `-cell_check` at 1.10 (55.00 ps of hold and setup at the fakeram inputs, 50.00 ps without) | trial-1 (`runs/checks_2.rst`) |
| scan enable in shift mode | 3,000 ps budget at each end | timed from both clocks; trial-1 at global route: +2.643 ns setup, +0.0206 ns hold | trial-1 |
| four-state check | no unknown control output after reset | passes on the synthesized netlist of synth-21 (697 clk and 402 hclk cycles); not yet run on the final netlist | synth-21 (`make check-xprop-synth`) |
| line and branch coverage, mutants | 90%, mutant bars | lines 100% (1,708), branches 100% (545); mutants 30 of 30 (1 set aside), control 20 of 20 | coverage and mutants at e32bcf5 (`runs/mutants_5.rst`) |
| sign-off | SIGNOFF PASS | **none yet**: the run had not reached sign-off | signoff-18 |

Revision B has not been built on the current RTL. Its ECO stage (`make eco-b`, `eco/revb.patch`) is to run again on the new revision A database; its last figures, of the previous RTL, are in `runs/revb_timing_2.rst` (signoff-17: SIGNOFF FAIL, equiv and rtl failed, setup -0.0067 ns at SS).

The previous RTL's layout (signoff-14, `make signoff` of 35d1f55, SIGNOFF PASS for revision A) is described in `runs/signoff_14.rst`. Its figures do not carry over.

## Closed and open

Closed:

- the core reset at the cluster ports: in_ready, cpl_ready and dsp_valid low at every clk edge while rst_n is low, the first one included, and an AHB transfer in flight when rst_n falls held until the core domain is out of reset and then carried out; the reset_core run fails on the unmended RTL and passes now (`runs/reset_ports_1.rst`);
- the completion to flit latency of 9 cycles for every dependent: the latency run's cases with the dependent not the last task loaded and with two wake events of one slot fail on the unmended RTL at 10 cycles and pass now (`runs/wake_latency_1.rst`);
- the macro check derate, the outline with the scan swap (the utilization check fails at 55.2% on an upsized copy of the floorplan) and the timing of scan_en in shift mode (`runs/checks_2.rst`);
- survivors 16 and 30 of the mutant draw on the mended RTL, now caught by cases in the reset_core and banks runs (`runs/mutants_4.rst`);
- the sustained rate on the written-once pattern, met by the VST bank mend (`runs/throughput_3.rst`), and its survivor 93 (fresh rows beside a push in bank 0), now caught by the stream run's rate check on another draw of core run times (`runs/mutants_5.rst`);
- the interface and specification texts on contention, task IDs, the credit count, unnamed bits, CTRL writes, counter timing, reset pulses, three- and four-operand intake, hreadyout (5 to 7 hclk cycles, measured again after the AHB mend: 809 transfers of 5 cycles and 7 of 7), the ID register, the written-once pattern's banks, and which ports take transfers during the clear;

Open (each stands in `signoff/pending` with its figure where sign-off or our own checks judge it):

- revision A's layout and sign-off on the current RTL: signoff-18 is running (state above); setup, hold, slew, DRC, LVS, IR drop, equivalence, crossings with the new hclk reset copy, gate simulation and power have no figure on the current RTL yet;
- clock insertion and clock slew inside the tree: the pending rows `clock_tree` and `clock_slew` give signoff-14's figures on the previous layout (369.1 ps at SS against 350; 19 tree pins over 60 ps); on signoff-18's global route database the estimate reads 439.2 ps and 97 pins, to be measured again on its extraction;
- a walk read that misses the VST row buffer adds a cycle, so a dependent whose producer's row was taken as a victim would be offered after 10 cycles; no case made such a miss happen (up to 128 two-write tasks between the push and the completion, `runs/wake_latency_1.rst`), and the specification's latency table assumes a hit;
- revision B on the current RTL: its ECO has not been made on the new revision A database, so it has no layout or sign-off; `make signoff-b` in the build folder of a finished `make signoff` does it. The pending row `tsu_revb:slack` still describes signoff-17 of the previous RTL;
- an hclk edge that samples `done` inside the window in which rst_n falls: the flops that take it can resolve differently, and no test covers it (`runs/reset_ports_1.rst`);
- the hand-off views of the current RTL are not built, and the integration notes still give the previous layout's figures;
- the cell count stays far above the requirements' estimate of about 50,000.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, runs the bench, coverage, the mutants, then the flow through placement with its checks and `signoff run --early` |
| `make bench`, `make coverage`, `make mutants` | those sign-off checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages into `build/flow`; each stage reruns only when the content of its inputs changes. `make eco` repairs the last setup and hold misses on the routed database by threshold swaps, which keep every wire; by default (`TSU_ECO_ROUTE=1`) it then repairs slew, setup and hold by sizing and buffering on the extraction, routes the touched nets and the nets over the changed cells in a window copy and splices them back; `TSU_ECO_ROUTE=0` leaves the swaps alone |
| `make flow-check` | the tools' own checks on the placed design, `signoff run --early`, and the floorplan and scan targets |
| `make signoff` | the flow to GDS, with revision B's synthesis beside it (log `build/revb_synth.log`), then `signoff run signoff/tsu.toml --record` in both modes, which writes `runs/signoff.csv`, and our own checks (`make own-checks`: scan shift simulation, four-state X check, clock skew and insertion, clock slew at TT on every pin of the clock trees, SLVT share, utilization); after them `make eco-b` (log `build/eco_b.log`), then `signoff run signoff/tsu_revb.toml --record` and the same own checks on revision B. Revision A took 4 h 14 min to its verdict and 4 h 21 min with our own checks, on this machine at 12 threads, in signoff-14 of the previous RTL; signoff-18 of the current RTL, with other runs beside it, reached the end of detailed routing in 4 h 8 min; revision B's part has not yet run in one command; in eco-b-15 its ECO stage reached the spliced database's extraction in 36 min and ran 23 swap rounds in about 66 min before the kernel killed that session for memory; one 8-round swap session then took 20 min, finish and GDS 12 min, and its sign-off 49 min (signoff-15). It needs the machine's memory to itself: detailed routing peaks at 28.6 GB, each window route of the ECO stages at 22 to 25 GB, and sign-off's run holds about 11 GB in its main process and about 10 GB in each routing tile |
| `make signoff-b` | revision B's ECO stage and sign-off alone, on the revision A database of the build folder |
| `make eco-b` | revision B: patches a copy of the RTL (`eco/revb.patch`), synthesizes it, finds the patch (`flow/eco_patch.py`: SLVT cells, the hold as the old hold or a full free FIFO, the new free from the status data; `TSU_FREE_COPY_CELLS` copies revision B's free decision from the resynthesized netlist where it takes that many cells, 0 by default) and applies it to revision A's `6_final.odb` as the flow variant `revb` (`flow/eco_b.tcl`: each new cell at the centre of its nets' pins and sized for its loads, spares taken within 40 um), routes the touched nets in a window copy (retried up to six times after a DRT-1231 stop on an untouched net) and splices them back, extracts, swaps thresholds where the rerouted nets cost setup (sessions of 8 rounds, at most `REVB_SWAP_SESSIONS` = 3), then fills and writes GDS, at `REVB_CORES` threads (the flow's count by default); `make revb-bench` runs its bench. The window route stops after 12 router passes (`TSU_ECO_ROUTE_PASSES`, `runs/signoff_9.rst`) |
| `make views` | the hand-off views of both revisions' final databases (`make views-one` for one): GDS, LEF, netlist, SS and FF Liberty and SPEF, each mode's SDC and the pin order file; it fails where a revision's final database is missing |
| `make check-xprop-synth` | the four-state check on the synthesized netlist |
| `make model` | the Murphi models (both revisions) and the cycle model, outside CI |

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, `jq`, Python 3, and for `make model` `rumur` from Debian. `build/` is a link to a folder outside the checkout; CI starts with an empty one.

## Release 1.0

Release 1.0 is the commit named here, with the tag `v1.0`. It holds the RTL from before the mends of the reset, wake latency and rate faults. It is **not signed off**: revision A is (signoff-14, SIGNOFF PASS), and revision B misses setup at SS by 0.127 ns on 410 endpoints (signoff-15, pending row `tsu_revb:slack`), with its sign-off's `sdc` failure fixed in the configuration since. Our own checks miss clock insertion at SS (369.1 ps against 350) and clock slew inside the tree (19 pins) on both revisions. `signoff run --release` was not run, since revision B has a miss. Its views and revision A's are built by `make views` and are not in the repository.

Release 1.0: commit 859b008 (tag `v1.0`).
