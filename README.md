# Einbeck-LZP

Einbeck-LZP is the two-pass optimal Deflate parser of one compression engine. It takes positions
with up to six candidate matches each from the match search engine, chooses for every 2,048-byte
block the sequence of literals and matches with the lowest cost in bits, and sends that sequence
as tokens, followed by the block's final Huffman code lengths. The costs come from a greedy first
pass over the same block. The design is one flat ASAP7 block, `einbeck_lzp`, at 800 MHz at the
slow corner, with the sizing parameter `NUM_CAND` at 6 and 20 SRAM macros. It is handed over in
three revisions: the base, ECO 1 (the longest match wins an exact cost tie) and ECO 2 (CTRL bit 1,
FAR3_DROP, drops length-3 matches farther than 4,096). A compact derivative of the base lays out
the same netlist in 62% of the base's die (release 1.1, below), and a stepping of it with spare
cells takes both ECOs as metal-only changes (release 1.2, below).

![Placed design](doc/images/placement.png)

The picture shows the placed base revision (`runs/signoff_six.rst`): ten candidate and choice
strips in the north, five on either side of the centre aisle with the input stage and greedy
pass, and the south band with the DP engine between its six window memories, the builder beside
its two work memories to the west, and the histograms at the foot of the aisle.

## Release 1.0

Release 1.0 is commit 23466e1. One `make signoff SIGNOFF_ARGS=--record` on a clean checkout of
it rebuilt the base and both ECO revisions to GDS and gave SIGNOFF PASS at all three levels, and
every own check passed, in 4 h 28 min (`runs/release_1_0.rst`):

- The base gave SIGNOFF PASS with 27 checks.
- ECO 1 gave SIGNOFF PASS with 28 checks.
- ECO 2 gave SIGNOFF PASS with 28 checks.

Its figures equal those of the release's first run on commit 13e66d1, in which ECO 1 failed
`record` alone on a stale row of `signoff/pending`. Later commits add run records, documents and
`make mutant91-proof` (`tests/formal/`), a formal proof that the sign-off's surviving control
mutant is equivalent in use from the first core reset on, with the gaps that
`runs/mutants_first.rst` lists.

What the sign-off leaves open is written in `doc/integration.rst` (Open items): the
memories have typical-only timing views, so paths through them, power and IR drop are estimates;
the sign-off's DRC samples 209 of the die's 1,044 windows; the GDS holds empty cells for the
memories; the sign-off's `rtl` check leaves 16 registers to random cycles, which `make
final-eqcheck`, `make eco1-eqcheck` and `make eco2-eqcheck` prove in full. The clock insertion of
every revision is within 7 ps of its limit.

Figures are from the release run of 23466e1 (`runs/release_1_0.rst`) unless the last column says
otherwise.

| Target | Required | Base | ECO 1 | ECO 2 | From |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | `signoff run` |
| Block period (`bench_block_cycles`) | 2,300 cycles at most | 2,290 | 2,290 | 2,290 | sign-off `goals` |
| Setup slack, slow corner, routed and extracted | 0 or better | +170.7 ps | +170.6 ps | +163.6 ps | sign-off `slack` |
| Hold slack, fast corner | 0 or better | +11.4 ps | +9.8 ps | +9.8 ps | sign-off `slack` |
| Shift-mode setup slack, slow corner | 0 or better | +184.9 ps | +184.9 ps | +157.8 ps | sign-off `slack` |
| E2 and E3 setup slack, slow corner (ECO 1) | 120 ps at least | +175.5 ps | +171.0 ps | unchanged | flow's extraction, `runs/eco_six.rst` |
| Clock insertion from the pin, slow corner | 350 ps at most | 283.5 to 343.1 ps | 283.6 to 343.3 ps | 283.7 to 343.3 ps | clock check |
| Clock skew, slow corner | 80 ps at most | 59.6 ps | 59.6 ps | 59.6 ps | clock check |
| Clock-pin slew, typical corner | 60 ps at most | 25.3 ps | 26.5 ps | 29.6 ps | sign-off `clocks` |
| Static IR drop, VDD and VSS (estimate) | 3% a rail | 2.22%, 2.17% | 2.22%, 2.17% | 2.22%, 2.17% | sign-off `ir` |
| Power on the workload (estimate) | | 156.9 mW | 157.0 mW | 157.0 mW | sign-off `power` |
| Cells added, moved (ECOs) | 150, 600 at most | | 130, 0 | 63, 0 | sign-off `goals` |
| Die area (frozen outline) | 100,800 um2 at most | 100,354.1 um2 | same | same | sign-off `goals` |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence of the final netlist to the RTL | proved | `rtl` pass, EQUIVALENT | `rtl` pass, EQUIVALENT | `rtl` pass, EQUIVALENT | sign-off `rtl`; `make final-eqcheck`, `make eco1-eqcheck`, `make eco2-eqcheck` |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 100%, 95% | 100%, 100% | 100%, 95% | sign-off `mutants` |
| Scan shift and four-state reset check | pass | pass, 8,711 flops | pass, 8,718 flops | pass, 8,722 flops | own checks |

The sign-off proves some mutants equivalent within a time limit, so the mutant counts can move
between runs of the same commit, by a mutant that one run catches or proves and another leaves
alive.

Figures fixed by the base and kept by both ECOs: 50,512 standard cells after synthesis (47,000
planned, corrected to the measured count), 45.99% utilization at the floorplan, 1.25:1 core of
349.326 x 279.450 um, SLVT share 1.1% after routing.

## Compact derivative and release 1.1

`einbeck_lzp_compact` is the base in a smaller outline: the frozen netlist of 8ce33a9 with the
base's constraints, pins, edges and layers, in a die of 278.046 x 223.290 um (62,084.9 um2,
38.1% under the base's). It carries the base's function; ECO 1 and ECO 2 are not applied to it.
`make compact` builds it in `build/einbeck_lzp_compact/` with `OUTLINE=compact`, and `make
compact-signoff` signs it off with `signoff/einbeck_lzp_compact.toml` and runs the own checks.
The specification derives the outline (Compact outline): the channels are cut to 7.1 um from
their measured track use, the six windows stand in one row of facing pairs, and the south band
is as low as the builder's work memories allow, which is the limit of this arrangement. The grid
is stronger than the base's, and the clock trunk has one repeater more
(`doc/floorplan.rst`, Compact derivative; `runs/compact_first.rst`).

![Placed compact derivative](doc/images/compact_placement.png)

Release 1.1 is commit 208e3cb. One `make compact-signoff SIGNOFF_ARGS=--record` on a clean
checkout of it built the derivative to GDS and gave SIGNOFF PASS with 27 checks, and every own
check passed, in 34 min (`runs/release_1_1.rst`). Release 1.0's levels still build as released:
at 208e3cb the base's, ECO 1's and ECO 2's final DEF files equal those of the release 1.0 run byte
for byte, and their GDS files compare identical.

Open on the derivative: the hold slack is thin (+4.1 ps at the fast corner), the layout fills 75%
of its core with the builder spilling into the aisle, the DRC ran on 129 of its 644 windows, and
power, drop and the clock slews rest on typical-only memory views (`doc/integration.rst`, Open
items). Figures are from the release 1.1 run unless the last column says otherwise.

| Target | Required | Compact derivative | From |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run` |
| Die area | 80,300 um2 at most | 62,084.9 um2 (278.046 x 223.290 um) | sign-off `goals` |
| Core width over height | 1.2375 to 1.2625 | 1.2501 | sign-off `goals` |
| Block period (`bench_block_cycles`) | 2,300 cycles at most | 2,290 | sign-off `goals` |
| Setup slack, slow corner, routed and extracted | 0 or better | +134.6 ps | sign-off `slack` |
| Hold slack, fast corner | 0 or better | +4.1 ps | sign-off `slack` |
| Shift-mode setup slack, slow corner | 0 or better | +187.5 ps | sign-off `slack` |
| Clock insertion from the pin, slow corner | 350 ps at most | 248.3 to 315.9 ps (34.1 ps of margin, base 6.9) | clock check |
| Clock skew, slow corner | 80 ps at most | 67.7 ps | clock check |
| Slew at every clock-tree pin, slow corner (estimate) | 100 ps at most | 86.9 ps (`clk`), 23.4 ps (`pclk`) | clock check |
| Clock-pin slew, typical corner | 60 ps at most | 27.0 ps | sign-off `clocks` |
| Static IR drop, VDD and VSS (estimate) | 3% a rail | 1.75%, 1.90% | sign-off `ir` |
| Power on the workload (estimate) | | 156.9 mW | sign-off `power` |
| Router violations, DRC, LVS | none | 0, pass, pass | sign-off `routing`, `drc`, `lvs` |
| Equivalence of the final netlist to the RTL | proved | `rtl` pass, EQUIVALENT | sign-off `rtl`; `final-eqcheck` with `OUTLINE=compact` |
| Line and branch coverage | 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 100%, 95% | sign-off `mutants` |
| Scan shift, four-state reset, layout check | pass | pass, 8,711 flops; pass; pass | own checks |
| Utilization at the floorplan | | 74.91% (base 45.99%) | layout check |

## Spare cells, metal-only ECOs and release 1.2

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

Release 1.2 is commit deeb37a. One `make compact-eco-signoff SIGNOFF_ARGS=--record` on a clean
checkout of it built the three levels to GDS, gave SIGNOFF PASS at each with every own check
passing, and proved each final netlist equivalent to its RTL, in 1 h 58 min, with at most 13.8 GB in one process
(`runs/release_1_2.rst`). Releases 1.0 and 1.1 still build as released: on clean checkouts of
e0f5b28 and of 3165679 the base's, ECO 1's, ECO 2's and the compact derivative's final DEF files
equal their release runs' byte for byte and their GDS files compare equal
(`runs/compact_spares_first.rst`).

Open: after ECO 2 the DP engine keeps 8 of its 54 majority gates and the input stage 2 of its 18
NOR and AND gates, so a third change of ECO 1's size in the DP engine, or of ECO 2's in the input
stage, would bind spares of the units beside them; two `pclk` spare flops are left; no third
change was bound as a trial. DRC is sampled as before, the kit has no antenna rules, and power,
drop and clock slews rest on typical-only memory views.

| Target | Required | Spares | ECO 1 | ECO 2 | From |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 28 checks | PASS, 28 checks | `signoff run` |
| Die area, core ratio | 80,300 um2, 1.25:1 within 1% | 62,084.9 um2, 1.2501 | same | same | sign-off `goals` |
| Cells added, removed, moved | 0 | | 0, 0, 0 | 0, 0, 0 | sign-off `frozen` |
| Kept: base layers, ports, pins, pin order, outline, clock tree | unchanged | | pass | pass | sign-off `frozen` |
| Masks changed | M8, M9 kept | | V1 to V6, M1 to M7 | V1 to V6, M1 to M7 | `masks.txt` |
| Setup slack, slow corner | 0 or better | +179.2 ps | +179.2 ps | +179.2 ps | sign-off `slack` |
| Hold slack, fast corner | +6 ps or better | +14.0 ps | +13.9 ps | +13.9 ps | sign-off `slack` |
| Shift-mode setup slack, slow corner | 0 or better | +225.7 ps | +225.7 ps | +194.3 ps | sign-off `slack` |
| Clock insertion, slow corner | 350 ps at most | 248.6 to 309.6 ps | 248.6 to 309.7 ps | 248.6 to 309.7 ps | clock check |
| Clock skew, slow corner | 80 ps at most | 61.0 ps | 61.1 ps | 61.1 ps | clock check |
| Slew at every clock-tree pin, slow corner (estimate) | 100 ps at most | 85.8 ps, 23.6 ps | 85.8 ps, 23.6 ps | 85.8 ps, 23.7 ps | clock check |
| Static IR drop, VDD and VSS (estimate) | 3% a rail | 1.92%, 1.91% | 1.94%, 1.91% | 1.94%, 1.91% | sign-off `ir` |
| Hand-off drop at activity 0.2 (estimate) | | 2.46%, 2.65% | 2.48%, 2.65% | 2.48%, 2.65% | `make handoff` |
| Power on the workload (estimate) | | 156.8 mW | 156.9 mW | 156.9 mW | sign-off `power` |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| Equivalence to the RTL | proved | `rtl` pass, EQUIVALENT | `rtl`, `equiv` pass, EQUIVALENT | `rtl`, `equiv` pass, EQUIVALENT | sign-off; `final-eqcheck`, `compact-eco1-eqcheck`, `compact-eco2-eqcheck` |
| Coverage; mutants, all and control | 90%; 85%, 70% | 100%; 100%, 95% | 100%; 100%, 100% | 100%; 100%, 95% | sign-off |
| Scan shift, four-state reset, layout check | pass | pass (8,808 flops), pass, pass | pass, pass | pass, pass | own checks |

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
the macro model test, the reference model's self-test, `signoff run signoff/einbeck_lzp.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement with its checks,
the equivalence check of that netlist against the RTL, the early sign-off on the placed design,
and the layout check, then the compact derivative's flow through global placement with its
checks, early sign-off and layout check, and the same flow and layout check for the compact
derivative with spares. It took 13 min 47 s on a clean checkout of 3165679, with a layout build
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
and for the base the layout check. It took 4 h 28 min for all three on a clean checkout, and its
largest process held 25.2 GB, so run one at a time. `make final-eqcheck`, `make eco1-eqcheck` and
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
