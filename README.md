# Salmon-TSU

Salmon-TSU is the task scheduling unit of one 16-core cluster of a many-core processor. It takes task descriptors in program order, renames every written operand to a fresh version so that tasks wait only on true dependences, holds each task until the versions it reads are written, and offers ready tasks to the cluster dispatcher over a credit link. It is built flat in ASAP7 for 850 MHz with 22 SRAM macros (eight map ways and four version state banks of 256x64, ten task table columns of 256x32) and a 32-bit AHB-Lite register port at 500 MHz. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the review record in `doc/design_review.rst`.

![Routed TSU](runs/final.png)

The picture is the routed design of run route-2 after its ECO (eco-4), the flow's own final routing image scaled to 400 pixels with ImageMagick.

**Status: not signed off, SIGNOFF OPEN.** The RTL is frozen at commit 01e346c. Its second whole pass (runs cts-4 to signoff-3 in `runs/routing_2.rst`) was built from the placed database of place-6 with the flow of 3305fb4 in a clean clone, and signoff-2 and signoff-3 are whole `signoff run`s in both modes on its GDS, with our own checks beside them. signoff-3 ran at c452347, on the same database as signoff-2 with the pending list brought up to date, and ended in SIGNOFF OPEN: 23 checks passed, and slack, clocks, electrical, sdc and goals are open, each miss in `signoff/pending` with its figure. The figures below come from that pass unless a row names another run; `runs/runs.csv` names each run's commit.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns (850 MHz); after placement WNS no worse than -0.059 ns | -0.045 ns after placement; -0.012 ns after the tree; +0.022 ns at global route; -0.019 ns routed, 22 endpoints (met at TT and FF) | place-6, cts-4, grt-3, signoff-2 |
| hold, 8 ps uncertainty | no negative slack | -0.0017 ns at FF on 6 endpoints (scan links into VST status flops); met at SS and TT | signoff-2 |
| sustained rate, reference mix | at least 425.0 M tasks/s | 359.18 M tasks/s | bench workload (01e346c) |
| intake to dispatch, no contention | at most 10 cycles | 10 | bench latency (01e346c) |
| completion to dependent's dispatch | at most 9 cycles | 9 | bench latency (01e346c) |
| cells | about 50,000 (limit 100,000 planned, 150,000 synthesized) | 136,894 synthesized at `VERSIONS` 768; 145,246 routed | synth-6, eco-4 |
| SLVT share | at most 35% of cells | 13.9% routed | own check on signoff-2's database |
| outline | 1.6:1 at 52% starting utilization | 188.8 x 302.4 um core, 52.1% at the start, 57.8% routed | own check on signoff-2's database |
| clock skew and insertion delay, registers and macro clock pins | 80 ps, 350 ps | 172.1 ps and 612.3 ps at SS, 127.8 ps and 403.8 ps at FF (routed, extracted) | own check on signoff-2's database |
| clock slew | at most 60 ps at TT | 134.65 ps on 198 of 21,790 clock pins | signoff-2 |
| signal slew | at most 0.32 ns | 9 pins over at SS, worst 0.338 ns; met at FF | signoff-2 |
| congestion and routing | routable, no router marker | global route without overflow at 33.5% of resources; detailed route ended with no marker; no open, short or rule violation in the routed database | grt-3, route-2, signoff-2 |
| DRC and LVS | no marker, no open or short | no marker outside the rules that stock blocks break too (124 of 620 windows); every net traced with no open or short, every database wire in the GDS | signoff-2 |
| line and branch coverage | 90% | passed | signoff-2 |
| bench, gate-level bench and mutants | every run passes, mutant bars | 16 of 16 runs on the RTL, every run on both netlists, mutants passed | signoff-2 |
| scan | sixteen chains, 15 on clk and 1 on hclk, none ending on a synchronizer's first stage | 15 chains of 1,439 to 1,465 flops and one of 55, 21,786 flops, every chain flushed in simulation of the final netlist | cts-4, own check on signoff-2's netlist |
| four-state check of the final netlist | no unknown control output after reset | `in_ready` and `dsp_valid` unknown (`runs/xprop_1.rst`); no unknown on the synthesized and placed netlists with the drain reset of 41e1c8e (`runs/xprop_2.rst`), final netlist not rebuilt | own check on signoff-2's netlist and on synth-8's and place-8's |
| static IR drop | 3% per rail | 1.44% on VDD and 1.82% on VSS, fed at the M9 block pins, on the workload's activity with 3 mW and 2 mW per macro | signoff-2 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 23 checks passed; slack, clocks, electrical, sdc and goals open | signoff-3 |

## Closed and open

Closed:

- the full-size RTL of every unit at `VERSIONS` 768, frozen at 01e346c;
- the bench (twelve runs, about 15 s) with coverage and mutants in CI, and the bench passing on the synthesized and final netlists;
- the Murphi message and pipeline models and the cycle model, run by `make model`, with their results in the specification;
- intake and wake latency;
- setup after placement on the frozen RTL, and setup and hold met at global route;
- the flow from synthesis to GDS with our own hooks: outline from synthesis, macro columns, pins by edge, power grid up to M9, scan flop swap, spare cells, scan chains stitched leaf by leaf after the tree, macros hung on the register tree, a trunk rule of double spacing, the SDC read again after the tree, repair at SS and FF with a hold margin, and an ECO stage on the routed database that keeps every wire and patch;
- detailed routing with no marker, and routing, DRC, LVS, parasitics, gate-level simulation, rtl and structure on the routed design (signoff-3);
- equivalence of the final netlist with the synthesized one and with the RTL, clock-domain crossings, the power grid, placement and macros, power and IR drop on the workload's activity, corners, structure;
- scan shift through every chain of the final netlist, the SLVT share and the starting utilization;
- model finding M1 in the RTL: a read-write's new version is freed with its row read queued, which is safe because its row stays in place, and the VST bank asserts the facts this rests on (`runs/weaknesses_1.rst`).

Open (each is in `signoff/pending` with its figure):

- setup at SS: 19 ps short on 22 endpoints of the map banks' output queue (signoff-2). The ECO's swaps were still finding cells in their last round;
- hold at FF: 1.7 ps short on 6 shift paths into VST status flops (signoff-2). No cell on them can take a slower flavor with 25 ps of setup to spare, and the ECO stage inserts no delay cells;
- signal slew: 9 pins over 0.32 ns at SS, against 52 in signoff-1;
- the clock tree: 172 ps of skew and 612 ps of insertion at SS against 80 and 350, and 198 clock pins over the 60 ps slew at TT. Tree-only experiments (`runs/clock_tree_2.rst`) came no nearer than 131 ps and 625 ps on placement parasitics;
- sdc: the constraints give the scan ports no budget in functional mode, and sign-off wants a positive one. The fix is in the constraints, which synthesis reads, so it waits for the next rebuild from synthesis;
- the sustained rate: 359 M tasks/s against 425. The VST row pipeline binds: about 8% of row reads hit the row buffer and each miss costs a cycle at the head of the macro op FIFO;
- the cell count: 136,894 against about 50,000. Half of it is the version status flops and their two read ports;
- the four-state X check of the final netlist fails on `in_ready` and `dsp_valid` (`runs/xprop_1.rst`). The unknowns start at the unreset op valid bits of the release drain entries, whose X meets again on paths that cancel. With those bits reset (41e1c8e) the check passes on the synthesized and placed netlists (`runs/xprop_2.rst`), and the final netlist waits for the next rebuild;
- revision B (the functional ECO) is not built.
- the four-state X check of the final netlist fails on `in_ready` and `dsp_valid`. The unknowns come from unreset data registers whose X meets again on paths that cancel (`runs/xprop_1.rst`), and random power-up runs of the netlist and the RTL agree on every output;
- a weakness found by the Murphi model and not checked in the RTL: a read-write's new version freed while its row read is still queued (doc/design_review.rst, M1);
- a weakness found by a probe: with the lane pick gated on room in all four map banks at once, the stream run lost two versions (doc/spec.rst, Model results);
- revision B (the functional ECO): the RTL patch, its bench and the ECO stage are in place, and its bench passes on the patched RTL; the patch found for the database has 736 cells against 150, and its routing has not finished (`runs/revb_1.rst`).

`STATUS.IDLE` now also waits for the VST banks' release work, because retirements skipped for want of a credit left `POOL_FREE` short for up to 384 cycles after it (review case S1, `runs/weaknesses_1.rst`). This RTL change (0d84877) comes after the freeze and has not been through synthesis or the flow, so the netlists and the routed database above are still of 01e346c.

The design is flat, so there is no flat timing across levels to judge.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, runs the bench, coverage, the mutants, then the flow through placement with its checks and `signoff run --early` |
| `make bench`, `make coverage`, `make mutants` | those sign-off checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages into `build/flow`; each stage reruns only when the content of its inputs changes. `make eco` repairs the last setup and hold misses on the routed database by threshold swaps, which keep every wire |
| `make flow-check` | the tools' own checks on the placed design, `signoff run --early`, and the floorplan and scan targets |
| `make signoff` | the flow to GDS, then `signoff run signoff/tsu.toml --record` in both modes, which writes `runs/signoff.csv`, and our own checks (`make own-checks`: scan shift simulation, four-state X check, clock skew and insertion, SLVT share, utilization) |
| `make eco-b` | revision B: patches a copy of the RTL (`eco/revb.patch`), synthesizes it, finds the patch and applies it to revision A's `6_final.odb` as the flow variant `revb`; `make revb-bench` runs its bench |
| `make model` | the Murphi models (both revisions) and the cycle model, outside CI |

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, `jq`, Python 3, and for `make model` `rumur` from Debian. `build/` is a link to a folder outside the checkout; CI starts with an empty one.
