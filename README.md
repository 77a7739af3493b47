# Salmon-TSU

Salmon-TSU is the task scheduling unit of one 16-core cluster of a many-core processor. It takes task descriptors in program order, renames every written operand to a fresh version so that tasks wait only on true dependences, holds each task until the versions it reads are written, and offers ready tasks to the cluster dispatcher over a credit link. It is built flat in ASAP7 for 850 MHz with 22 SRAM macros (eight map ways and four version state banks of 256x64, ten task table columns of 256x32) and a 32-bit AHB-Lite register port at 500 MHz. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review record in `doc/design_review.rst`, and the notes for chip integration in `doc/integration.rst`.

![Routed TSU](runs/route_23.png)

The picture is revision A's final database of signoff-23 (`6_final.odb` of final-7), drawn by `flow/final_image.tcl` without its supply grid and fill, and scaled to 400 pixels wide with 64 colours by ImageMagick.

**Status: not signed off.** The current RTL (dace334) with the clock tree of bc9ff4f, which splits clock groups at the macros, is being laid out by one `make signoff TSU_CORES=12 JOBS=8` in a clean clone of bc9ff4f (signoff-24, `runs/signoff_24.rst`). At this commit revision A has been routed with no router violation (route-13) and is in the ECO stage, whose threshold swaps met setup at SS and whose window route of 316 nets was clean and spliced; the spliced database read -0.001 ns at SS and 11 slew misses, so its swaps after the splice, the rail repair and GDS, its sign-off run, our own checks in the command and all of revision B are still to come. On route-13's database with the ECO stage's extraction, no register or macro clock pin reads over 46.12 ps at TT (final-7 had three at 76.15 ps, which failed sign-off's `clocks` check), but our clock checks fail: insertion at SS is 354.7 ps against 350, and 20 of 25,915 tree pins read over 60 ps, worst 95.76 ps. The other layout figures below are those of signoff-23, the same command on 86ac5bb with the previous tree script and the same placement: its revision A reached GDS (final-7) and its sign-off run gave SIGNOFF FAIL on `clocks` alone, setup at SS +0.000341 ns, hold +0.005244 ns, 148.53 mW; it stopped in its first own check when its session ended, so revision B was not built on it (`runs/signoff_23.rst`). Rows older than signoff-23 name the previous RTL's layout (fc657ca, final-6, put together by hand from signoff-20's build and later scripts, `runs/signoff_20.rst`). The RTL figures are of dace334, and each row names its run. Release 1.0 is not signed off.

The current RTL mends six faults of the earlier one, and the constraints, the flow and our own checks restore three checks that were weaker than the specification:

- in_ready, cpl_ready and dsp_valid are cleared asynchronously by the core reset, so none of them is high at the first clk edge after rst_n falls (`runs/reset_ports_1.rst`);
- an AHB transfer in flight when rst_n falls is held with hreadyout low through the core reset by a copy of the core reset in hclk, and is then carried out (`runs/reset_ports_1.rst`);
- dispatch fetches the task ID of the slot that wake counted down at the last edge, and wake counts two events of one slot in one cycle, so every dependent is offered 9 cycles after its last input's completion (`runs/wake_latency_1.rst`);
- the release port reads a walk's row from the VST macro in the cycle that it queues the walk into an empty FIFO, so the walk finishes at the head whether its row is in the row buffer or not, and the 9 cycles hold whatever rows the buffer holds (`runs/wake_latency_2.rst`);
- the release lanes send a completion's writes before its reads, so a producer's reads never hold back the walk of the version that a dependent waits on, and the dependent of a producer that reads is offered in 9 cycles as well (`runs/wake_latency_3.rst`);
- a VST bank puts a new version's fresh row into its row buffer beside the head operation instead of queuing it at the macro, a push reads the macro only after its lookup missed, and fresh rows go back last, so the written-once reference pattern sustains 425.17 M tasks/s (`runs/throughput_3.rst`, `runs/area_1.rst`);
- the macros' setup and hold checks carry the 10% derate (55 ps of hold), the outline counts the scan swap, so placement starts at 52%, and scan_en is timed in shift mode (`runs/checks_2.rst`).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns (850 MHz); after placement no worse than -0.059 ns | +0.000341 ns at SS by sign-off's extraction (slack, 48 of 48 items); +0.0003 ns by the flow's extraction after the ECO stage; -0.024 ns after placement | signoff-23; eco-19; place-24 |
| hold, 8 ps uncertainty | no negative slack | +0.005244 ns by sign-off's extraction; +0.0052 ns at FF by the flow's extraction | signoff-23; eco-19 |
| sustained rate, reference mix | at least 425.0 M tasks/s on both patterns | 425.17 M tasks/s in both halves of the workload run and in the stream run, on revisions A and B; every window of seeds 1 to 200 of the core run times at 425.17, at 768 versions with 8 credits and at 1,024 versions with 15 credits (seeds 201 to 1000 at 425.17 on fc657ca's logic); a run below 425.0 fails | bench and revision B bench at dace334; rate draws on dace334 (`runs/wake_latency_3.rst`) and on fc657ca's logic (`runs/throughput_4.rst`) |
| intake to dispatch, no contention | at most 10 cycles | 10 | bench at dace334 |
| completion to dependent's dispatch | at most 9 cycles | 9, in every latency case, producers that read and the producer's row pushed out of the row buffer included; also at 1,024 versions and 15 credits | bench at dace334 |
| cells | about 50,000 in the requirements, an estimate; planned 140,000, at most 1.5 times that synthesized | 150,560 synthesized, 149,159 after placement, 153,831 in the final database (without fill, taps and macros) | synth-28, place-24, eco-19 |
| die area | at most 67,000 um2, outline at 52% with the scan flops and 1.6:1 | core 200.448 x 319.680 um, die 204.768 x 324.000 um, 66,345 um2 | place-22 |
| starting utilization | 52% | 52.1% on signoff-20's floorplan database, 53.9% in its final database | own check on final-6 |
| SLVT share | at most 35% of cells | 15.9% (24,205 of 152,154 cells) | own check on final-6 |
| clock skew and insertion delay, registers and macro clock pins | 80 ps and 350 ps at SS and FF | **SS insertion 354.7 ps** and skew 63.8 ps; FF 261.9 ps and 53.9 ps (final-7, previous tree: SS 347.5 ps and 55.2 ps) | own check on route-13 with the ECO stage's extraction, by hand (pending row `clock_tree`); final-7 |
| clock slew | at most 60 ps at TT on every clock pin | **20 of 25,915 clock pins over 60 ps**, worst 95.76 ps at a cluster buffer input; every register and macro clock pin at 46.12 ps or less (final-7: 22 of 26,085, worst 100.85 ps, three register clock pins at 76.15 ps that fail sign-off's clocks check) | own check on route-13 with the ECO stage's extraction, by hand (pending row `clock_slew`); final-7 and signoff-23 |
| congestion | routable, no overflow | no overflow at global route (33.02% of resources); 0 router violations at the end of detailed routing; the ECO stage's window route 0 | grt-24, route-12, eco-19 |
| signal slew | at most 0.32 ns | no pin over the limit (electrical, 13 of 13 items); the ECO stage's second round buffered 14 clock-gate SE pins that reached 0.3608 ns after its first | signoff-20b |
| DRC, LVS, IR drop | no class of error beyond a stock block's; 3% static drop | DRC and LVS pass (LVS traces metal and vias to the cells' pins, as ASAP7 has no LVS deck); static drop 1.65% on VSS and 2.01% on VDD after the supply rail repair (13 rail stretches: 5 strap joins, 93 stitches) | signoff-23; final-7 |
| macro setup and hold checks | derated by 10%, 55 ps of hold | derated by `-cell_check` at 1.10; macros 11 of 11 items pass | signoff-20b (`runs/checks_2.rst`) |
| four-state check, scan shift | no unknown control output after reset; every chain flushed | both pass on final-6's netlist (697 clk and 402 hclk cycles; 16 chains, 23,787 flops) | own checks on final-6 |
| line and branch coverage, mutants, assertions | 90%, mutant bars | lines 100% (1,731), branches 100% (553); mutants 100% (30 of 30), control 100% (20 of 20); the RTL's assertions hold in all twelve runs | coverage, mutants and `make check-assertions` at dace334 |
| sign-off | SIGNOFF PASS | not yet run on signoff-24; signoff-23's revision A: **SIGNOFF FAIL**, 26 checks passed and `clocks` failed (14 of 16 items; three register clock pins at 76.15 ps at TT), 148.53 mW at TT on the workload; revision B of the current RTL not yet built | signoff-23 |

## Closed and open

Closed:

- the core reset at the cluster ports and the AHB transfer held through it (`runs/reset_ports_1.rst`), and the 9-cycle wake latency for every dependent, whether or not it was the last task loaded (`runs/wake_latency_1.rst`) and whatever rows the VST row buffer holds (`runs/wake_latency_2.rst`), each with a run that fails on the unmended RTL;
- the clock groups that reached round a macro: the tree script splits every gate copy, leaf group and cluster at a macro that lies between its pins (bc9ff4f). On the same placement it leaves 1 of 2,064 such nets across a macro where the previous script left 42, and on signoff-24's routed database no register or macro clock pin reads over 46.12 ps at TT, where final-7 had three at 76.15 ps (`runs/clock_tree_7.rst`, `runs/signoff_24.rst`);
- the 9-cycle wake latency behind a producer that reads: the release lanes send a completion's writes first, and the latency run's new producers that read fail on the previous lane order (10 and 11 cycles) and pass on dace334, at both configurations (`runs/wake_latency_3.rst`);
- the sustained rate on the written-once pattern: 425.17 M tasks/s in every window of seeds 1 to 1000 of the core run times at 768 versions with 8 credits and of seeds 1 to 200 at 1,024 versions with 15 credits, on fc657ca's logic (`runs/throughput_4.rst`). The early walk read's first form (0d88bb0) read 424.91 on seed 161, which fc657ca mends. The mend's first form took the die to 67,210 um2; its row buffer entries were then split so that the outline stays under the cap (`runs/area_1.rst`);
- mutant 93, which only costs rate, is caught by read-write chains in each VST bank with an intake bound derived from the specification, in place of the stream run's draw of core run times (`runs/mutants_6.rst`);
- the RTL's assertions, which sign-off's bench never evaluated, run in `make check-assertions` and in CI;
- the macro check derate, the outline with the scan swap and the timing of scan_en in shift mode (`runs/checks_2.rst`), with the reset pins' crossing entries for shift mode that sign-off needs since scan_en is free there (4a07644);
- the ECO stage: swap rounds ahead of the routed repair end after two single-cell rounds (a436747), the swap sessions after a splice mend slew misses by threshold swaps (c139596), and a second routed repair round buffers the far loads of a rerouted wire whose slew no swap can mend (f406a1f, 0f96540, `runs/signoff_20.rst`);
- the static IR drop on VSS: the last VSS rail below each macro row lay on the halo's edge, where pdngen had trimmed the M5 straps one rail short, so beside each VST bank up to 23 um of rail was fed from one end (4.05% at its far end in signoff-20). The flow now joins such rails to the grid after the ECO stage (`flow/pdn_repair.py`: strap joins and M3 stitches on free tracks), and our own checks `pdn_rails` and `pdn_drc` check the rails' reach and run the kit's DRC deck on the repaired windows before and after; signoff-20b reads 1.67% on VSS (`runs/signoff_20.rst`);
- revision B on the current layout: the patch finder builds a signal that synthesis folded into a complex cell from two or three nets whose AND gives it exactly (dd85202), since on signoff-20's database it stopped on bank 2's release yield; the ECO stage on final-6 (eco-b-18) met setup after three swap sessions and signoff-21b passed, and its views (views-7) pass their checks (`runs/revb_2.rst`).

Open (each stands in `signoff/pending` with its figure where sign-off or our own checks judge it):

- clock insertion and slew inside the tree (pending rows `clock_tree` and `clock_slew`): on signoff-24's routed database (route-13, the ECO stage's extraction, read by hand before the command's own checks) insertion at SS is 354.7 ps against 350, and 20 of 25,915 tree pins read over 60 ps at TT, worst 95.76 ps. The previous figures to meet were 369.1 ps and 19 pins with none over 100.46 ps, so insertion and the worst pin meet them and the count misses by one. The latest register at SS hangs below `clk_branch_0_0_3_net`, which with `clk_branch_0_1_3_net` holds 10 of the 20 pins: each drives cluster buffers on both sides of a macro column (beside map bank 1, six loads at 72.16 to 95.76 ps, and beside the task table, four loads at 64.88 to 80.28 ps), and six are the intake's head and tail gates and their copies (66.73 to 72.00 ps). The branch levels above the clusters are split in equal groups that do not see the macros (`runs/clock_tree_7.rst`);
- the supply rail repair runs after routing, in place on the routed database; the floorplan's grid still trims the straps short of those rails, and the repair's strap joins copy the grid's via stacks, which break the kit deck's via-width rules V2.M3.AUX.2 and V4.M5.AUX.2 as the grid's own stacks do at every crossing;
- revision B of the current RTL: signoff-23 stopped before revision B's ECO stage, and signoff-24 goes on into it after revision A's sign-off and own checks. On the previous layout revision B met setup at SS by 0.174 ps only (signoff-21b);
- an hclk edge that samples `done` inside the window in which rst_n falls: the flops that take it can resolve differently, and no test covers it (`runs/reset_ports_1.rst`);
- the rate has no margin in cycles: every draw holds one task every two cycles exactly, and any lost cycle in a 4,096-task window after the fourth reads under 425.0;
- the cell count stays far above the requirements' estimate of about 50,000.

## Use

| `bash .ci/run` | the test command: installs what it uses, runs the bench, coverage, the mutants and the RTL's assertions, then the flow through placement with its checks and `signoff run --early` |
| `make bench`, `make coverage`, `make mutants` | those sign-off checks alone |
| `make check-assertions` | the bench's twelve runs built with Verilator's `--assert`, since sign-off builds its bench without it and so never evaluates the RTL's assertions (our own check) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages into `build/flow`; each stage reruns only when the content of its inputs changes. `make eco` repairs the last setup and hold misses on the routed database by threshold swaps, which keep every wire; by default (`TSU_ECO_ROUTE=1`) it then repairs slew, setup and hold by sizing and buffering on the extraction, routes the touched nets and the nets over the changed cells in a window copy and splices them back, and runs that routed repair once more on the spliced database when the swaps after the splice leave slew misses; `TSU_ECO_ROUTE=0` leaves the swaps alone. Last, it joins every supply rail that lies more than 8.1 um from a grid connection to the straps or to the next rail of its net (`flow/pdn_repair.py`, report `5_5_pdn_repair.txt`) and fails if one stays |
| `make flow-check` | the tools' own checks on the placed design, `signoff run --early`, and the floorplan and scan targets |
| `make signoff` | the flow to GDS, with revision B's synthesis beside it (log `build/revb_synth.log`), then `signoff run signoff/tsu.toml --record` in both modes, which writes `runs/signoff.csv`, and our own checks (`make own-checks`: scan shift simulation, four-state X check, clock skew and insertion, clock slew at TT on every pin of the clock trees, SLVT share, utilization, the supply rails' reach and the kit's DRC deck on the supply rail repair's windows before and after it); after them `make eco-b` (log `build/eco_b.log`), then `signoff run signoff/tsu_revb.toml --record` and the same own checks on revision B. On signoff-24's machine the same stages took about twice as long (synthesis 13 min, placement 35 min, detailed route 1 h 58 min, `runs/signoff_24.rst`). In signoff-23 (12 threads) revision A took 2 h 45 min to its GDS: 7 min synthesis, 16 min floorplan and placement, 6 min clock tree, 26 min global route, 53 min detailed route, 49 min for the ECO stage (one round) and 8 min for the rail repair, fill and GDS; its sign-off run takes about 40 min and our own checks 9 min beside it. Revision B's part has not yet run in one command: in eco-b-18 its ECO stage reached the spliced database's extraction in 35 min, its three swap sessions took 43 min, the rail repair, finish and GDS 13 min, and its sign-off 47 min (signoff-21b), so the whole command takes about 7 hours. It needs the machine's memory to itself: detailed routing peaks at 28.6 GB, each window route of the ECO stages at 22 to 25 GB, and sign-off's run holds about 11 GB in its main process and about 10 GB in each routing tile |
| `make signoff-b` | revision B's ECO stage and sign-off alone, on the revision A database of the build folder |
| `make eco-b` | revision B: patches a copy of the RTL (`eco/revb.patch`), synthesizes it, finds the patch (`flow/eco_patch.py`: SLVT cells, the hold as the old hold or a full free FIFO, the new free from the status data; `TSU_FREE_COPY_CELLS` copies revision B's free decision from the resynthesized netlist where it takes that many cells, 0 by default) and applies it to revision A's `6_final.odb` as the flow variant `revb` (`flow/eco_b.tcl`: each new cell at the centre of its nets' pins and sized for its loads, spares taken within 40 um), routes the touched nets in a window copy (retried up to six times after a DRT-1231 stop on an untouched net) and splices them back, extracts, swaps thresholds where the rerouted nets cost setup (sessions of 8 rounds, at most `REVB_SWAP_SESSIONS` = 3), then fills and writes GDS, at `REVB_CORES` threads (the flow's count by default); `make revb-bench` runs its bench. The window route stops after 12 router passes (`TSU_ECO_ROUTE_PASSES`, `runs/signoff_9.rst`) |
| `make views` | the hand-off views of both revisions' final databases (`make views-one` for one): GDS, LEF, netlist, SS and FF Liberty and SPEF, each mode's SDC and the pin order file; it fails where a revision's final database is missing |
| `make check-xprop-synth` | the four-state check on the synthesized netlist |
| `make model` | the Murphi models (both revisions) and the cycle model, outside CI |

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, `jq`, Python 3, and for `make model` `rumur` from Debian. `build/` is a link to a folder outside the checkout; CI starts with an empty one.

## Release 1.0

Release 1.0 is the commit named here, with the tag `v1.0`. It holds the RTL from before the mends of the reset, wake latency and rate faults. It is **not signed off**: revision A is (signoff-14, SIGNOFF PASS), and revision B misses setup at SS by 0.127 ns on 410 endpoints (signoff-15, pending row `tsu_revb:slack`), with its sign-off's `sdc` failure fixed in the configuration since. Our own checks miss clock insertion at SS (369.1 ps against 350) and clock slew inside the tree (19 pins) on both revisions. `signoff run --release` was not run, since revision B has a miss. Its views and revision A's are built by `make views` and are not in the repository.

Release 1.0: commit 859b008 (tag `v1.0`).
