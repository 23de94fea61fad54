# Einbeck-LZP

Einbeck-LZP is the two-pass optimal Deflate parser of one compression engine. It takes positions
with up to six candidate matches each from the match search engine, chooses for every 2,048-byte
block the sequence of literals and matches with the lowest cost in bits, and sends that sequence
as tokens, followed by the block's final Huffman code lengths. The costs come from a greedy first
pass over the same block. The design is one flat ASAP7 block, `einbeck_lzp`, at 800 MHz at the
slow corner, with the sizing parameter `NUM_CAND` at 6 and 20 SRAM macros. It is handed over in
three revisions: the base, ECO 1 (the longest match wins an exact cost tie) and ECO 2 (CTRL bit 1,
FAR3_DROP, drops length-3 matches farther than 4,096). A compact derivative of the base lays out
the same netlist in 62% of the base's die, and a stepping of it with spare cells takes both ECOs
as metal-only changes.

![Placed design](doc/images/placement.png)

The picture shows the placed base revision (`runs/mend_ports.rst`): ten candidate and choice
strips in the north, five on either side of the centre aisle with the input stage and greedy
pass, and the south band with the DP engine between its six window memories, the builder beside
its two work memories to the west, the cost banks between them, and the histograms at the foot
of the aisle.

## Release 1.3

Release 1.3 mends three faults of the RTL that broke rules of the Interface chapter at every
level (design review, findings 67 to 70). BLOCKS read the old count for one `pclk` edge after
STATUS.RESET rose. A core reset let the status crossing's held copy be loaded again while the APB
side could be taking it. A short block that ended a stream let a cost build take the builder ahead
of the final build of the block three before it, which then completed 402 cycles late. Each mend
has a unit-bench test that failed before it (`make unit`). The interface, specification and
integration notes also state the token bound, the completion interval and several port and reset
rules as built.

Every level was laid out again from the mended RTL by its own make rules, since the faults are in
the base's own function (`runs/mend_ports.rst` gives the choice against an ECO): the base, ECO 1
and ECO 2 as scripts on the new base database, the compact derivative, the spares level, and ECO 1
and ECO 2 as metal-only changes of the new spares level. With the new netlist the base's clock
tree missed the insertion limit at 354.1 ps. Its trunk now has the compact derivative's repeater,
SLVT memory buffers and no tap buffer halfway up the aisle, which brings it to 333.4 ps.

Release 1.3 is commit 4ce17e8; later commits add documents and records only. The sign-off ran on
a clean checkout of it, one make target after the other with `SIGNOFF_ARGS=--record`, and every
own check passed (`runs/release_1_3.rst`):

- `make compact-eco-signoff`: SIGNOFF PASS for the spares level (27 checks) and both metal-only
  revisions (28 checks each), and the three proofs EQUIVALENT, in 80 minutes.
- `make compact-signoff`: SIGNOFF PASS, 27 checks, in 22 minutes.
- `make signoff-base`: SIGNOFF PASS, 27 checks, in 45 minutes.
- `make eco1-signoff`: SIGNOFF PASS, 28 checks, in 47 minutes.
- `make eco2-signoff`: SIGNOFF PASS, 28 checks, in 49 minutes.

The layouts equal the working-tree builds of `runs/mend_ports.rst` byte for byte (final DEF
files), on which `make final-eqcheck`, `make eco1-eqcheck`, `make eco2-eqcheck` and the compact
derivative's `final-eqcheck` gave EQUIVALENT, and `make handoff` wrote the views of all seven
levels.

The sign-off proves some mutants equivalent within a time limit, so the mutant counts can move
between runs of the same commit. What the sign-off leaves open is written in `doc/integration.rst`
(Open items): the memories have typical-only timing views, so paths through them, power and IR
drop are estimates; the DRC samples a fifth of each die's windows; the kit has no antenna rules;
the sign-off's `rtl` check leaves 16 registers to random cycles, which the project's own proofs
cover in full. The hand-off's own drop report, at an activity of 0.2 rather than the workload's,
reads 3.27% on the base's VSS, over the 3% that the sign-off holds at the workload's activity.

Figures are from the release 1.3 run unless the last column says otherwise. Estimates rest on
the memories' typical-only views.

| Target | Required | Base | ECO 1 | ECO 2 | From |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 28 checks | PASS, 28 checks | `signoff run` |
| Block period (`bench_block_cycles`) | 2,300 cycles at most | 2,290 | 2,290 | 2,290 | sign-off `goals` |
| Setup slack, slow corner, routed and extracted | 0 or better | +164.7 ps | +164.7 ps | +164.7 ps | sign-off `slack` |
| Hold slack, fast corner | 0 or better | +10.9 ps | +10.1 ps | +11.0 ps | sign-off `slack` |
| Shift-mode setup slack, slow corner | 0 or better | +227.4 ps | +227.5 ps | +227.7 ps | sign-off `slack` |
| E2 and E3 setup slack, slow corner (ECO 1) | 120 ps at least | | +148.9 ps or more | unchanged | flow's extraction, `runs/mend_ports.rst` |
| Clock insertion from the pin, slow corner | 350 ps at most | 270.3 to 333.4 ps | 270.3 to 333.4 ps | 270.3 to 333.4 ps | clock check |
| Clock skew, slow corner | 80 ps at most | 63.2 ps | 63.2 ps | 63.2 ps | clock check |
| Clock-pin slew, typical corner | 60 ps at most | 24.8 ps | 24.8 ps | 29.5 ps | sign-off `clocks` |
| Static IR drop, VDD and VSS (estimate) | 3% a rail | 2.10%, 2.14% | 2.10%, 2.14% | 2.10%, 2.14% | sign-off `ir` |
| Power on the workload (estimate) | | 156.7 mW | 156.8 mW | 156.8 mW | sign-off `power` |
| Cells added, moved (ECOs) | 150, 600 at most | | 130, 0 | 63, 0 | sign-off `goals` |
| Die area (frozen outline) | 100,800 um2 at most | 100,354.1 um2 | same | same | sign-off `goals` |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence of the final netlist to the RTL | proved | `rtl` pass, EQUIVALENT | `rtl`, `equiv` pass, EQUIVALENT | `rtl`, `equiv` pass, EQUIVALENT | sign-off `rtl`; `make final-eqcheck`, `make eco1-eqcheck`, `make eco2-eqcheck` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 100%, 95% | 100%, 100% | 100%, 100% | sign-off `mutants` |
| Scan shift, four-state reset, layout check | pass | pass (8,710 flops), pass, pass | pass (8,717 flops), pass | pass (8,721 flops), pass | own checks |

| Target | Required | Compact | Compact with spares | Compact ECO 1 | Compact ECO 2 | From |
|---|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 27 checks | PASS, 28 checks | PASS, 28 checks | `signoff run` |
| Die area, core ratio | 80,300 um2, 1.25:1 within 1% | 62,084.9 um2, 1.2501 | same | same | same | sign-off `goals` |
| Block period (`bench_block_cycles`) | 2,300 cycles at most | 2,290 | 2,290 | 2,290 | 2,290 | sign-off `goals` |
| Cells added, removed, moved | 0 (metal-only revisions) | | | 0, 0, 0 | 0, 0, 0 | sign-off `frozen` |
| Masks changed | M8, M9 kept | | | V1 to V6, M1 to M7 | V1 to V6, M1 to M7 | `masks.txt` |
| Setup slack, slow corner | 0 or better | +103.0 ps | +142.7 ps | +142.7 ps | +142.7 ps | sign-off `slack` |
| Hold slack, fast corner | 0 or better; +6 ps on the stepping | +16.0 ps | +18.0 ps | +18.1 ps | +9.5 ps | sign-off `slack` |
| Shift-mode setup slack, slow corner | 0 or better | +195.0 ps | +259.8 ps | +261.3 ps | +201.1 ps | sign-off `slack` |
| Clock insertion, slow corner | 350 ps at most | 225.7 to 299.0 ps | 230.0 to 280.1 ps | same | same | clock check |
| Clock skew, slow corner | 80 ps at most | 73.3 ps | 50.1 ps | same | same | clock check |
| Slew at every clock-tree pin, `clk` and `pclk`, slow corner (estimate) | 100 ps at most | 82.4 ps, 21.1 ps | 82.4 ps, 21.6 ps | same | same | clock check |
| Static IR drop, VDD and VSS (estimate) | 3% a rail | 1.79%, 1.91% | 1.85%, 1.92% | 1.86%, 1.92% | 1.86%, 1.92% | sign-off `ir` |
| Power on the workload (estimate) | | 156.7 mW | 156.7 mW | 156.8 mW | 156.8 mW | sign-off `power` |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| Equivalence to the RTL | proved | `rtl` pass, EQUIVALENT | `rtl` pass, EQUIVALENT | `rtl`, `equiv` pass, EQUIVALENT | `rtl`, `equiv` pass, EQUIVALENT | sign-off; `final-eqcheck`, `compact-eco1-eqcheck`, `compact-eco2-eqcheck` |
| Coverage; mutants, all and control | 90%; 85%, 70% | 100%; 100%, 95% | 100%; 100%, 95% | 100%; 100%, 100% | 100%; 100%, 100% | sign-off |
| Scan shift, four-state reset, layout check | pass | pass (8,710 flops), pass, pass | pass (8,801 flops), pass, pass | pass, pass | pass, pass | own checks |

Figures fixed by the base and kept by both ECOs: 50,737 standard cells after synthesis (47,000
planned, corrected to the measured count at the first freeze), 46.02% utilization at the
floorplan, 1.25:1 core of 349.326 x 279.450 um, SLVT share 1.7% after routing (25% at most). The
compact levels have 74.95% at the floorplan and an SLVT share of 1.1%.

## Earlier releases

Each earlier release builds from its own commit with the scripts of that commit. The current
scripts build the mended design of release 1.3.

| Release | Commit | Levels | Record |
|---|---|---|---|
| 1.0 | 23466e1 | base, ECO 1, ECO 2: SIGNOFF PASS at each, 4 h 28 min from a clean checkout | `runs/release_1_0.rst` |
| 1.1 | 208e3cb | compact derivative: SIGNOFF PASS, 34 min | `runs/release_1_1.rst` |
| 1.2 | deeb37a | compact with spares, its metal-only ECO 1 and ECO 2: SIGNOFF PASS at each, 1 h 58 min | `runs/release_1_2.rst` |

Their RTL carries the three faults that release 1.3 mends (design review, findings 67 to 69).

## Compact derivative

`einbeck_lzp_compact` is the base in a smaller outline: the base's netlist with its constraints,
pins, edges and layers, in a die of 278.046 x 223.290 um (62,084.9 um2, 38.1% under the base's).
It carries the base's function; ECO 1 and ECO 2 are not applied to it. `make compact` builds it in
`build/einbeck_lzp_compact/` with `OUTLINE=compact`, and `make compact-signoff` signs it off with
`signoff/einbeck_lzp_compact.toml` and runs the own checks. The specification derives the outline
(Compact outline): the channels are cut to 7.1 um from their measured track use, the six windows
stand in one row of facing pairs, and the south band is as low as the builder's work memories
allow, which is the limit of this arrangement. The grid is stronger than the base's
(`doc/floorplan.rst`, Compact derivative; `runs/compact_first.rst`).

![Placed compact derivative](doc/images/compact_placement.png)

## Spare cells and metal-only ECOs

`einbeck_lzp_compact_spares` is the compact derivative with 97 islands of spare cells, the base
layers of the stepping that carries the compact block. Each island holds one fixed mix of 26
cells (inverters, buffers, two-input gates, AOI and OAI gates, an AND-OR for a mux, XOR and
XNOR, majority gates, a scan flop and two ties) on a 20 um grid over the rows and a 10 um grid
over the DP engine's selection and stages, the APB and control registers and the input stage
(specification, Spare cells). The spare flops are on the clock trees and in the scan chains from
the start. The aisle beside the histograms, empty in the compact derivative because its 12.5 um
rows fell under the 14 um cut, keeps its rows with a tap each. `einbeck_lzp_compact_eco1` and
`einbeck_lzp_compact_eco2` make ECO 1 and ECO 2, with the base revisions' patches, benches and
function, on it in metal and via layers only: `eco/eco_spares.tcl` binds each gate of the change
scripts to the nearest free spare of its kind or to a group of spares, gates in series with the
start's logic first, and routes the touched nets again (`doc/floorplan.rst`, Metal-only changes).

![Spare islands after ECO 2](doc/images/compact_spares_islands.png)

The picture marks each island by how many of its spares the two changes use (248 of 2,328
gates and flops).

## ECO revisions

Each ECO is a patch to a copy of the sources (`eco/eco1.patch`, `eco/eco2.patch`, RTL and bench)
and a script on the routed database of the revision before it (`eco/eco1.tcl` on the base,
`eco/eco2.tcl` on ECO 1). `make eco1` and `make eco2` build them, and each signs off with its own
configuration (`signoff/einbeck_lzp_eco1.toml`, `signoff/einbeck_lzp_eco2.toml`), which freezes
the ports, clock tree, pins, outline and placement of its start. ECO 1 registers the length
compares of the minimum's ties one stage early, in seven new flops; ECO 2 adds one flop to each of
the four words that carry CTRL and the far length-3 rule beside the position register. Neither
moves a cell of its start. `runs/eco_six.rst` records how they were built.

## RTL freeze

The RTL is frozen at commit 27e111d, which with 092ebbb mends the faults of design review
findings 67 to 70. The outline was derived at commit e271bf2 from the RTL frozen at 8ce33a9, and
the layout keeps it for every later netlist. The first freeze, at four candidates (commit
e5c83f6), was reopened for the change to six candidates from the design review (finding 15), and
the freeze at 8ce33a9 for the mends. Any later RTL change needs a reason from a report, a review or
a failing test, written in its commit message.

| Item | Value |
|---|---|
| `NUM_CAND` | 6 |
| Standard cells after synthesis | 50,737 (8,714 flops) |
| Standard-cell area after synthesis | 6,764.9 um2, 7,400.2 um2 with each flop counted as its scan twin |
| Macros | 20, 37,521.4 um2 |
| Core | 349.326 x 279.450 um (97,619.2 um2), 46.02% utilization, 1.25:1 |
| Die | 353.646 x 283.770 um (100,354.1 um2) |

The outline is derived in `doc/specification.rst` (Outline) and kept by the floorplan for every
later netlist. The sign-off configurations hold the die area as a goal on `die_area_um2`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `models/` | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| `model/` | the reference model of the whole function |
| `tb/` | the self-checking top-level bench |
| `tests/` | unit benches, the model's self-test, directed cases, the macro model test, the scan shift and four-state reset benches, formal proofs |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout scripts, floorplan through GDS, and the hand-off views |
| `scripts/` | the layout check, the clock check, the scan chain tracer and the per-instance power table |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `eco/` | the ECO patches and the scripts that make them on the routed databases |
| `signoff/` | the sign-off configurations of the base, both ECOs and the compact derivative, and the limits of the specification |
| `doc/` | the specification, interface, floorplan, microarchitecture, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

`make test` is the test command, which `.ci/run` calls after installing what it needs. It runs
the macro model test, the reference model's self-test, every unit bench and every test of the
scheduler's bench (`make unit`), `signoff run signoff/einbeck_lzp.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement with its checks,
the equivalence check of that netlist against the RTL, the early sign-off on the placed design,
and the layout check, then the compact derivative's flow through global placement with its
checks, early sign-off and layout check, and the same flow and layout check for the compact
derivative with spares. It took 11 min 31 s on a clean checkout of 4ce17e8, with a sign-off
running beside it.

`make compact` builds the compact derivative to GDS in `build/einbeck_lzp_compact/`, and `make
compact-signoff` signs it off and runs its own checks (clock check with the 100 ps slew limit,
scan shift, four-state reset, layout check). `make compact-spares`, `make compact-eco1` and
`make compact-eco2` build the stepping with spares and its metal-only revisions, and `make
compact-eco-signoff` signs off all three, runs their own checks and proves their netlists
(`make final-eqcheck` with the spares settings, `make compact-eco1-eqcheck`, `make
compact-eco2-eqcheck`); `make spare-picture` draws the islands after ECO 2. `make signoff` signs off the base and both ECO
revisions in turn. For each it builds the layout
to GDS, runs the whole sign-off and then the project's own checks: the clock check, the scan
shift simulation through all 17 chains, the four-state reset simulation of the final netlist,
and for the base the layout check. On a clean checkout of 4ce17e8 the base took 45 minutes,
ECO 1 47 minutes and ECO 2 49 minutes; run one sign-off at a time. `make final-eqcheck`, `make eco1-eqcheck` and
`make eco2-eqcheck` prove each revision's final netlist equal to its RTL. `make handoff` writes
the hand-off views of all three revisions, of the compact derivative and of its stepping with
spares and both metal-only revisions to
`build/handoff/<revision>/` (routed database, DEF,
GDS, netlist, SPEF per corner, SDC per mode, LEF abstract, Liberty at the slow and fast corners,
timing, congestion and IR reports, and a README); `doc/integration.rst` describes them. The
abstract obstructs M1 to M7 and gives the M8 and M9 straps as the VDD and VSS pins; the LEF reader
reads it back, and a scratch top routes into two instances of it (`runs/handoff_lef.rst`). Other
targets: `make synth`, `make place`, `make cts`, `make route`, `make final`, `make gds`,
`make picture`, `make eco1`, `make eco2`, and `make power-tables`, which writes
`doc/instance_power.rst` from the last sign-off runs. All build output goes to `build/`, which is best made a
link to a folder outside the checkout. `make mutant91-proof` proves the sign-off's surviving
control mutant 91 equivalent in use from the first core reset on (`runs/mutants_first.rst`).

## Tools

The project needs `signoff` (the sign-off command), the synthesis, layout, simulation and
equivalence tools described in `tools/README.rst`, Verilator, OpenROAD and ImageMagick (pictures
only), KLayout's Python module (GDS streaming) and Python 3. `tools/` holds every command and
option of those four tools.
