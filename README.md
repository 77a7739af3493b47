# Salmon-TSU

Salmon-TSU is the task scheduling unit of one 16-core cluster of a many-core processor. It takes task descriptors in program order, renames every written operand to a fresh version so that tasks wait only on true dependences, holds each task until the versions it reads are written, and offers ready tasks to the cluster dispatcher over a credit link. It is built flat in ASAP7 for 850 MHz with 22 SRAM macros (eight map ways and four version state banks of 256x64, ten task table columns of 256x32) and a 32-bit AHB-Lite register port at 500 MHz. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review record in `doc/design_review.rst`, and the notes for chip integration in `doc/integration.rst`.

![Routed TSU](runs/route_19.png)

The picture is revision A's final database of signoff-19 (`6_final.odb`), drawn by `flow/final_image.tcl` without its supply grid and fill, and scaled to 400 pixels wide with 64 colours by ImageMagick.

**Status: neither revision of the current RTL is signed off, and release 1.0 is not signed off.** The current RTL (from 630ed07 on) mends four faults of the earlier one. Its last mend, the written-once rate in the VST banks, came after the last layout, so no layout of the current RTL exists yet: it has been synthesized, placed and globally routed as a probe only (synth-24, place-20, cts-20 and grt-19 at 3 and 4 threads, below). The layout figures in this file are those of signoff-19, one `make signoff TSU_CORES=12 JOBS=8` in a clean clone of 30bd83e, which laid out revision A of the RTL of 7c2efd5 (the first three mends) and was finished by the ECO and sign-off configuration commits c139596 and 4a07644 (`runs/signoff_19.rst`). Its second sign-off run (signoff-19b) failed electrical on one pin 0.3 ps over the slew limit, which a threshold swap of its driver has since mended (eco-17b), and its rate goal is open because that RTL lacks the rate mend, so that layout cannot be signed off; the third run (signoff-19c) on the mended database passes every check (26) and leaves only that goal open: SIGNOFF OPEN. Revision B was not made on it. The RTL figures in this file are of commit 630ed07 (the same RTL as f7f5ad2), and each row names its run.

The current RTL mends four faults, and the constraints, the flow and our own checks restore three checks that were weaker than the specification:

- in_ready, cpl_ready and dsp_valid are cleared asynchronously by the core reset, so none of them is high at the first clk edge after rst_n falls (`runs/reset_ports_1.rst`);
- an AHB transfer in flight when rst_n falls is held with hreadyout low through the core reset by a copy of the core reset in hclk, and is then carried out (`runs/reset_ports_1.rst`);
- dispatch fetches the task ID of the slot that wake counted down at the last edge, and wake counts two events of one slot in one cycle, so every dependent is offered 9 cycles after its last input's completion (`runs/wake_latency_1.rst`);
- a VST bank puts a new version's fresh row into its row buffer beside the head operation instead of queuing it at the macro, a push reads the macro only after its lookup missed, and fresh rows go back last, so the written-once reference pattern sustains 425.17 M tasks/s on every draw of core run times tried (`runs/throughput_3.rst`, `runs/area_1.rst`);
- the macros' setup and hold checks carry the 10% derate (55 ps of hold), the outline counts the scan swap, so placement starts at 52%, and scan_en is timed in shift mode (`runs/checks_2.rst`).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns (850 MHz); after placement no worse than -0.059 ns | +0.003166 ns at SS by sign-off's extraction (TT +0.2255, FF +0.283), on signoff-19's final database (RTL of 7c2efd5); current RTL: +0.012 ns after placement and +0.000009 ns after global route repair, by estimates (probes) | signoff-19c; place-20, grt-19 |
| hold, 8 ps uncertainty | no negative slack | +0.00565 ns at FF, +0.019 ns at SS | signoff-19c |
| sustained rate, reference mix | at least 425.0 M tasks/s on both patterns | 425.17 M tasks/s in both halves of the workload run and in the stream run, on revisions A and B; every draw of seeds 1 to 9 at 425.17; a run below 425.0 fails | bench and revision B bench at f7f5ad2 (`make bench`, `make revb-bench`) |
| intake to dispatch, no contention | at most 10 cycles | 10 | bench at f7f5ad2 |
| completion to dependent's dispatch | at most 9 cycles | 9, in every latency case | bench at f7f5ad2 |
| cells | about 50,000 in the requirements, an estimate; planned 140,000, at most 1.5 times that synthesized | current RTL 149,914 synthesized, 147,653 after placement; signoff-19 148,112 in its final database (RTL of 7c2efd5) | synth-24, place-20; eco-17 |
| die area | at most 67,000 um2, outline at 52% with the scan flops and 1.6:1 | current RTL: core 200.448 x 319.680 um, die 204.768 x 324.000 um, 66,345 um2; signoff-19: 65,346 um2 | place-20; place-18 |
| starting utilization | 52% | 52.1% on signoff-19's floorplan database (own check) | signoff-19 |
| SLVT share | at most 35% of cells | 15.2% (22,504 of 148,112 cells) | signoff-19 (own check) |
| clock skew and insertion delay, registers and macro clock pins | 80 ps and 350 ps at SS and FF | SS skew 75.8 ps and **insertion 388.7 ps, missed**; FF 67.5 ps and 294.8 ps | signoff-19 (own check, pending row `clock_tree`) |
| clock slew | at most 60 ps at TT on every clock pin | sign-off's register and macro clock pins: worst 49.751 ps at TT over 23,778 pins (signoff-19c); **48 of 25,960 pins inside the tree over 60 ps**, worst 154.56 ps at a branch buffer input | signoff-19c; signoff-19 (own check, pending row `clock_slew`) |
| congestion | routable, no overflow | no overflow at global route (32.33% of resources); 0 router violations after 9 passes; the ECO window route 0 after 7 | grt-18, route-9, eco-17 |
| signal slew | at most 0.32 ns | 0.3108 ns at SS, after the slew swap of eco-17b (0.3203 ns, over, in signoff-19b) | signoff-19c |
| DRC, LVS, IR drop | no class of error beyond a stock block's; 3% static drop | no DRC marker in a judged rule (73,571 in the rules that stock blocks break too); LVS passes (metal and vias traced to the cells' pins, as ASAP7 has no LVS deck); static drop 1.87% on VDD and 1.46% on VSS | signoff-19c |
| macro setup and hold checks | derated by 10%, 55 ps of hold | derated by `-cell_check` at 1.10; macros 11 of 11 items pass | signoff-19c (`runs/checks_2.rst`) |
| four-state check, scan shift | no unknown control output after reset; every chain flushed | both pass on signoff-19's final netlist (697 clk and 402 hclk cycles; 16 chains, 23,747 flops) | signoff-19 (own checks) |
| line and branch coverage, mutants | 90%, mutant bars | lines 100% (1,717), branches 100% (549); mutants 100%, control 100% | coverage and mutants at f7f5ad2 |
| sign-off | SIGNOFF PASS | **none**: signoff-19c SIGNOFF OPEN on signoff-19's layout (26 checks pass; the rate goal is open on 7c2efd5's RTL); the current RTL has no layout | signoff-19c |

## Closed and open

Closed:

- the core reset at the cluster ports and the AHB transfer held through it (`runs/reset_ports_1.rst`), and the 9-cycle wake latency for every dependent (`runs/wake_latency_1.rst`), each with a run that fails on the unmended RTL;
- the sustained rate on the written-once pattern, 425.17 M tasks/s on seeds 1 to 9 of the workload and stream runs at both settings (768 versions with 8 credits, 1,024 with 15), with the rate check back in the runs and mutant 93 caught by the stream run (`runs/throughput_3.rst`, `runs/mutants_5.rst`). The mend's first form took the die to 67,210 um2; its row buffer entries were then split so that the outline stays under the cap (`runs/area_1.rst`);
- the macro check derate, the outline with the scan swap and the timing of scan_en in shift mode (`runs/checks_2.rst`), with the reset pins' crossing entries for shift mode that sign-off needs since scan_en is free there (4a07644);
- the ECO stage's setup swaps ahead of the routed repair end after two single-cell rounds (a436747), and the swap sessions after a splice also mend slew misses by threshold swaps (c139596) (`runs/signoff_19.rst`).

Open (each stands in `signoff/pending` with its figure where sign-off or our own checks judge it):

- the layout of the current RTL: not made. Its probe reached global route with no overflow and setup met by the estimate (+0.012 ns after placement, +0.000009 ns after repair at global route); detailed routing, the ECO stage, sign-off and hand-off views are still to run, and revision B is to be made on it;
- clock insertion at SS and clock slew inside the tree (pending rows `clock_tree` and `clock_slew`, signoff-19's figures above); on signoff-19's ECO stage the worst path lost 82 ps to skew between VST bank 3's and map bank 3's branches;
- revision B: not made on any layout of the mended RTL. The pending row `tsu_revb:slack` describes signoff-17 of the previous RTL;
- a walk read that misses the VST row buffer adds a cycle, so a dependent whose producer's row was taken as a victim would be offered after 10 cycles; no case made such a miss happen (`runs/wake_latency_1.rst`);
- an hclk edge that samples `done` inside the window in which rst_n falls: the flops that take it can resolve differently, and no test covers it (`runs/reset_ports_1.rst`);
- the rate check is met with little margin: on 200 draws of core run times the lowest written-once window took 8,195 cycles (425.02 M tasks/s), measured on the mend's first form (b1c7b45) and not repeated on the current one, and the stream run's draw was chosen to catch one mutant (`runs/mutants_5.rst`);
- the integration notes still give the previous layout's figures;
- the cell count stays far above the requirements' estimate of about 50,000.

## Use

| `bash .ci/run` | the test command: installs what it uses, runs the bench, coverage, the mutants, then the flow through placement with its checks and `signoff run --early` |
| `make bench`, `make coverage`, `make mutants` | those sign-off checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages into `build/flow`; each stage reruns only when the content of its inputs changes. `make eco` repairs the last setup and hold misses on the routed database by threshold swaps, which keep every wire; by default (`TSU_ECO_ROUTE=1`) it then repairs slew, setup and hold by sizing and buffering on the extraction, routes the touched nets and the nets over the changed cells in a window copy and splices them back; `TSU_ECO_ROUTE=0` leaves the swaps alone |
| `make flow-check` | the tools' own checks on the placed design, `signoff run --early`, and the floorplan and scan targets |
| `make signoff` | the flow to GDS, with revision B's synthesis beside it (log `build/revb_synth.log`), then `signoff run signoff/tsu.toml --record` in both modes, which writes `runs/signoff.csv`, and our own checks (`make own-checks`: scan shift simulation, four-state X check, clock skew and insertion, clock slew at TT on every pin of the clock trees, SLVT share, utilization); after them `make eco-b` (log `build/eco_b.log`), then `signoff run signoff/tsu_revb.toml --record` and the same own checks on revision B. In signoff-19 (12 threads, nothing else running until the ECO stage) revision A took 3 h 51 min to its GDS: 6 min synthesis, 18 min floorplan and placement, 10 min clock tree, 19 min global route, 1 h 15 min detailed route, 1 h 31 min ECO stage, 12 min fill and GDS; its sign-off run takes about 40 min and our own checks 9 min beside it. Revision B's part has not yet run in one command: in eco-b-15 its ECO stage reached the spliced database's extraction in 36 min, an 8-round swap session took 20 min, finish and GDS 12 min, and its sign-off 49 min (signoff-15), so the whole command takes about 6.5 hours. It needs the machine's memory to itself: detailed routing peaks at 28.6 GB, each window route of the ECO stages at 22 to 25 GB, and sign-off's run holds about 11 GB in its main process and about 10 GB in each routing tile |
| `make signoff-b` | revision B's ECO stage and sign-off alone, on the revision A database of the build folder |
| `make eco-b` | revision B: patches a copy of the RTL (`eco/revb.patch`), synthesizes it, finds the patch (`flow/eco_patch.py`: SLVT cells, the hold as the old hold or a full free FIFO, the new free from the status data; `TSU_FREE_COPY_CELLS` copies revision B's free decision from the resynthesized netlist where it takes that many cells, 0 by default) and applies it to revision A's `6_final.odb` as the flow variant `revb` (`flow/eco_b.tcl`: each new cell at the centre of its nets' pins and sized for its loads, spares taken within 40 um), routes the touched nets in a window copy (retried up to six times after a DRT-1231 stop on an untouched net) and splices them back, extracts, swaps thresholds where the rerouted nets cost setup (sessions of 8 rounds, at most `REVB_SWAP_SESSIONS` = 3), then fills and writes GDS, at `REVB_CORES` threads (the flow's count by default); `make revb-bench` runs its bench. The window route stops after 12 router passes (`TSU_ECO_ROUTE_PASSES`, `runs/signoff_9.rst`) |
| `make views` | the hand-off views of both revisions' final databases (`make views-one` for one): GDS, LEF, netlist, SS and FF Liberty and SPEF, each mode's SDC and the pin order file; it fails where a revision's final database is missing |
| `make check-xprop-synth` | the four-state check on the synthesized netlist |
| `make model` | the Murphi models (both revisions) and the cycle model, outside CI |

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, `jq`, Python 3, and for `make model` `rumur` from Debian. `build/` is a link to a folder outside the checkout; CI starts with an empty one.

## Release 1.0

Release 1.0 is the commit named here, with the tag `v1.0`. It holds the RTL from before the mends of the reset, wake latency and rate faults. It is **not signed off**: revision A is (signoff-14, SIGNOFF PASS), and revision B misses setup at SS by 0.127 ns on 410 endpoints (signoff-15, pending row `tsu_revb:slack`), with its sign-off's `sdc` failure fixed in the configuration since. Our own checks miss clock insertion at SS (369.1 ps against 350) and clock slew inside the tree (19 pins) on both revisions. `signoff run --release` was not run, since revision B has a miss. Its views and revision A's are built by `make views` and are not in the repository.

Release 1.0: commit 859b008 (tag `v1.0`).
