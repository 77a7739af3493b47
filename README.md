# Salmon-TSU

Salmon-TSU is the task scheduling unit of one 16-core cluster of a many-core processor. It takes task descriptors in program order, renames every written operand to a fresh version so that tasks wait only on true dependences, holds each task until the versions it reads are written, and offers ready tasks to the cluster dispatcher over a credit link. It is built flat in ASAP7 for 850 MHz with 22 SRAM macros (eight map ways and four version state banks of 256x64, ten task table columns of 256x32) and a 32-bit AHB-Lite register port at 500 MHz. The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the review record in `doc/design_review.rst`.

![Placed TSU](runs/place.png)

The picture is the placed design of the run `place-2` (west: the map ways, centre: the version state banks, east: the two table columns).

**Status: not signed off.** The RTL, bench, models, constraints and flow are complete through global and detailed placement. Clock tree, routing, GDS and a whole sign-off run have not been done. RTL freeze has not been declared. The figures below come from commit `FIGURES_COMMIT` unless the run says otherwise.

## Targets and measured results

TARGETS_TABLE

## Closed and open

OPEN_LIST

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, runs the bench, then the mutants, then the flow through placement with its checks and `signoff run --early` |
| `make bench` | `signoff run signoff/tsu.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | those sign-off checks alone |
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow`; each stage reruns only when the content of its inputs changes |
| `make flow-check` | the tools' own checks on the placed design, `signoff run --early`, and the floorplan and scan targets |
| `make model` | the Murphi models (both revisions) and the cycle model, outside CI |
| `make signoff` | the whole sign-off run; needs the routed database and GDS, which the flow does not make yet |

The project needs these installed tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, `jq`, Python 3, and for `make model` `rumur` from Debian. `build/` is a link to a folder outside the checkout; CI starts with an empty one.
