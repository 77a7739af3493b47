# Salmon-TSU

Salmon-TSU is the task scheduling unit of one 16-core cluster of a many-core processor. It takes task descriptors in program order, renames every written operand to a fresh version so that tasks wait only on true dependences, holds each task until the versions it reads are written, and offers ready tasks to the cluster dispatcher over a credit link. It is built flat in ASAP7 for 850 MHz with 22 SRAM macros (eight map ways and four version state banks of 256x64, ten task table columns of 256x32) and a 32-bit AHB-Lite register port at 500 MHz. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the review record in `doc/design_review.rst`.

![Placed TSU](runs/place.png)

The picture is the placed design of run `place-4` (west: the map ways, centre: the version state banks, east: the two table columns).

**Status: not signed off.** The RTL, bench, models, constraints and flow are complete through global and detailed placement. Clock tree, routing, GDS and a whole sign-off run have not been done. RTL freeze has not been declared. The figures below come from commits 3fc1be5 (synthesis and placement, run place-4) and a11a0d5 (bench and mutants, `signoff run --only lock,design,bench,mutants`, whose RTL is that of 3fc1be5) unless the run says otherwise.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.176 ns (850 MHz), WNS no worse than -0.059 ns after placement | WNS -0.132 ns, TNS -6.0 ns after placement, ideal clocks | place-4 (3fc1be5) |
| hold at FF, 8 ps uncertainty | no negative slack | -0.008 ns after placement, ideal clocks; hold repair follows the clock tree, not built | place-4 |
| sustained rate, reference mix | at least 425.0 M tasks/s | 359.18 M tasks/s (365.02 with addresses written once) | bench workload and stream (a11a0d5) |
| intake to dispatch, no contention | at most 10 cycles | 10 | bench latency (a11a0d5) |
| completion to dependent's dispatch | at most 9 cycles | 9 | bench latency (a11a0d5) |
| cells | about 50,000 (limit 100,000 planned, 150,000 synthesized) | 138,002 synthesized at `VERSIONS` 768 | synth-4 (3fc1be5) |
| SLVT share | at most 35% of cells | 13.9% | place-4 |
| outline | 1.6:1 at 52% starting utilization | 189.2 x 302.4 um core (1.598:1) at 52% | place-4 |
| congestion | routable | global route without overflow, 29% of resources | place-4 |
| pins and macros | plan's sides, columns and orientations | held by the plan check | `make flow-check` (runs/flow_checks.rst) |
| signal layers | M1 to M7 | routing limited to M7; no detailed route yet | place-4 |
| bench and mutants | every run passes; 26 of 30 and 14 of 20 mutants caught | 16 of 16 bench items; mutants PASS | signoff bench and mutants (a11a0d5) |
| skew, insertion delay | 80 ps, 350 ps | not built (no clock tree) | |
| static IR drop | 3% per rail | not run (no routed grid) | |
| scan shift | 100 MHz, sixteen chains | flops swapped for scan flops; chains not stitched | |
| sign-off | SIGNOFF PASS | not run | |


## Closed and open

Closed:

- the full-size RTL of every unit, with `VERSIONS` at 768, the lowest setting, because the cell count is far above 50,000;
- the bench (twelve runs, 16 s) passing on that RTL with the mutant bars met, both run by the CI script;
- the Murphi message and pipeline models and the cycle model, run by `make model`, with their results in the specification;
- intake and wake latency;
- the floorplan by the plan's bands, pins by edge, the power grid with M7 straps, scan flop swap, spare cells, and the flow through global route without overflow;
- CI: bench, mutants, the flow through placement with the tools' own checks, `signoff run --early` and the floorplan and scan check; a whole run of `.ci/run` at 0a2dfff in a clean clone gave 9 passed, 0 failed in about 70 minutes.

Open (each is in `signoff/pending`):

- the sustained rate: 359 M tasks/s against 425. The VST row pipeline binds: about 8% of row reads hit the row buffer and each miss costs a cycle at the head of the macro op FIFO. The cycle model reaches 0.5 tasks per cycle only with six changes, three of which are not in the RTL (runs/placement_2.rst, doc/spec.rst, Model results);
- setup after placement: -0.132 ns at SS in place-4, against -0.059. The worst paths are the rename lanes waiting on the map's queue room in the same cycle (runs/placement_4.rst);
- the cell count: 138,002 against about 50,000. Half of it is the version status flops and their two read ports;
- a weakness found by the Murphi model and not checked in the RTL: a read-write's new version freed while its row read is still queued (doc/design_review.rst, M1);
- scan chain stitching, clock tree, routing, GDS, hand-off views, the whole sign-off run, coverage in CI and RTL freeze: none of these has been done;
- revision B (the ECO) is not built.

The design is flat, so there is no flat timing across levels to judge.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, runs the bench, then the mutants, then the flow through placement with its checks and `signoff run --early` (about 70 minutes on this machine) |
| `make bench` | `signoff run signoff/tsu.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | those sign-off checks alone |
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow`; each stage reruns only when the content of its inputs changes |
| `make flow-check` | the tools' own checks on the placed design, `signoff run --early`, and the floorplan and scan targets |
| `make model` | the Murphi models (both revisions) and the cycle model, outside CI |
| `make signoff` | the whole sign-off run; needs the routed database and GDS, which the flow does not make yet |

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, `jq`, Python 3, and for `make model` `rumur` from Debian. `build/` is a link to a folder outside the checkout; CI starts with an empty one.
