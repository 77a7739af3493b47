# Salmon-TSU

Salmon-TSU is the task scheduling unit of one 16-core cluster of a many-core processor. It takes task descriptors in program order, renames every written operand to a fresh version so that tasks wait only on true dependences, holds each task until the versions it reads are written, and offers ready tasks to the cluster dispatcher over a credit link. It is built flat in ASAP7 for 850 MHz with 22 SRAM macros (eight map ways and four version state banks of 256x64, ten task table columns of 256x32) and a 32-bit AHB-Lite register port at 500 MHz. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review record in `doc/design_review.rst`, and the notes for chip integration in `doc/integration.rst`.

![Placed TSU](runs/place_11.png)

The picture is place-11, the placed design of the second RTL freeze (the flow's own placement image scaled to 400 pixels with ImageMagick, `runs/placement_6.rst`).

**Status: not signed off.** The RTL took the throughput change and is frozen again at commit 4245d6c. That RTL has been synthesized, placed, given its clock tree and globally routed in clean clones (synth-15, place-11, cts-10, grt-9), but it has not yet been detailed-routed, so it has no routed database, GDS or whole sign-off run. The last whole sign-off, signoff-3 (SIGNOFF OPEN, 23 checks passed), judged the routed design of the first freeze (RTL 01e346c) and is kept below where a target has no newer figure. Every row names its run, and `runs/runs.csv` names each run's commit. The figures below are those of commit 4245d6c's RTL and of the flow as committed here, unless a row says otherwise.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns (850 MHz); after placement no worse than -0.059 ns | +0.011 ns after placement (TNS 0); +0.113 ns after the repair at global route. Routed figure of the first freeze: -0.019 ns on 22 endpoints | place-11, grt-9; signoff-3 |
| hold, 8 ps uncertainty | no negative slack | met with 10 ps of margin at global route (400 hold buffers there, 1,271 in the tree stage). Routed figure of the first freeze: -0.0017 ns at FF on 6 endpoints | grt-9; signoff-3 |
| sustained rate, reference mix | at least 425.0 M tasks/s | 425.17 M tasks/s, no margin: it is the intake's maximum at one descriptor every two cycles | bench workload on 4245d6c's RTL |
| intake to dispatch, no contention | at most 10 cycles | 10 | bench latency |
| completion to dependent's dispatch | at most 9 cycles | 9 | bench latency |
| cells | about 50,000 in the requirements, an estimate; planned 140,000 (the first synthesis at `VERSIONS` 768), at most 1.5 times that synthesized | 142,710 synthesized; synthesis of one RTL scatters by up to about 3,000 cells | synth-15 |
| die area | at most 62,000 um2, outline at 52% and 1.6:1 | 197.0 x 313.2 um, 61,698 um2 (core 192.7 x 308.9 um) | place-11's floorplan |
| SLVT share | at most 35% of cells | 14.6% after placement | place-11 |
| clock skew and insertion delay, registers and macro clock pins | 80 ps and 350 ps at SS and FF | at global route: 87.1 / 446.1 ps at SS and 75.5 / 340.8 ps at FF with the clock tree of `flow/clock_tree.tcl`, so FF meets both and SS misses both; insertion at SS is open after four constructions | grt-9 (`runs/clock_tree_4.rst`) |
| clock slew | at most 60 ps at TT | not measured on the new tree's routed design; 0 pins over at global route on place-6 with the same tree; 198 pins over on the first freeze's routed design with the stock tree | grt-4; signoff-3 |
| signal slew | at most 0.32 ns | routed figure of the first freeze: 9 pins over at SS, worst 0.338 ns | signoff-3 |
| congestion | routable, no overflow | no overflow at global route, 33.6% of resources | grt-9 |
| DRC, LVS, antennas, routing | no marker, no open or short | first freeze only: no marker beyond the rules stock blocks break, no open or short | signoff-3 |
| port budgets, constraints | every port budgeted in both modes | sign-off's `sdc` check 21 of 21 on place-11 (`--early`), with the scan ports at half a cycle in functional mode | place-11 (`runs/constraints_1.rst`) |
| line and branch coverage, mutants | 90%, mutant bars | coverage passed; mutants 29 of 30 (20 of 20 in control logic), one survivor listed below | coverage and mutants at 534ca62 |
| scan | sixteen chains, 15 on clk and 1 on hclk | 23,739 scan flops, no plain flop, chains stitched in the tree stage; shift simulation not run on the new RTL's netlists | place-11 plan check, cts-10 |
| four-state check | no unknown control output after reset | passes on the synthesized netlists of synth-14 and synth-15; the final netlist of the new RTL does not exist yet (the first freeze's failed) | own check |
| static IR drop, power | 3% per rail | first freeze only: 1.44% on VDD and 1.82% on VSS, 143 mW | signoff-3 |
| sign-off | SIGNOFF PASS | not run on the new RTL; the first freeze's signoff-3 was SIGNOFF OPEN | signoff-3 |

## Closed and open

Closed:

- the throughput change: a 16-row VST row buffer that writes new rows back last, row reads that bypass it, both release operations of a plain write in one lane slot, and retire credits with the consumer capacity check in map M1 (`runs/throughput_1.rst`). The cycle model shows 0.5 tasks per cycle with no lost cycle for exactly this set, and the bench reaches 425.17 M tasks/s;
- the four-state check's cause: the release drain entries' op valid bits are reset, and no control output is unknown on the synthesized netlists (`runs/xprop_2.rst`);
- model finding M1 and the lane pick probe: the VST bank asserts that no version is freed while a walk or retire row read of it is queued, and `STATUS.IDLE` waits for the banks' release work (`runs/weaknesses_1.rst`);
- the Murphi models with the bypass and the paired release (all 17 variants as expected, `runs/model_2.rst`), a second review of the change with no failing case (`runs/review_2.rst`), and bench cases for every mutant survivor but one (`runs/mutants_2.rst`);
- the RTL's second freeze at 4245d6c, met setup after placement, and met setup and hold at global route with no overflow;
- scan port budgets in functional mode (sign-off's `sdc` check);
- a clock tree built by our own script, which meets skew and insertion at FF at global route (skew at SS 87.1 ps against 80);
- hand-off views of one database by `make views`, the cluster pin order file that the pin placement reads, and the integration notes (`runs/views_1.rst`).

Open (each stands in `signoff/pending` with its figure where sign-off or our own checks judge it):

- the new RTL is not detailed-routed, so slack, slew, clock slew, DRC, LVS, IR drop and the whole sign-off stand as the first freeze left them in signoff-3, and the four-state and scan shift checks of its final netlist have not run;
- the clock tree at SS: 446.1 ps of insertion against 350 and 87.1 ps of skew against 80 at global route (grt-9), after four constructions; insertion is limited by the 490 um from the north-east clock pin to the farthest registers (`runs/clock_tree_4.rst`);
- the ECO stage's routed repair of hold, slew and setup (`TSU_ECO_ROUTE=1`) has not yet finished a detailed route within 18 GB; the default stays the threshold swaps (`runs/eco_2.rst`);
- revision B: its ECO stage patches revision A's `6_final.odb` with 124 cells (112 added against 150, none moved), and signoff's equiv, rtl, gatesim, frozen and goals pass on the placed database (eco-b-2), but the detailed route of the touched nets passed the 12 GB share and was stopped, so revision B has no routed database or GDS (`runs/eco_b_2.rst`). Review case R3 is back in both revisions' review runs, and the review of the patch found no failing case but leaves two text rows and one cost row open (RB3, RB10 and RB8 in the design review, `runs/revb_tests_1.rst`);
- mutant 19 (`STATUS.IDLE` without the banks' release work) survives, because the pool is full within 36 cycles of the mutant's `STATUS.IDLE`, inside the 64 cycles that the interface allows;
- review rows V5 to V8: `STATUS.IDLE` can rise a cycle before a queued predecessor release and during a retirement's map clear, fresh rows still reach the macro in steady state, the read stage's hold is untested, and one sentence of the specification is loose;
- the tree stage's setup repair spends its iterations on the scan chains' unbuffered end nets, which only the global route stage buffers;
- synthesis of one RTL scatters by up to about 3,000 cells between runs, with no cause found;
- the cell count stays far above the requirements' estimate of about 50,000.

The design is flat, so there is no flat timing across levels to judge.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, runs the bench, coverage, the mutants, then the flow through placement with its checks and `signoff run --early` |
| `make bench`, `make coverage`, `make mutants` | those sign-off checks alone |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow stages into `build/flow`; each stage reruns only when the content of its inputs changes. `make eco` repairs the last setup and hold misses on the routed database by threshold swaps, which keep every wire; with `TSU_ECO_ROUTE=1` it also sizes and buffers and reroutes the touched nets, which has not yet finished |
| `make flow-check` | the tools' own checks on the placed design, `signoff run --early`, and the floorplan and scan targets |
| `make signoff` | the flow to GDS, then `signoff run signoff/tsu.toml --record` in both modes, which writes `runs/signoff.csv`, and our own checks (`make own-checks`: scan shift simulation, four-state X check, clock skew and insertion, SLVT share, utilization) |
| `make eco-b` | revision B: patches a copy of the RTL (`eco/revb.patch`), synthesizes it, finds the patch and applies it to revision A's `6_final.odb` as the flow variant `revb`; `make revb-bench` runs its bench. The stage stops in its detailed route (`runs/eco_b_2.rst`) |
| `make views` | the hand-off views of a final database: GDS, LEF, netlist, SS and FF Liberty and SPEF, each mode's SDC and the pin order file |
| `make check-xprop-synth` | the four-state check on the synthesized netlist |
| `make model` | the Murphi models (both revisions) and the cycle model, outside CI |

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, `jq`, Python 3, and for `make model` `rumur` from Debian. `build/` is a link to a folder outside the checkout; CI starts with an empty one.
