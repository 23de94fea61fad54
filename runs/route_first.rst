First routing
=============

The routing stage (``flow/route.tcl``) routes globally on M2 to M7, with the clock trunk and
the tree's upper levels on M6 and M7, stops if any gcell overflows, repairs setup and hold on
the global routes at both corners, routes again, and then routes in detail, calling the router
up to three times until its own check is clean. ``flow/finish.tcl`` fills the rows, writes the
final database and DEF, and extracts parasitics; ``flow/stream_gds.py`` streams the final DEF
with the kit's cell layouts. The stages were run from ``make route`` on the ``NUM_CAND`` = 4
placement, and from ``make cts route final gds clock-check`` (with ``BUILD`` in a scratch
folder) on copies of its floorplan with changed keep-outs and macro places, to find what the
router needs.

Global routing is clean on every run: the first routes overflow 575 to 1,581 tracks and the
congestion rounds remove all of it, leaving a total usage of 5.5% and no gcell over capacity.
Detailed routing on the floorplan as it stands is not clean.

Cause and fix
-------------

Two faults of the floorplan cause nearly all violations. Rows end at the memories' sides
(``row_halo_x`` of 0), so the M1 and M2 rails end 5 nm from each memory's obstructions:
3,846 of the 4,581 violations of ``make route`` are rails against a memory, on M1 and M2.
With rows kept 1.08 um from the memories' sides these vanish. Most of the rest lie at the M4
pins of register files in R0 whose left edge sits three quarters of an M5 pitch off the tracks
((x - 0.012) mod 0.048 = 0.036 um): the east column of windows at x = 173.136 um left 678
violations, and once it was moved by 0.024 um, the final histogram, which then fell on that
offset, left 342. With the final histogram back on its former offset, 4 shorts on M6 remained
at the windows' pins, where the minimum logic fills the 24 um between the two columns. Snapping
every R0 memory to a quarter pitch, widening that gap to 30 um and ending the channels'
blockages 3 um short of the strips' clock pins, all in one run, routed clean in one call of the
router, so which of the three the last shorts needed is not known. These changes belong to
``flow/macros.tcl``.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Router violations
     - Wire (um)
     - Detailed route (s)
   * - as placed (``make route``, three calls)
     - 4,581
     - 409,677
     - 119, 11, 2
   * - rows 1.08 um from the memories' sides
     - 678
     - not recorded
     - 52
   * - and the east window column 0.024 um further east
     - 342
     - not recorded
     - 54
   * - and the final histogram back on its former offset
     - 4 (M6 shorts at the windows)
     - 414,452
     - 399
   * - every R0 memory on a quarter M5 pitch, 30 um between the window columns
     - 0
     - 411,521
     - 49

A further call of the router on the run with 4 shorts went on from its wires and ended with
1 after six minutes, so the stage calls it at most three times and fails unless the count ends
at zero. The last floorplan with the strips also turned (MX and R180), so that their clock pins
face the south band, routed clean in one call as well.

Results of the clean route
--------------------------

These are from the scratch floorplan of the last row, with the tree of ``cts_first.rst``, and
with parasitics extracted by the platform's rules after the route and again after fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global routes
     - Extracted, routed and filled
   * - setup WNS, TNS at the slow corner
     - +85.0 ps, 0
     - +87.3 ps, 0
   * - hold WNS at the slow corner
     - +31.6 ps
     - +13.5 ps
   * - setup WNS at the fast corner
     - +351.1 ps
     - +364.0 ps
   * - hold WNS, TNS at the fast corner
     - +11.0 ps
     - -1.1 ps, -1.1 ps
   * - overflow, router violations
     - 0
     - 0
   * - wire length
     - 515,155 um
     - 411,521 um
   * - cells (taps and fill aside), cell area
     - not counted
     - 56,989, 7,907.0 um2
   * - clock insertion, skew (``make clock-check``)
     - not measured
     - 296.2 to 367.1 ps, 70.9 ps
   * - run time on 8 threads
     - 3 s, repair 14 s
     - detailed route 49 s, extraction and fill 13 s

Repair on the global routes added 3,475 hold buffers at a hold margin of 15 ps; with 5 ps, and
the tree before the split trunk, the extracted fast-corner hold was -9.1 ps on four registers of
the builder. Lines of
``clock_check_slow.log``::

    clock check: insertion 296.2 to 367.1 ps, skew 70.9 ps
    clock check: earliest u_cand.g_bank\[1\].g_macro\[2\].u_sram.u_macro/clk, latest u_ghist.u_macro_wrap.u_macro/rclk
    clock check: clk, 8861 pins in the tree, worst slew 126.3 ps at clock_trunk_aisle_buffer/A
    clock check FAULT: insertion 367.1 ps over 350.0 ps at u_ghist.u_macro_wrap.u_macro/rclk

What failed or went unchecked
-----------------------------

On the floorplan as it stands the route fails with 4,581 violations, so ``make final`` and
``make gds`` can't run on it. On the scratch floorplan the routed tree misses the insertion
limit by 17.1 ps: the aisle's registers and the greedy histogram arrive at 334.0 to 367.1 ps
and the south band's at 306.1 to 350.9 ps, while the tree builder's own figures, on estimated
wires, stay 7 to 13 ps apart within each tap. Fast-corner hold misses by 1.1 ps after
extraction, and the flow has no repair after detailed routing. Hold in shift mode is not
repaired. The chain from the tree to the GDS took 5 min 13 s on the scratch floorplan, 3 min of
it in streaming, with 1,072,481 fill cells. The GDS (154 MB) has the three memories as empty
cells, as the kit has no layout for them; DRC and LVS of it were not run, nor was antenna
repair, since the kit has no antenna rules.
