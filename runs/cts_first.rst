First clock tree
================

The clock tree stage (``flow/cts.tcl``) was developed on the placement of the 20-macro
design and then run from ``make cts`` on the placement of the ``NUM_CAND`` = 4 design
(16 macros, 49,535 placed cells). ``scripts/clock_check.tcl`` measures the late arrival of
the rising edge at every register and macro clock pin of ``clk`` at the slow corner. After
the tree the parasitics are placement estimates with clock wires priced as M5; the routed
tree is measured on extracted parasitics in ``route_first.rst``.

A BUFx24 at the ``clk`` pin drives, on a double-width, double-spacing rule on M6 and M7, a
BUFx24 at the centre of the south band and one at the south end of the aisle. The first drives
the tap of the south band (a BUFx16f at the centre of its clock pins) and the two clock gates of
the cost tables, the second a BUFx24 halfway up the aisle, which is the tap of the aisle. The
tree builder works below the two taps and the two gated nets, and builds the small tree of
``pclk``. The clock pins of the south-band memories are taken off ``clk`` before the tree and
hung on the nearest leaf after it. Each strip gets a BUFx12f on the aisle's tap, because its
clock pin stands at the north end of a channel, 60 um and more from any register, and the
channels take no cells.

Cause and fix
-------------

The first trees missed both limits by far. Trunk buffers made before the sinks were moved
took their own input with the sinks, which made a loop and left ``clk`` unpropagated. Five
region taps, each balanced inside but not against the others, spread from 85 to 150 ps below
their taps. The strips' clock pins, hung on the nearest leaf 65 to 146 um away, reached 668 ps
with 828 ps of slew. Left on a tap of their own, the tree builder gave them 307 ps of slew, and
a buffer put beside each strip was moved 90 um into the aisle by the legalizer. Two taps, the
aisle's tap being a trunk buffer, and a BUFx12f for each strip met both limits on the estimate.
The routed tree then showed 180 to 240 ps of slew at the far ends of the trunk, which one
buffer drove over about 400 um. A buffer at the centre of the south band, driving all of it,
cut that to 85 ps and the hold buffers from 5,098 to 3,613; splitting the trunk at the pin into
the south band's and the aisle's branches took the routed insertion from 374.7 to 367.1 ps.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Hold buffers
   * - five region taps, macros on the nearest leaf (20 macros)
     - up to 668
     - 535 (against a clock gate's pin, which that version of the check took for a sink)
     - 7,929
   * - two taps, strips on a tap of their own (20 macros)
     - 286 to 453
     - 167
     - 4,347
   * - strip buffers, aisle tap behind a trunk buffer (16 macros)
     - 262 to 375
     - 113
     - 5,393
   * - aisle tap on the trunk, BUFx12f strip buffers (16 macros)
     - 261.5 to 327.6
     - 66.1
     - 5,098
   * - and a trunk buffer at the centre of the south band
     - 282.7 to 341.2
     - 58.6
     - 3,613
   * - and the trunk split at the pin into the south band's and the aisle's (``make cts``)
     - 286.9 to 340.5
     - 53.6
     - 3,677

Lines of the clock check on the last tree::

    clock check: 8205 clock pins of registers and macros on clk
    clock check: insertion 286.9 to 340.5 ps, skew 53.6 ps
    clock check: earliest u_huff.u_merge.leaf_q\[1\]\[1\]$_DFFE_PP_/CLK, latest u_ghist.u_macro_wrap.u_macro/wclk
    clock check: clk, 8977 pins in the tree, worst slew 179.4 ps at u_cand.g_bank\[0\].g_macro\[0\].u_sram.u_macro/clk
    clock check: pass at the slow corner

Three other trees were tried on a scratch copy of the floorplan and measured after routing.
Feeding the aisle's tap straight from the pin's buffer slowed the south band and gave 83.2 ps
of skew and 379.2 ps of insertion. Offering the tree builder BUFx16f and BUFx24 gave 116.3 ps
and 410.8 ps. Hanging the memories on the net above the nearest leaf loaded that net and gave
115.7 ps and 393.7 ps already before routing.

Results after the tree
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, TNS at the slow corner
     - +54.6 ps, 0
   * - hold WNS at the slow and fast corners
     - +8.3 ps, +5.7 ps
   * - setup WNS at the fast corner
     - +280.5 ps
   * - clock buffers (``clk`` and ``pclk``)
     - 392
   * - tree below the taps (tree builder's figures)
     - south 140.0 to 146.7 ps, aisle 164.5 to 177.6 ps, gated 146.5 to 154.1 ps
   * - ``pclk``
     - 61.9 to 62.3 ps, 10 buffers
   * - ``scan_en``
     - 156 buffers, largest fanout 67 (placement's tree)
   * - cells, SLVT share
     - 53,289, 0.2%
   * - run time on 8 threads
     - 27 s (the tree with one trunk buffer, as timed)

Hold repair at the fast corner added 3,623 buffers, about 7% of the cells.

What failed or went unchecked
-----------------------------

The clock check failed, as it must, on three bad inputs: a limit of 20 ps on the tree without
the centre buffer (``skew 66.1 ps over 20.0 ps``), the placed design without a tree (insertion
up to 31,536 ps), and a copy of ``constraints/func.sdc`` with ``set_max_transition -clock_path
100`` (eight faults at the fast corner, from 113.8 ps at ``clock_tap_south_buffer/A`` to
170.5 ps at a strip's clock pin). ``constraints/func.sdc`` sets no clock-path slew limit, so the
check only reports slews. The strips' clock pins see 170 to 180 ps of slew in the placement
estimate and 25 to 80 ps at the slow corner once routed and extracted, because their buffers
stand at the aisle. On a scratch floorplan with the strips turned (MX and R180), so that their
clock pins face the south band, the buffers stood beside the pins and the routed slews were
25 to 28 ps. Hold in shift mode is not repaired by the flow, which times only ``func``: after
the first tree it read -25.7 ps at the fast corner. The figures rest on the memories' typical-only views.
