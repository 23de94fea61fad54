# Einbeck-LZP

Einbeck-LZP is the two-pass optimal Deflate parser of one compression engine. It takes positions
with up to six candidate matches each from the match search engine, chooses for every 2,048-byte
block the sequence of literals and matches with the lowest cost in bits, and sends that sequence
as tokens, followed by the block's final Huffman code lengths. The costs come from a greedy first
pass over the same block. The design is one flat ASAP7 block, `einbeck_lzp`, at 800 MHz at the
slow corner. The sizing parameter `NUM_CAND` is 4 (`runs/num_cand.rst`), which gives 16 SRAM
macros.

![Placed design](doc/images/placement.png)

The picture shows the placed base revision (`runs/signoff_fourth.rst`): the candidate and
choice strips in the north, the centre aisle with the input stage and greedy pass, and the south
band with the DP engine between its four window memories, the Huffman builder beside its two work
memories, and the output stages.

## Status

The base revision is signed off: the whole sign-off of `runs/signoff_fourth.rst` gave SIGNOFF
PASS, and the project's own checks of `make signoff` passed on the same layout. ECO 1 and ECO 2
are built as scripts on the routed databases (`runs/eco_first.rst`), and the ECO table below gives
the verdict of each whole sign-off. `signoff/pending` holds no open item.

| Target | Required | Measured | Run |
|---|---|---|---|
| Block period (`bench_block_cycles`) | 2,300 cycles at most | 2,290 | sign-off `goals` |
| Standard cells after synthesis | about 47,000 | 47,998 (47,937 as sign-off counts them) | synthesis, sign-off `size` |
| Setup slack, slow corner, routed and extracted | 0 or better | +132.9 ps | sign-off `slack`, `runs/signoff_fourth.rst` |
| Hold slack, fast corner, routed and extracted | 0 or better | +12.9 ps | sign-off `slack` |
| Shift-mode timing | 0 or better | +307.7 ps setup, +12.9 ps hold | sign-off `slack` |
| Setup slack after placement, ideal clocks | -62 ps or better | +206.8 ps | `make place` |
| Clock skew, slow corner | 80 ps at most | 54.2 ps | `make clock-check` |
| Clock insertion from the pin, slow corner | 350 ps at most | 260.1 to 314.2 ps | `make clock-check` |
| Clock-pin slew, typical corner | 60 ps at most | 24.9 ps | sign-off `clocks` |
| Utilization at the floorplan | 46% | 46.0% | layout check |
| Aspect ratio | 1.25:1 | 1.25:1, core 317.952 x 254.340 um | layout check |
| Die area (frozen outline) | 83,359 um2 at most | 83,358.9 um2 | sign-off `goals` |
| SLVT share | 25% at most | 1.4% after routing | `make final` |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Static IR drop | 3% a rail | 2.20% VDD, 2.36% VSS (estimate, memory power from the specification) | sign-off `ir` |
| Power on the workload | | 125.6 mW (estimate for the memories) | sign-off `power` |
| Line and branch coverage | 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 86.7%, 100% (4 survivors, `runs/mutants_first.rst`) | sign-off `mutants` |

## ECO revisions

Each ECO is a patch to a copy of the sources (`eco/eco1.patch`, `eco/eco2.patch`, RTL and bench)
and a script on the routed database of the revision before it (`eco/eco1.tcl` on the base,
`eco/eco2.tcl` on ECO 1). `make eco1` and `make eco2` build them, and each signs off with its own
configuration (`signoff/einbeck_lzp_eco1.toml`, `signoff/einbeck_lzp_eco2.toml`), which freezes
the ports, clock tree, pins, outline and placement of its start.

| Target | Required | ECO 1 | ECO 2 |
|---|---|---|---|
| Cells added | 150 at most | 55 | 51, 4 of them flops |
| Cells of the start moved | 600 at most | 0 | 0 |
| Cells removed | | 5 tie cells | 1 |
| E2 and E3 setup slack | 120 ps at least | +359.2 ps through the length compares, +260.6 ps in E3 | unchanged by ECO 2 |
| Setup and hold slack, flow's extraction | 0 or better | +134.3 ps, +15.6 ps | +134.3 ps, +15.6 ps |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, own checks pass | SIGNOFF PASS, 29 checks, own checks pass |

## RTL freeze

The RTL is frozen at commit e5c83f6 ("Gate cand_ready and pready from the reset synchronizer's
clocked stage"). Any later RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

| Item | Value |
|---|---|
| `NUM_CAND` | 4 |
| Standard cells after synthesis | 47,998 (8,281 flops) |
| Standard-cell area after synthesis | 6,416.8 um2, 7,020.5 um2 with each flop counted as its scan twin |
| Macros | 16, 30,185.7 um2 |
| Core | 317.952 x 254.340 um (80,867.9 um2), 46.01% utilization, 1.25:1 |
| Die | 322.272 x 258.660 um (83,358.9 um2) |

The outline is derived in `doc/specification.rst` (Outline) and kept by the floorplan for every
later netlist. The sign-off configuration holds the die area as a goal on `die_area_um2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `models/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | the reference model of the whole function |
| `tb/` | the self-checking top-level bench |
| `tests/` | unit benches, the model's self-test, directed cases, the macro model test, the scan shift and four-state reset benches |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout scripts, floorplan through GDS |
| `scripts/` | the layout check, the clock check and the scan chain tracer |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | the ECO patches and the scripts that make them on the routed databases |
| `signoff/` | the sign-off configurations of the base and both ECOs, and the limits of the specification |
| `doc/` | the specification, interface, floorplan, microarchitecture and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

`make test` is the test command, which `.ci/run` calls after installing what it needs. It runs
the macro model test, the reference model's self-test, `signoff run signoff/einbeck_lzp.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement with its checks,
the equivalence check of that netlist against the RTL, the early sign-off on the placed design,
and the layout check. It takes about 12 minutes.

`make signoff` signs off the base and both ECO revisions in turn. For each it builds the layout
to GDS, runs the whole sign-off and then the project's own checks: the clock check, the scan
shift simulation through all 17 chains, the four-state reset simulation of the final netlist,
and for the base the layout check. `make handoff` writes the hand-off views of the base (GDS,
netlist, SPEF, the SDC of both modes, a LEF abstract and a timing model at the slow and fast
corners) to `build/einbeck_lzp/handoff`. Other targets: `make synth`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make picture`, `make eco1`, `make eco2`. All build output
goes to `build/`, which is best made a link to a folder outside the checkout.

## Tools

The project needs `signoff` (the sign-off command), the synthesis, layout, simulation and
equivalence tools described in `tools/README.rst`, Verilator, OpenROAD and ImageMagick (pictures
only), KLayout's Python module (GDS streaming) and Python 3. `tools/` holds every command and
option of those four tools.
