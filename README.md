# Einbeck-LZP

Einbeck-LZP is the two-pass optimal Deflate parser of one compression engine. It takes positions
with up to six candidate matches each from the match search engine, chooses for every 2,048-byte
block the sequence of literals and matches with the lowest cost in bits, and sends that sequence
as tokens, followed by the block's final Huffman code lengths. The costs come from a greedy first
pass over the same block. The design is one flat ASAP7 block, `einbeck_lzp`, aimed at 800 MHz at
the slow corner. The sizing parameter `NUM_CAND` is 4 (`runs/num_cand.rst`), which gives 16 SRAM
macros.

![Placed design](doc/images/placement.png)

The picture shows the placed design (`runs/placement_num_cand4.rst`): the candidate and choice
strips in the north, the centre aisle with the input stage and greedy pass, and the south band
with the DP engine between its four window memories, the Huffman builder beside its two work
memories, and the output stages.

## Status

The design is not signed off. The RTL, the bench, the constraints and the layout flow through
detailed placement are in place. Clock tree, routing, GDS and the whole sign-off run are open.

| Target | Required | Measured | Run |
|---|---|---|---|
| Block period (`bench_block_cycles`) | 2,300 cycles at most | 2,290 | bench run workload (`signoff run --only design,bench`) |
| Standard cells after synthesis | about 47,000 | 46,740 | `runs/placement_num_cand4.rst` |
| Setup slack after placement, slow corner, ideal clocks | -62 ps or better | +142.3 ps | `runs/placement_num_cand4.rst` |
| Utilization at the floorplan | 46% | 46.0% | `runs/placement_num_cand4.rst` |
| Aspect ratio | 1.25:1 | 1.25:1 (317.57 x 254.07 um core) | `runs/placement_num_cand4.rst` |
| SLVT share | 25% at most | 0.6% after placement | `runs/placement_num_cand4.rst` |
| E2 and E3 setup slack for ECO 1 | 120 ps at least | +529.0 ps, +260.4 ps | `runs/placement_num_cand4.rst` |
| ECO 1 trial patch | 150 cells at most | 87 cells | `runs/eco1_trial.rst` |
| Line and branch coverage | 90% | passes (`signoff run --only coverage`) | |
| Mutants caught | 85% of 30, 70% of 20 | passes, 5 survivors | `signoff run --only mutants` |
| Clock skew, insertion | 80 ps, 350 ps | not built yet | |
| Static IR drop | 3% a rail | not run yet | |
| DRC, LVS | clean | not run yet | |

Checks that do not pass yet are listed with their figures in `signoff/pending` and `tb/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, listed in `rtl/files.f` |
| `models/` | simulation models of the three SRAM macros and the clock-gate cell |
| `model/` | the reference model of the whole function |
| `tb/` | the self-checking top-level bench |
| `tests/` | unit benches, the model's self-test, directed cases, the macro model test |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | layout scripts, floorplan through detailed placement |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration and the limits of the specification |
| `doc/` | the specification, interface, floorplan, microarchitecture and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

`make test` is the test command. It runs the macro model test, the reference model's self-test,
`signoff run signoff/einbeck_lzp.toml --only lock,design,bench`, the flow through global
placement with its checks, the equivalence check of that netlist against the RTL, the early
sign-off on the placed design, and the layout check. `.ci/run` installs what these use and calls
it.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture`. All build output goes
to `build/`, which is best made a link to a folder outside the checkout.

## Tools

The project needs `signoff` (the sign-off command), the synthesis, layout, simulation and
equivalence tools described in `tools/README.rst`, Verilator, OpenROAD (pictures only) and
Python 3. `tools/` holds every command and option of those four tools.
