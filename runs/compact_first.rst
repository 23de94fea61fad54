Compact derivative: outlines and first sign-off
===============================================

The compact derivative (``make compact``, ``OUTLINE=compact``) lays out the base's frozen netlist
in a smaller outline. Two outlines were laid out in full and two more were judged at global route
on the way. All runs used 8 threads. Figures are the flow's own (``reports/summary.txt``, the
router's log and ``make clock-check``) unless a line names the sign-off.

.. list-table::
   :header-rows: 1

   * - Outline (core, um)
     - Die (um²)
     - Stage
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Router violations
     - Drop, flow (VDD, VSS)
   * - 311.850 x 249.480, channels 14.2 um, windows in three columns of two (commit 6d3f193)
     - 80,243.9
     - GDS, sign-off PASS
     - +170.6
     - +17.6
     - 0
     - 0
     - 3.32%, 3.76%
   * - 283.500 x 226.800, channels 7.1 um, windows in one row
     - 66,521.1
     - detailed route
     - +140.7
     - +17.9
     - 0
     - 0
     - not run
   * - 273.726 x 218.970, as above, base grid
     - 62,084.9
     - detailed route
     - +107.9
     - +20.8
     - 0
     - 0
     - 3.63%, 5.27%
   * - 273.726 x 218.970, M7 straps 1.088 um, gates at their registers (commit 290e39d)
     - 62,084.9
     - GDS, sign-off FAIL (``drc``)
     - +136.2
     - +17.0
     - 0
     - 0
     - 2.17%, 2.25%
   * - 273.726 x 218.970, M7 straps 0.64 um, memory straps as the base (commit 6ac2155)
     - 62,084.9
     - GDS, sign-off FAIL (``electrical``)
     - +130.7
     - +10.8
     - 0
     - 0
     - 2.24%, 2.65%
   * - as above, scan-enable tree repaired (commit 208e3cb)
     - 62,084.9
     - GDS, release 1.1 (runs/release_1_1.rst)
     - +133.8
     - +5.7
     - 0
     - 0
     - not run

Setup is at the slow corner and hold at the fast corner after routing. Every outline was judged at
placement (slow corner, scan flops and clock gates in, 5% derates and 30 ps of uncertainty, ideal
clocks) and at global route before detailed routing: the final layout placed at +172.7 ps and
global-routed with no overflow at +118.1 ps. The drop is that of the
hand-off's analysis (``flow/handoff_ir.tcl``: slow corner, 0.63 V, activity 0.2 on every net that
no clock drives), which read 2.63% and 2.92% on the base, whose sign-off figures are 2.22% and
2.17%.

First outline
-------------

The first outline kept the base's channels and strips and put the windows in three columns of two
under an 82.8 um band. It placed at +196.8 ps with ideal clocks, routed at the first attempt with
no overflow and no router violations, and ``make compact-signoff SIGNOFF_ARGS=--record`` gave::

    SIGNOFF PASS einbeck_lzp_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +185.8 ps, hold +14.5 ps, static drop 2.68% (18.8 mV) and 156.7 mW. The clock check on
its final layout read 260.8 to 326.9 ps of insertion, 66.1 ps of skew and 97.0 ps of slew at the
clock pin of candidate strip 0.0. The own checks that ran after that sign-off did not check this
outline: the working tree's scripts had changed meanwhile, and make rebuilt the layout in the next
outline before the checks, so their figures are not counted here. The run's lines in
``runs/signoff.csv`` were dropped.

``flow/channel_use.py`` counted the M5 and M7 tracks that carry signal wire in each channel between
facing strips. On the first outline's routed layout the busiest stretch of any channel used 46 of
295 M5 tracks (16%) and at most 9 M7 tracks::

    channel 22.49-36.65 um (14.16 um), M5 21 of 294 tracks (7%), M7 2 of 221 tracks (1%)
    channel 78.43-92.62 um (14.18 um), M5 24 of 295 tracks (8%), M7 6 of 221 tracks (3%)
    channel 223.54-237.72 um (14.18 um), M5 35 of 295 tracks (12%), M7 9 of 221 tracks (4%)
    channel 279.46-293.68 um (14.22 um), M5 19 of 296 tracks (6%), M7 5 of 222 tracks (2%)

These lines count the middle half of the strips' height. Over the south fifth, where the read
data leave, the most was 46 tracks. The channels' rows are removed as too short, so the channels
carry only wire, and 7.1 um keeps that wire within a third of the M5 tracks.

Smaller outlines
----------------

With 7.1 um channels the groups narrow by 14.2 um, but the 82.8 um band then sets the height. The
windows were therefore put in one row of facing pairs, and the band was cut to what the work
memories need. At 283.500 x 226.800 um (a 60.15 um band) the design placed at +174.4 ps and
routed with no overflow and +133.0 ps at global route. At 273.726 x 218.970 um (a 52.32 um band,
the least that holds the work memories) it routed with no overflow and +101.9 ps at global route,
+107.9 ps after detailed routing. Both were built with the outline's size set in
``flow/floorplan.tcl`` and the rest as in commit 290e39d, except that the grid was the base's and
the cost-table gates were not moved.

This is the limit of the arrangement. The height is the strips' 166.6 um plus the band, and a lower
band can't hold the work memories. At 1.25:1 the width follows the height, so narrower channels
would only widen the aisle.

Power grid
----------

On the smallest outline with the base's grid, the hand-off's analysis read 3.63% on VDD and 5.27%
on VSS, worst at the windows. The grid was rebuilt in a scratch session on that routed layout,
with one change at a time, and analysed the same way.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - base
     - 3.63%
     - 5.27%
   * - M7 straps 1.088 um
     - 3.21%
     - 4.52%
   * - M8 and M9 every 6.25 um
     - 3.41%
     - 4.44%
   * - M6 straps 0.576 um
     - 3.19%
     - 4.89%
   * - M7 1.088 um, M8 and M9 2.0 um every 6.25 um
     - 2.84%
     - 3.30%
   * - as above, memory M5 straps 0.216 um (first chosen)
     - 2.54%
     - 3.03%
   * - as above, M6 0.576 um
     - 2.32%
     - 2.84%
   * - as above, core M5 0.216 um
     - 2.24%
     - 2.81%

M8 and M9 can't be wider than 2.0 um. The grid first chosen left M6, the second busiest signal
layer, as in the base, and read 2.17% and 2.25% on the layout of commit 290e39d. Its M7 straps
broke the kit's width rule, and its memory straps cost the router, as the sign-off below shows, so
the final grid has M7 straps of 0.64 um and the base's memory straps.

Clock
-----

The first build of the smallest outline with the stronger grid failed the clock check::

    clock check: insertion 243.5 to 343.4 ps, skew 99.9 ps
    clock check FAULT: skew 99.9 ps over 80.0 ps, u_huff.u_work1.u_macro/clk to u_cost.g_bank\[1\].lit_table\[25\]\[3\]$_DFFE_PP_/CLK

The placer had put both cost tables in the band's east end, centred at (252, 28) um, while their
clock gates stood in the aisle at (146, 130) um. The gated trees came at 337 to 343 ps, against
267 to 277 ps for the rest of the band. ``flow/cts.tcl`` now moves each gate of the compact outline
to the centre of its 1,260 registers before the trees are built. The insertion fell to 241.6 to
296.9 ps and the skew to 55.3 ps, and setup stayed at +146.1 ps.

Review fixes
------------

The second design review (findings 37 to 44 in ``doc/design_review.rst``) found the rows
west of work memory 1 and between the paired windows too short to keep. The window row moved from
40 um to 42.5 um east of the centre line, which leaves 14.4 um of rows at the west edge for the APB
registers, and the gap in each pair grew from 16.2 um to 16.4 um. The token pins' span is clamped
at the core's east edge. The final build gave:

.. code-block:: text

    route: 0 overflowing gcells after global routing
    route: global routes, slow corner, setup 121.8 ps (total 0.0), hold 48.4 ps
    route: 0 violations left by the router after call 1
    slow_setup_wns_ps 136.2
    fast_hold_wns_ps 17.0
    cells 65783
    cell_area_um2 8755.9
    clock check: insertion 258.6 to 314.4 ps, skew 55.9 ps
    clock check: clk, 9441 pins in the tree, worst slew 86.7 ps at u_cand.g_bank\[1\].g_macro\[0\].u_sram.u_macro/clk

The channels now use 12% to 25% of their M5 tracks (at most 37 of 148). The placed layout check
reads 75.5% utilization and the minimum's and the APB registers' boxes at 9.9% and 46.7%.

The final layout, with the grid of the next section, changed the placement a little: setup
+130.7 ps, hold +10.8 ps at the fast corner, 65,942 cells of 8,752.0 um², insertion 249.0 to
315.2 ps, skew 66.3 ps, worst slew 86.9 ps (``clk``, at candidate strip 0.0) and 23.4 ps
(``pclk``), and the channels use 11% to 23% of their M5 tracks (at most 34 of 146).

Sign-off of the smallest outline
--------------------------------

``make compact-signoff SIGNOFF_ARGS=--record`` on the layout of commit 290e39d failed one check::

    FAIL  drc          3 of 4 items passed, 2061 s
            fail rule/M7.W.2: 50 of 'Max. horizontal width of M7 : 640nm' at (106.76, 112.38) in einbeck_lzp, ...
    SIGNOFF FAIL einbeck_lzp_compact (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The M7 straps of 1.088 um break the kit's widest M7 of 0.64 um. Every other check passed, with
setup +150.2 ps, hold +12.4 ps and a drop of 1.99% on VDD and 1.63% on VSS, and the own checks
passed. Its lines in ``runs/signoff.csv`` were dropped.

The straps were cut to 0.64 um. That changed the placement, whose routability estimate sees the
M7 straps, and the router then left 34 violations after its third call, all on M4 at the windows'
pins (spacing, end of line and shorts at x = 139.07, 173.2 and 189.8 um, the pin edges of windows
0, 2 and 3). M7 straps of 0.544 um, as in the base, left 16, and M7 straps of 0.544 um every
5.4 um left 11, at the same pins. The memories' own M5 straps of 0.216 um, which stand 0.3 um from
the pin edge, were the common cause: with the base's 0.12 um straps the layout routed clean after
the router's third call (4, 4, 0 violations), with the M7 straps at 0.64 um. With M6 straps of
0.576 um added, 32 violations were left. The flow's drop analysis reads 2.24% and 2.65% on the
clean layout, which was built at 6 and at 8 threads with the same figures.

The sign-off of commit 6ac2155 then failed one check::

    FAIL  electrical   9 of 13 items passed, 425 s
            fail slew/func/SS: 46 pins over; worst rebuffer300/A 0.4706 ns (at most 0.32), rebuffer4275/A 0.4705 ns (at most 0.32)
    SIGNOFF FAIL einbeck_lzp_compact (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same pins over in the shift mode, and 6 of them at the typical corner. Every other check passed: DRC with the 0.64 um M7 straps, setup +135.6 ps,
hold +10.7 ps, and a drop of 1.76% on VDD and 1.90% on VSS. The own checks passed. The pins over
the limit are the inputs of the inverters that the placement's repair put on ``scan_en``. The
flow's SDC holds ``scan_en`` and ``scan_mode`` constant by case analysis, so the timer gives the
tree no slew (0 ps at the driving inverter's output, 120 ps at its loads), and no repair after
placement touched it. In the compact outline one ``INVx1`` drives ten inverters over about 100 um
of wire (36 fF). ``flow/route.tcl`` now lifts the two constants in the compact outline for one
more ``repair_design -slew_margin 20`` on the global routes, and reads the SDC again. The layout
then routed clean at the first call, and ``signoff run --only slack,electrical`` passed::

    PASS  electrical   13 of 13 items passed, 296 s
    PASS  slack        36 of 36 items passed, 297 s

with setup +134.6 ps and hold +4.1 ps. The hold margin fell from 10.7 ps. The worst hold path runs
inside the builder (``u_huff.word_data_q[29]`` to ``u_huff.u_leaves_ll.table_q[50][6]``, 50.8 ps
of clock skew between them). A further hold repair after the slew repair left the router 19
violations after its third call, so it was not kept.

Not checked here
----------------

The two trial outlines were judged at global and detailed route only and were not signed off. The
drop figures above are the flow's analysis, not the sign-off's, and rest on the specification's
memory power and typical-only memory views, so they are estimates.
