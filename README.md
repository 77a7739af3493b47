# Salmon-TSU

Salmon-TSU is the task scheduling unit of one 16-core cluster of a many-core processor. It takes task descriptors in program order, renames every written operand to a fresh version so that tasks wait only on true dependences, holds each task until the versions it reads are written, and offers ready tasks to the cluster dispatcher over a credit link. It is built flat in ASAP7 for 850 MHz with 22 SRAM macros (eight map ways and four version state banks of 256x64, ten task table columns of 256x32) and a 32-bit AHB-Lite register port at 500 MHz. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review record in `doc/design_review.rst`, and the notes for chip integration in `doc/integration.rst`.

![Routed TSU](runs/final.png)

The picture is revision A's final database of signoff-14 (`6_final.odb`) without its supply grid and fill (`flow/final_image.tcl`, the script of `make final-image`, run on that database and scaled to 400 pixels with ImageMagick).

**Status: revision A is signed off; revision B is not yet, and release 1.0 has not been cut.** signoff-14 is one `make signoff TSU_CORES=12 JOBS=8` in a clean clone of 35d1f55 with an empty build folder, on a new machine (15 cores, 47 GB), started at 19:03:17 UTC and not moved forward while it ran. It built revision A from the RTL to GDS in 3 h 35 min, and `signoff run signoff/tsu.toml --record` on it ended in **SIGNOFF PASS** (28 passed, none open) after 38 min (`runs/signoff_14.rst`). Of our own checks, scan shift, four-state, SLVT share and utilization pass; clock insertion at SS (369.1 ps against 350) and clock slew at pins inside the tree (19 pins, none of them a register or macro clock pin) fail, and stand as pending rows after five tree constructions. In the same command revision B's ECO stage ran beside revision A's sign-off, and our memory watchdog stopped it when the machine fell to 2 GB free (eco-b-10); the command therefore ended with exit status 1 after 4 h 21 min and no verdict for revision B. 77af978 runs revision B's ECO stage after revision A's sign-off instead. Run alone on signoff-14's build (`make signoff-b`, eco-b-11), it routed and spliced revision B's patch with no router marker, but its own extraction reads **-1.598 ns of setup at SS on 939 endpoints and 136 slew misses** on the patch's pins: the stage places new cells and the spares it takes at the die centre, 130 to 200 um from the VST banks they serve, with x1 drivers and no sizing (`runs/signoff_14.rst`). That database was not signed off: the stage now places each new cell at the centre of all pins of its nets (221b4fe; at placement the patch nets' mean half perimeter falls from 30.3 to 8.6 um, eco-b-12), and with it the routed patch reads **-0.524 ns of setup at SS on 916 endpoints and 9 slew misses** (eco-b-13, stopped before its sign-off), the worst path running through eight x1 patch cells on a VST bank's release path. Sizing and buffering of the patch are not written. Revision B's pending rows carry these figures. The figures of revision A below are those of signoff-14 unless a row names another run, and `runs/runs.csv` names each run's commit. This README describes the flow of commit 221b4fe and the records that follow it; revision A's figures come from signoff-14 at 35d1f55, whose revision A flow 221b4fe does not change.

## Targets and measured results

Revision A, from signoff-14 (clean checkout of 35d1f55, RTL frozen at 4245d6c) unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns (850 MHz); after placement no worse than -0.059 ns | **+0.000879 ns** at SS by sign-off's extraction (+0.195 ns at TT, +0.268 ns at FF); +0.011 ns after placement; -0.066 ns on 408 endpoints after detailed routing, closed by the ECO stage's threshold swaps and routed repair | signoff-14 (place-16, route-7, eco-15) |
| hold, 8 ps uncertainty | no negative slack | +0.005378 ns at FF, +0.0247 ns at SS | signoff-14 |
| sustained rate, reference mix | at least 425.0 M tasks/s | 425.17 M tasks/s (lowest run 421.01), no margin: it is the intake's maximum at one descriptor every two cycles | signoff-14 (bench) |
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
| sign-off | SIGNOFF PASS | **revision A: SIGNOFF PASS**, 28 passed. Revision B: not signed off (its ECO stage was stopped in signoff-14, eco-b-10; run alone it misses setup by 1.598 ns, eco-b-11) | signoff-14; eco-b-11 |

Revision B: its bench passes 16 of 16 at 425.17 M tasks/s. On its routed database (eco-b-11) the ECO stage's own extraction reads setup -1.598 ns at SS on 939 endpoints, hold +0.0052 ns at FF and 136 slew misses; no sign-off verdict yet.

## Closed and open

Closed:

- revision A's sign-off: `make signoff` from a clean checkout gives SIGNOFF PASS for revision A (signoff-14), with setup, hold, signal slew, clock slew at register and macro pins, DRC, LVS, routing, IR drop, port budgets, equivalence, the bench, coverage and mutants passing;
- the throughput change: a 16-row VST row buffer that writes new rows back last, row reads that bypass it, both release operations of a plain write in one lane slot, and retire credits with the consumer capacity check in map M1 (`runs/throughput_1.rst`). The cycle model shows 0.5 tasks per cycle with no lost cycle for exactly this set, and the bench reaches 425.17 M tasks/s;
- the four-state check on the final netlist, scan shift through every chain, the SLVT share and the utilization (signoff-14);
- the ECO stage's routed repair: threshold swaps, sizing and buffering on the extraction, the touched nets and the nets over changed cells routed in a window copy and spliced back, and a second round of swaps on the spliced database (eco-15, `runs/signoff_14.rst`, `runs/eco_13.rst`);
- model finding M1 and the lane pick probe (`runs/weaknesses_1.rst`), the Murphi models with the bypass and the paired release (`runs/model_2.rst`), and the review of the change (`runs/review_2.rst`), whose text rows V5, V6 and V8 are now corrected in the specification and the interface;
- review row V7: review case V7 holds a fresh row at the FIFO head behind the read stage in every bank of both revisions, and the hold turned out not to be needed, because no write-back takes the macro while the stage has to read again (run record *Read stage hold*). A second form of the case keeps the predecessor queue full for two cycles behind the fresh row, and fails the review run on a scratch copy of the bank without the hold whose stage lets write-backs go first (v7-2, `runs/v7_2.rst`);
- mutant 19 (`STATUS.IDLE` without the banks' release work), caught by the capacity run in mutants-3 (run record *A test of STATUS.IDLE for survivor 19*);
- hand-off views of revision A by `make views-one` on signoff-14's final database, with their three checks passing (views-3, `runs/views_3.rst`), the cluster pin order file that the pin placement reads, and the integration notes (`doc/integration.rst`) with signoff-14's and views-3's figures;

Open (each stands in `signoff/pending` with its figure where sign-off or our own checks judge it):

- clock insertion at SS: 369.1 ps against 350 (skew 59.0 ps meets; FF meets both). Five constructions have missed insertion at SS. The fifth (branch split 2 4 4, clusters within 50 um) moved the load onto the longest nets and read 465.8 ps at global route. Insertion is limited by the 490 um from the north-east clock pin to the farthest registers over eight stages (`runs/clock_tree_4.rst`, `runs/clock_tree_5.rst`);
- clock slew inside the tree: our own check `clock_slew` finds 19 of 25,821 tree pins over 60 ps at TT, worst 100.46 ps at a branch buffer input, 16 of them on the 16 nets of the lowest branch level, which drive about ten cluster buffers across 100 to 120 um each. No register or macro clock pin is over, and sign-off's clocks check passes (`runs/clock_tree_5.rst`);
- revision B: signed off by no run yet. Its ECO stage patches revision A's database with 124 cells (112 added, 12 spares, none moved) and now routes and splices them with no router marker (eco-b-11), but the patch misses setup at SS by 1.598 ns on 939 endpoints and has 136 slew misses, because new cells and spares stand at the die centre, far from the VST banks, with x1 drivers. The stage now places each new cell at the centre of all pins of its nets (eco-b-12, placement only: the patch nets' mean half perimeter fell from 30.3 to 8.6 um and the largest from 199.4 to 92.3 um), routed in eco-b-13 to -0.524 ns of setup at SS on 916 endpoints and 9 slew misses; nothing sizes or buffers the patch yet (`runs/signoff_14.rst`). Release 1.0 waits for it;
- hand-off views of revision B: not built, since revision B has no final database yet;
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
| `make signoff` | the flow to GDS, with revision B's synthesis beside it (log `build/revb_synth.log`), then `signoff run signoff/tsu.toml --record` in both modes, which writes `runs/signoff.csv`, and our own checks (`make own-checks`: scan shift simulation, four-state X check, clock skew and insertion, clock slew at TT on every pin of the clock trees, SLVT share, utilization); after them `make eco-b` (log `build/eco_b.log`), then `signoff run signoff/tsu_revb.toml --record` and the same own checks on revision B. Revision A took 4 h 14 min to its verdict and 4 h 21 min with our own checks, on this machine at 12 threads (signoff-14); revision B's part has not yet run in one command. It needs the machine's memory to itself: detailed routing peaks at 28.6 GB, each window route of the ECO stages at 22 to 25 GB, and sign-off's run holds about 11 GB in its main process and about 10 GB in each routing tile |
| `make signoff-b` | revision B's ECO stage and sign-off alone, on the revision A database of the build folder |
| `make eco-b` | revision B: patches a copy of the RTL (`eco/revb.patch`), synthesizes it, finds the patch and applies it to revision A's `6_final.odb` as the flow variant `revb`, routes the touched nets in a window copy (retried up to six times after a DRT-1231 stop on an untouched net) and splices them back, extracts, swaps thresholds where the rerouted nets cost setup, then fills and writes GDS, at `REVB_CORES` threads (the flow's count by default); `make revb-bench` runs its bench. The window route stops after 12 router passes (`TSU_ECO_ROUTE_PASSES`, `runs/signoff_9.rst`) |
| `make views` | the hand-off views of both revisions' final databases (`make views-one` for one): GDS, LEF, netlist, SS and FF Liberty and SPEF, each mode's SDC and the pin order file; it fails where a revision's final database is missing |
| `make check-xprop-synth` | the four-state check on the synthesized netlist |
| `make model` | the Murphi models (both revisions) and the cycle model, outside CI |

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, `jq`, Python 3, and for `make model` `rumur` from Debian. `build/` is a link to a folder outside the checkout; CI starts with an empty one.
