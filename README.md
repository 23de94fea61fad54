# Einbeck-LZP

Einbeck-LZP is the two-pass optimal Deflate parser of one compression engine. It takes positions
with up to six candidate matches each from the match search engine, chooses for every 2,048-byte
block the sequence of literals and matches with the lowest cost in bits, and sends that sequence
as tokens, followed by the block's final Huffman code lengths. The costs come from a greedy first
pass over the same block. The design is one flat ASAP7 block, `einbeck_lzp`, at 800 MHz at the
slow corner. The sizing parameter `NUM_CAND` is 4 (`runs/num_cand.rst`), which gives 16 SRAM
macros.

![Placed design](doc/images/placement.png)

The picture shows the placed design (`runs/placement_num_cand4.rst`): the candidate and choice
strips in the north, the centre aisle with the input stage and greedy pass, and the south band
with the DP engine between its four window memories, the Huffman builder beside its two work
memories, and the output stages.

## Status

The design is not signed off. The base revision is routed to GDS and has run through the whole
sign-off twice (`runs/signoff_first.rst`, `runs/signoff_second.rst`); what still fails is listed
with its figure in `signoff/pending`: shift-mode timing of the reset pins, clock-pin slew at the
typical corner, static IR drop, and the project's clock check on the committed flow's layout. The two ECO revisions have not been started.

| Target | Required | Measured | Run |
|---|---|---|---|
| Block period (`bench_block_cycles`) | 2,300 cycles at most | 2,290 | bench run workload |
| Standard cells after synthesis | about 47,000 | 46,740 at placement, 48,034 as sign-off counts them | `runs/placement_num_cand4.rst`, sign-off `size` |
| Setup slack, slow corner, routed and extracted | 0 or better | +149.4 ps | `make final`, `runs/signoff_first.rst` |
| Hold slack, fast corner, routed and extracted | 0 or better | +16.5 ps | `make final` |
| Setup slack after placement, ideal clocks | -62 ps or better | +142.3 ps | `runs/placement_num_cand4.rst` |
| Clock skew, slow corner | 80 ps at most | 55.6 ps signed-off layout, 81.0 ps committed flow | `make clock-check`, `runs/signoff_second.rst` |
| Clock insertion from the pin, slow corner | 350 ps at most | 319.8 ps signed-off layout, 351.6 ps committed flow | `make clock-check`, `runs/signoff_second.rst` |
| Clock-pin slew, typical corner | 60 ps at most | 82.0 ps, 35 of 8,281 pins over | sign-off `clocks` |
| Utilization at the floorplan | 46% | 46.0% | `runs/placement_num_cand4.rst` |
| Aspect ratio | 1.25:1 | 1.25:1, core 317.57 x 254.07 um | `runs/placement_num_cand4.rst` |
| SLVT share | 25% at most | 1.1% after routing | `make final` |
| E2 and E3 setup slack for ECO 1 | 120 ps at least | +529.0 ps, +260.4 ps after placement | `runs/placement_num_cand4.rst` |
| ECO 1 trial patch | 150 cells at most | 87 cells | `runs/eco1_trial.rst` |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Static IR drop | 3% a rail | 4.57% VDD, 10.2% VSS (estimate, memory power from the specification) | sign-off `ir`, `runs/signoff_second.rst` |
| Shift-mode timing | 0 or better | -1.65 ns, reset pins through the scan bypass to two ready outputs | sign-off `slack` |
| Power on the workload | | 125.62 mW (estimate for the memories) | sign-off `power`, `runs/signoff.csv` |
| Line and branch coverage | 90% | pass | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 | pass, 4 survivors | `runs/mutants_first.rst` |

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
| `signoff/` | the sign-off configuration, the limits of the specification, and the open items |
| `doc/` | the specification, interface, floorplan, microarchitecture and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

`make test` is the test command, which `.ci/run` calls after installing what it needs. It runs
the macro model test, the reference model's self-test, `signoff run signoff/einbeck_lzp.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement with its checks,
the equivalence check of that netlist against the RTL, the early sign-off on the placed design,
and the layout check. It takes about 12 minutes.

`make signoff` builds the layout to GDS, runs the whole sign-off and then the project's own
checks: the clock check, the scan shift simulation through all 17 chains, the four-state reset
simulation of the final netlist, and the layout check. Other targets: `make synth`, `make place`,
`make cts`, `make route`, `make final`, `make gds`, `make picture`. All build output goes to
`build/`, which is best made a link to a folder outside the checkout.

## Tools

The project needs `signoff` (the sign-off command), the synthesis, layout, simulation and
equivalence tools described in `tools/README.rst`, Verilator, OpenROAD and ImageMagick (pictures
only), KLayout's Python module (GDS streaming) and Python 3. `tools/` holds every command and
option of those four tools.
