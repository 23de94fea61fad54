Placement with NUM_CAND = 4
===========================

With ``NUM_CAND`` = 4 the design has 16 macros: three candidate strips and one choice strip in each
group, four cost windows, two histograms and two work memories. The floorplan script expected six
windows and stopped, and it would have placed four strips a group with a channel at the core
edge, so that the groups no longer stood flush with their side edges. The core also shrinks with
the macros, and the south band under the strips falls from about 113 um to 87.4 um, which is too
low for the two work memories stacked (94.3 um with the band margin).

The floorplan now counts the strips and windows in the netlist. Each group is laid out from its
outer edge: the outermost strip stands flush with the edge and faces inward, the next ones
alternate, so that pairs face each other across a channel and stand back to back between pairs,
and the choice strip faces the aisle in any case. With four strips a group this gives, from the
west edge, candidate 0.0 (pins east), a channel, candidate 0.1 (pins west) and candidate 0.2
(pins east) back to back 1.08 um apart, a channel, and choice 0 (pins east) facing the aisle. The
channel behind the choice strip serves candidate 0.2 alone. The windows stand in two columns of two,
facing the candidate minimum, and the work memories stand side by side at the foot of the band
with their pins facing each other across the builder's logic. The layout check takes the expected
counts from the number of windows, accepts a channel behind a strip when the strip across it
faces that channel, and requires each group to stand flush with its side edge with the choice
strip innermost. It was seen to fail on two altered floorplans (a strip moved 3 um off the west
edge with a choice strip turned, and a candidate strip removed), with 9 and 3 faults.

The run took the RTL of commit 69da9f3 through ``make synth floorplan place ci-flow eqcheck early
layout-check power-sources picture`` in ``build/einbeck_lzp``, with 8 threads. Timing is at
the slow corner with ideal clocks, 30 ps of setup uncertainty and the derates of
``constraints/func.sdc``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``NUM_CAND`` = 6
     - ``NUM_CAND`` = 4
   * - cells after synthesis
     - 48,136
     - 46,740
   * - macros, macro area
     - 20, 37,521 um2
     - 16, 30,186 um2
   * - core
     - 349.65 x 279.72 um
     - 317.57 x 254.07 um
   * - strips a group, group width
     - 5
     - 4, 110.8 um
   * - centre aisle, south band height
     - 85.2 um, about 113 um
     - 95.97 um, 87.4 um
   * - utilization at the floorplan, after placement
     - 46.0%, 46.3%
     - 46.0%, 46.3%
   * - overflow after global placement
     - 0.099
     - 0.099
   * - cells after placement, SLVT share
     - not recorded
     - 49,220, 0.6%
   * - cell area after placement
     - 7,413.6 um2
     - 7,186.1 um2
   * - worst setup slack, total
     - +120.7 ps, 0 ps
     - +142.3 ps, 0 ps
   * - worst hold slack (ideal clocks)
     - -8.6 ps
     - -9.1 ps

The figures for ``NUM_CAND`` = 6 are those of the run with 48,136 cells; its core and aisle are
those of the first placement (``placement_first.rst``), which had the same macros.

Worst setup slack by unit, from ``build/einbeck_lzp/place/reports/units.txt``::

    u_huff            142.3  u_huff.u_merge.head_word_q[5]$_DFF_P_/D
    u_dp              245.2  u_dp.e2_cost[1][15]$_DFF_P_/D
    u_sched           248.8  u_sched.blocks[31]$_DFFE_PP_/D
    u_greedy          299.5  u_greedy.sel_cand[10]$_DFFE_PP_/D
    u_input           306.0  u_input.since_begin[0]$_DFFE_PP_/D
    u_ghist           310.4  u_ghist.issue_addr[5]$_DFFE_PP_/D
    u_tok_out         312.1  u_tok_out.skid_data[26]$_DFFE_PP_/D
    u_clen_out        346.7  u_clen_out.out_data[53]$_DFFE_PP_/D
    u_trace           388.2  u_trace.read_addr[0]$_DFFE_PP_/D
    u_fhist           405.1  u_fhist.issue_addr[5]$_DFFE_PP_/D
    u_cost            508.9  u_cost.g_bank[1].lit_table[13][0]$_DFFE_PP_/SI
    u_cand            561.6  u_cand.g_bank[1].g_macro[0].u_sram.u_macro/wd_in[6]
    top               592.5  eob_sent$_SDFF_PP0_/D

The ten worst paths all lie in the builder's merge unit, from ``u_merge.fetch_data_q[1]`` and
``u_merge.leaf_q[0]`` to ``head_word_q``, ``write_data_q``, ``head_recent_q`` and
``tail_buffer_q`` (142.3 to 153.7 ps). The target after placement (no worse than -62 ps) is met
with 204 ps to spare. An earlier run of the same floorplan with the candidate strips in the
reverse order, on commit 21dbae1 (47,402 cells), gave +169.8 ps in ``u_huff.u_leaves_ll``.

The DP engine's last stages, by the paths through their registers and node instances:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ps)
     - Path
   * - E2
     - +529.0
     - ``e2_cost[1]`` through ``g_min[0].u_min`` to ``e3_a_len_m3[5]``
   * - E3, cost loop
     - +260.4
     - ``cost_history[0]`` through ``u_literal_a`` to ``cost_history[0]``
   * - E3, root node and choice
     - +367.5
     - ``cost_history[0]`` to ``choice_match``

Both keep more than the 120 ps that ECO 1 needs. The flow checks pass in both modes, eqcheck
proves the netlist of global placement equal to the RTL, ``signoff run --early`` gives SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passed (35,927 timed endpoints),
and the layout check is clean at the floorplan and after global placement (16 chains of 511 or
512 flops and one of 98, 8,279 scan flops, the minimum at 39.4% and the APB register file at
47.1% density).

The logic gathers in the west and centre of the south band and in the south of the aisle, as
before. The band offers about 25,000 um2 of rows beside its macros, against 7,186 um2 of cells,
so its height is enough at this setting, and the east third of the band stays nearly empty.

Not checked: hold with a clock tree, routing and congestion beyond the estimate. The supply grid
generator places no via between the M4 supply pins of the two work memories and the M5 strap that
runs 0.07 um inside each one's east edge (x = 43.8 and 100.5 um, 110 warnings, PDN-0110). Each
memory is joined by its other straps, and the grid check of the flow passes, but the drop has not
been analysed. The run on commit 21dbae1 showed the same on candidate strip 1.1, so the warning
moves with the core width.
