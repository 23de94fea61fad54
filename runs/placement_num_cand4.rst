Placement with NUM_CAND = 4
===========================

With ``NUM_CAND`` = 4 the design has 16 macros: three candidate strips and one choice strip in each
group, four cost windows, two histograms and two work memories. The floorplan script expected six
windows and stopped, and it would have placed four strips a group with a channel at the core
edge, so that the groups no longer stood flush with their side edges. The core also shrinks with
the macros, and the south band under the strips falls from about 113 um to 87.7 um, which is too
low for the two work memories stacked (94.3 um with the band margin).

The floorplan now counts the strips and windows in the netlist. Each group is laid out from its
outer edge: the outermost strip stands flush with the edge and faces inward, the next ones
alternate, so that pairs face each other across a channel and stand back to back between pairs,
and the choice strip faces the aisle in any case. With four strips a group this gives, from the
west edge, candidate 0.2 (pins east), a channel, candidate 0.1 (pins west) and candidate 0.0
(pins east) back to back, a channel, and choice 0 (pins east) facing the aisle. The channel
behind the choice strip serves candidate 0.0 alone. The windows stand in two columns of two,
facing the six-way minimum, and the work memories stand side by side at the foot of the band
with their pins facing each other across the builder's logic. The layout check takes the expected
counts from the number of windows, accepts a channel behind a strip when the strip across it
faces that channel, and requires each group to stand flush with its side edge with the choice
strip innermost. It was seen to fail on two altered floorplans (a strip moved 3 um off the west
edge with a choice strip turned, and a candidate strip removed), with 9 and 3 faults.

The run took the RTL of commit 21dbae1 through ``make synth floorplan place`` and
``make ci-flow eqcheck early layout-check`` in ``build/einbeck_lzp``, with 8 threads. Timing is at
the slow corner with ideal clocks, 30 ps of setup uncertainty and the derates of
``constraints/func.sdc``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``NUM_CAND`` = 6
     - ``NUM_CAND`` = 4
   * - cells after synthesis
     - 48,136
     - 47,402
   * - macros, macro area
     - 20, 37,521 um2
     - 16, 30,186 um2
   * - core
     - 349.65 x 279.72 um
     - 317.95 x 254.34 um
   * - strips a group, group width
     - 5
     - 4, 110.8 um
   * - centre aisle, south band height
     - 85.2 um, about 113 um
     - 96.35 um, 87.7 um
   * - utilization at the floorplan, after placement
     - 46.0%, 46.3%
     - 46.0%, 46.2%
   * - overflow after global placement
     - 0.099
     - 0.0995
   * - cells after placement, SLVT share
     - not recorded
     - 49,535, 0.8%
   * - cell area after placement
     - 7,413.6 um2
     - 7,208.9 um2
   * - worst setup slack, total
     - +120.7 ps, 0 ps
     - +169.8 ps, 0 ps
   * - worst hold slack (ideal clocks)
     - -8.6 ps
     - -8.6 ps

The figures for ``NUM_CAND`` = 6 are those of the run with 48,136 cells; its core and aisle are
those of the first placement (:doc:`placement_first`), which had the same macros.

Worst setup slack by unit, from ``build/einbeck_lzp/place/reports/units.txt``::

    u_huff            169.8  u_huff.u_leaves_ll.scan_rank[43]$_DFFE_PP_/D
    u_dp              190.3  u_dp.e1_lit_cost[2]$_DFF_P_/D
    u_ghist           261.9  u_ghist.issue_addr[5]$_DFFE_PP_/D
    u_sched           297.8  u_sched.blocks[31]$_DFFE_PP_/D
    u_greedy          307.2  u_greedy.sel_cand[1]$_DFFE_PP_/D
    u_tok_out         310.4  u_tok_out.out_data[24]$_DFFE_PP_/D
    u_clen_out        345.5  u_clen_out.out_data[29]$_DFFE_PP_/D
    u_fhist           351.1  u_fhist.issue_addr[5]$_DFFE_PP_/D
    u_trace           352.5  u_trace.read_addr[3]$_DFFE_PP_/D
    u_input           367.9  u_input.word_data[1]$_DFFE_PP_/SI
    u_cost            456.9  u_cost.g_bank[1].lit_table[140][2]$_DFFE_PP_/SI
    u_cand            565.6  u_cand.g_bank[1].g_macro[2].u_sram.u_macro/addr_in[2]

The ten worst paths all lie in the builder, from ``u_huff.word_data_q`` to
``u_leaves_ll.scan_rank`` (169.8 to 173.1 ps) and from ``u_merge.head_lane_onehot_q`` to
``u_merge.leaf_q`` (173.7 to 175.0 ps). The target after placement (no worse than -62 ps) is met
with 232 ps to spare.

The DP engine's last stages, by the paths through their registers and node instances:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ps)
     - Path
   * - E2
     - +463.5
     - ``e2_cost[3]`` through ``g_min[1].u_min`` to ``e3_b_cost[13]``
   * - E3, cost loop
     - +248.4
     - ``cost_history[0]`` through ``u_literal_b`` to ``cost_history[0]``
   * - E3, choice
     - +385.3
     - ``cost_history[0]`` to ``choice_match``

Both keep more than the 120 ps that ECO 1 needs. The flow checks pass in both modes, eqcheck
proves the netlist of global placement equal to the RTL, ``signoff run --early`` gives SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passed (35,951 timed endpoints),
and the layout check is clean at the floorplan and after global placement (17 chains of 511 or
512 flops and one of 98, 8,285 scan flops, the minimum at 40.7% and the APB register file at
43.6% density).

The logic gathers in the west and centre of the south band and in the south of the aisle, as
before. The band offers about 25,000 um2 of rows beside its macros, against 7,209 um2 of cells,
so its height is enough at this setting, and the east third of the band stays nearly empty.

Not checked: hold with a clock tree, routing and congestion beyond the estimate. The supply grid
generator places no via between the macro supply pins on M4 and one M5 strap at x = 265.3 um,
which runs along the west edge of candidate strip 1.1 (217 warnings, PDN-0110). The strip is
joined by its other straps, and the grid check of the flow passes, but the drop across the
strip has not been analysed.
