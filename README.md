# Einbeck-LZP

Einbeck-LZP is the two-pass optimal Deflate parser of one compression engine. It takes positions
with up to six candidate matches each from the match search engine, chooses for every 2,048-byte
block the sequence of literals and matches with the lowest cost in bits, and sends that sequence
as tokens, followed by the block's final Huffman code lengths. The costs come from a greedy first
pass over the same block. The design is one flat ASAP7 block, `einbeck_lzp`, at 800 MHz at the
slow corner, with the sizing parameter `NUM_CAND` at 6 and 20 SRAM macros.

![Placed design](doc/images/placement.png)

The picture shows the placed base revision (`runs/signoff_six.rst`): ten candidate and choice
strips in the north, five on either side of the centre aisle with the input stage and greedy
pass, and the south band with the DP engine between its six window memories, the builder beside
its two work memories to the west, and the histograms at the foot of the aisle.

## Status

The base revision at six candidates is signed off: the whole sign-off of `runs/signoff_six.rst`
gave SIGNOFF PASS with 28 checks, and the project's own checks of `make signoff` passed on the
same layout (commit e271bf2). `signoff/pending` holds no open item for the base.

ECO 1 and ECO 2 are not yet rebuilt on the six-candidate base. Their patches and scripts were
made for the four-candidate base and no longer apply (`eco/eco1.patch` at the bench, `eco/eco2.patch`
at the CTRL crossing), so `make signoff`, which runs the base and then both ECOs, fails at the
ECOs until they are rebuilt. `make signoff-base` signs off the base alone.

Figures below are from the whole sign-off and the own checks of `runs/signoff_six.rst`, run on
commit e271bf2, unless the row names another source.

| Target | Required | Measured | Run |
|---|---|---|---|
| Block period (`bench_block_cycles`) | 2,300 cycles at most | 2,290 | sign-off `goals` |
| Standard cells after synthesis | 47,000 planned, corrected to the measured count | 50,512 (50,415 as sign-off counts them) | synthesis, sign-off `size` |
| Setup slack, slow corner, routed and extracted | 0 or better | +170.7 ps | sign-off `slack` |
| Hold slack, fast corner, routed and extracted | 0 or better | +11.4 ps | sign-off `slack` |
| Shift-mode timing | 0 or better | +184.9 ps setup, +11.4 ps hold | sign-off `slack` |
| Setup slack after placement, ideal clocks | -62 ps or better | +156.6 ps overall, +203.2 ps DP engine, +190.1 ps builder | `make place` |
| Clock skew, slow corner | 80 ps at most | 59.6 ps | `make clock-check` |
| Clock insertion from the pin, slow corner | 350 ps at most | 283.5 to 343.1 ps | `make clock-check` |
| Clock-pin slew, typical corner | 60 ps at most | 25.3 ps | sign-off `clocks` |
| Utilization at the floorplan | 46% | 45.99% | layout check |
| Aspect ratio | 1.25:1 | 1.25:1, core 349.326 x 279.450 um | layout check |
| Die area (frozen outline) | 100,800 um2 at most | 100,354.1 um2 | sign-off `goals` |
| SLVT share | 25% at most | 1.1% after routing | `make final` |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Static IR drop | 3% a rail | 2.22% VDD, 2.17% VSS (estimate, memory power from the specification) | sign-off `ir` |
| Power on the workload | | 156.9 mW (estimate for the memories) | sign-off `power` |
| Line and branch coverage | 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 95%; after the bench of commit 1682273, 30 of 30 and 19 of 20 (`runs/mutants_first.rst`) | sign-off `mutants` |

## ECO revisions

Each ECO is a patch to a copy of the sources (`eco/eco1.patch`, `eco/eco2.patch`, RTL and bench)
and a script on the routed database of the revision before it (`eco/eco1.tcl` on the base,
`eco/eco2.tcl` on ECO 1). `make eco1` and `make eco2` build them, and each signs off with its own
configuration (`signoff/einbeck_lzp_eco1.toml`, `signoff/einbeck_lzp_eco2.toml`), which freezes
the ports, clock tree, pins, outline and placement of its start. The figures below are those of
the four-candidate base (`runs/eco_first.rst`, commit c0295b6). The ECOs are to be rebuilt on the
six-candidate base, where ECO 1 needs compares for the second-level node of the minimum
(specification, ECO 1).

| Target | Required | ECO 1 | ECO 2 |
|---|---|---|---|
| Cells added | 150 at most | 55 | 51, 4 of them flops |
| Cells of the start moved | 600 at most | 0 | 0 |
| Cells removed | | 5 tie cells | 1 |
| E2 and E3 setup slack | 120 ps at least | +359.2 ps through the length compares, +260.6 ps in E3 | unchanged by ECO 2 |
| Setup and hold slack, flow's extraction | 0 or better | +134.3 ps, +15.6 ps | +134.3 ps, +15.6 ps |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, own checks pass | SIGNOFF PASS, 29 checks, own checks pass |

## RTL freeze

The RTL is frozen at commit 8ce33a9 ("Enable the RTL assertions only after a reset from the pin,
and make the reference free of x"), and the outline derived from it at commit e271bf2. The first
freeze, at four candidates (commit e5c83f6), was reopened for the change to six candidates from
the design review (finding 15). Any later RTL change needs a reason from a report, a review or a
failing test, written in its commit message.

| Item | Value |
|---|---|
| `NUM_CAND` | 6 |
| Standard cells after synthesis | 50,512 (8,715 flops) |
| Standard-cell area after synthesis | 6,741.7 um2, 7,377.0 um2 with each flop counted as its scan twin |
| Macros | 20, 37,521.4 um2 |
| Core | 349.326 x 279.450 um (97,619.2 um2), 45.99% utilization, 1.25:1 |
| Die | 353.646 x 283.770 um (100,354.1 um2) |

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
and the layout check. It takes about 10 to 15 minutes.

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
