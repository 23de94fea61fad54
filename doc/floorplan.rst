Floorplan, clocking and power
=============================

``einbeck_lzp`` is laid out along its data flow. Positions enter at the north edge over a centre
aisle, where the input stage and the greedy pass sit. Ten tall SRAM strips, five on either side
of the aisle, hold the candidate and choice banks. The DP engine, the builder, the traceback and
the output stages fill a band along the south edge, from which tokens and code lengths leave toward
the bit packer. The APB registers, synchronizers and reset logic sit at the west end of that band.

Outline
-------

The core is 349.326 x 279.450 um inside a die of 353.646 x 283.770 um, as derived in the
specification (Outline) at RTL freeze.

The strips take 166.6 um of the height, which leaves a south band of about 112.8 um for the DP
engine, the builder, the traceback and the output stages, enough for a column of three window
macros with their halos.

Macro placement
---------------

Every macro has its signal pins on its west side in R0 orientation, with the read data at the
south end, the write data in the middle and the address, enables and clock at the north end. Its
supply pins are horizontal M4 stripes across its full width every 0.768 um. Coordinates below are
the lower-left corners of the macros in the core, before snapping to the placement grid.

Strips
~~~~~~

The strips stand flush with the north edge in two mirrored groups of five, candidate bank 0 and
choice bank 0 in the west group, bank 1 in the east group. Listed from the core's side edge, a group
holds candidate macros 0 to 3 and then the choice strip. The outermost strip is flush with the side
edge and faces inward, and the next ones alternate, so that candidate macros 0 and 1, and 2 and 3,
face each other across channels of about 14 um, while macros 1 and 2, and macro 3 and the choice
strip, stand back to back, 1.08 um apart. The choice strip faces the aisle, which is 84.6 um wide.
The macro scripts (``flow/macros.tcl``) count the strips from ``NUM_CAND`` and compute the
positions, and the placed coordinates are in runs/.

The 160-bit input enters over the aisle and crosses no channel. The greedy pass writes its data
over the strips on M6 to the write pins in the middle of each strip. The read data leave at the
strips' south ends, next to the band, where the candidate store registers them in the channels
(stage D2).

A channel between two facing strips carries the pins of both, 184 signal pins, of which about 100
nets run along it (read data, address and enables). It offers 291 vertical tracks on M5 and 218 on
M7 in 14 um. The plan expected about 35% of M5 to be used. On the routed compact derivative, whose
strips and channels are the base's, the router used at most 46 M5 tracks of a channel over any
stretch of its height (16%), because most nets leave the channel over the strips on M5 to M7.

South band
~~~~~~~~~~

The six window copies stand in two columns of three about the core's centre line, pins facing the
30 um gap between them, where E1 to E3 and the minimum are placed. The columns reach from 8.1 um
above the core's south edge to the foot of the aisle. Both histograms stand on the centre line above
the windows, at the aisle's south end, where the greedy pass and the traceback count into them and
the builder reads them: the greedy histogram lower, pins west, and the final histogram above it,
pins east. Side by side they left the choice strips under 30 um of aisle to face. The builder
stands around its two work memories to the west of the windows, with the code-length output stage
at the south edge below it. The cost banks fill the band between the builder and the west windows,
and the traceback and the token output stage gather at the aisle's foot, between the choice strips'
read ports and the windows.

The register picture (``doc/images/units.png``, from ``flow/unit_picture.py``) shows that the
south band east of the windows stays nearly empty. No unit is drawn there by its connections.
The band's size is set by the strips' height, not by the logic. Its 36,000 um² of rows hold about
8,700 um² of cells after the tree and repair, so about three quarters of it would stay empty in any
arrangement. The builder, the largest unit, is tied to its work memories, to both histograms and to
the cost banks, and the traceback to the choice strips. Moving either east would lengthen those
paths and the clock trunk from the southwest corner, whose insertion delay is 17 ps inside its
limit. The east part of the band keeps its taps and fill cells, and it is free for ECO spares.

Blockages and density
~~~~~~~~~~~~~~~~~~~~~

Every macro has a placement halo of 1 um. The 1.08 um gaps between back-to-back strips carry a hard
placement blockage, because rows there would be too short for taps. The channels carry a partial
blockage that holds cell density to 30%. Once cut to the macro halos, a channel's rows are shorter
than 14 um and are removed, so in practice the channels hold no cells and serve only the wiring,
and the D2 registers stand at the strips' south ends in the band. The region between the window columns
and the APB register region carry a partial blockage that holds density to 60%, so that each ECO
patch can be legalized without moving more than 600 cells. Taps are placed so that every cell lies
within 25 um of a tap along both wells, which the short channel rows also meet.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - North
     - ``cand_valid``, ``cand_data``, ``cand_ready``
     - 162
     - M5
     - over the aisle, 0.48 um apart
   * - South
     - ``clen_valid``, ``clen_data``, ``clen_ready``
     - 66
     - M5
     - west of the centre line, below the code-length output stage
   * - South
     - ``tok_valid``, ``tok_data``, ``tok_ready``
     - 34
     - M5
     - east of the centre line, below the token output stage
   * - West
     - ``clk``
     - 1
     - M4
     - within 6 um of the core's south edge, at the southwest corner
   * - West
     - APB (``pclk``, ``presetn`` and the bus), ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``
     - 127
     - M4
     - along the south band

Routing layers
--------------

Signals route on M2 to M7, and M1 is used only inside cells and for pin access. M8 and M9 carry
power only. The macros obstruct M1 to M4, so M5 to M7 pass over them. Clock trunk wires use double
width and double spacing.

Clock
-----

``clk`` enters at the southwest corner, where the engine's clock spine ends. A trunk of large
buffers runs on M6 from the pin's buffer to a repeater halfway to the band centre, which drives a
buffer at the band centre and one at the aisle's foot. The band's buffer drives the band's tap and
the cost tables' two clock gates. The aisle's buffer drives the aisle's tree directly, which the
tree builder runs up the aisle and over the strips to their clock pins along the north edge. Each
macro's clock pins have a buffer of their own beside the macro, and the tree builder balances that
buffer's input with the registers of its region, so the memory buffers are SLVT to keep the
memories close behind the registers. The longest path from the pin runs to the clock pin of the
outermost candidate strip, about half the core width along the band, the core height up the aisle
and half the width again over the strips, or about 630 um for the core of 349 x 279 um. The trunk
reaches the aisle's foot about 100 ps after the pin, and the tree builder's buffers take the
registers to 318 to 333 ps.

The targets are 80 ps of skew and 350 ps of insertion delay from the pin, at the slow corner, over
every register and macro clock pin of ``clk``. The project's own clock script measures both on the
routed design. ``pclk`` enters on the west edge and has a small tree of its own over the APB
region.

Scan
----

Every functional flop is a mux-D scan flop, and every clock gate is an ICG with ``scan_en`` as its
test enable. There are 16 core chains and one APB chain. The chains are stitched by location after
the first global placement, and no chain ends on the first stage of a synchronizer. The reset
synchronizers stay out of the chains.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Width (um)
     - Pitch of a VDD/VSS pair (um)
   * - M1, M2
     - horizontal
     - cell rails on every row boundary
     - 0.018
     - 0.54
   * - M5
     - vertical
     - straps over the standard-cell area
     - 0.12
     - 5.4
   * - M5
     - vertical
     - straps over each macro, reaching its M4 supply stripes
     - 0.12
     - 1.08
   * - M6
     - horizontal
     - straps over the whole core
     - 0.288
     - 5.4
   * - M7
     - vertical
     - straps, shared with signals
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - power only
     - 1.6
     - 12.5
   * - M9
     - vertical
     - power only, feed points
     - 1.6
     - 12.5

The macro straps at 1.08 um put seven straps of each net over the narrowest macro (8.36 um).
The chip's feed is modelled as points on a 50 um pitch for each net, VSS offset from VDD by half a
pitch in both directions, and each point stands where an M9 strap of its net crosses an M8 strap
of the same net. This is an assumption for chip integration to confirm.

IR budget
~~~~~~~~~

Static IR drop is analysed at the typical corner (0.7 V) with the workload's power, and each net
may drop 3%, that is 21 mV. The requirements give the macros 6 mW for each ``fakeram7_2048x39``
and 2 mW for each smaller macro, 80 mW for the 20. The sign-off adds these to each macro's own
Liberty power at the workload's activity, 63.1 mW for the 20, nearly all of it the energy of
their clock pins, which run every cycle. The macros therefore draw 143.1 mW (204 mA) of the
workload's 156.7 mW, and the standard cells the rest. ``doc/instance_power.rst`` gives each
instance's share.

The sign-off analysis takes 0.4 ohm/sq for M8 and M9, and it joins a stretch of M9 strap only to
the M8 crossing above it. A feed point between two crossings therefore reaches the grid through
up to 25 um of strap, which added about 23 mV to the whole VSS net of the first routed grid. The
feed points now stand on crossings, and M8 and M9 are twice as dense as first built. The worst
drop is at the window memories in the south band, which the DP engine's logic surrounds. The
figures of record are those of the last whole sign-off (runs/release_1_3.rst). They rest on the
specification's memory power, so they are estimates.

Compact derivative
------------------

``einbeck_lzp_compact`` lays out the base's netlist in a core of 273.726 x 218.970 um inside a die
of 278.046 x 223.290 um, as derived in the specification (Compact outline). ``make compact`` builds
it with the base's scripts and the setting ``OUTLINE=compact``, which selects the outline, the
channel width, the window row, the grid and the clock changes described here. Everything not
named in this section is as in the base.

.. image:: images/compact_placement.png
   :width: 600

Strips, aisle and histograms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strips stand as in the base, two mirrored groups of five flush with the north edge, facing in
pairs across channels and standing back to back between pairs. The channels are 7.1 um wide.
They hold no rows, as in the base, and carry the strips' pins and the wires along them. The aisle
between the choice strips is 37.71 um wide. Both histograms stand on the centre line at the aisle's
south end, the greedy histogram lower with its pins west and the final histogram above it with its
pins east, and each choice strip faces 14.7 um of aisle beside them. The rows beside the
histograms are too short to keep, so the aisle's logic lies above the histograms, under the
candidate pins, and in the band below.

South band
~~~~~~~~~~

The band is 52.32 um high, enough for one macro and its margins. The six cost windows stand in
one row of three facing pairs, each pair's pins facing across 16.4 um, and pairs back to back
1.08 um apart. The stages E1 to E3 of a pair's two candidates sit between and above its windows,
and the six-way minimum above the middle pair. The row stands 42.5 um east of the centre line, so
that the builder keeps the band's west part, between and around its two work memories, which
stand at the band's foot 40 um apart with their pins facing each other. The APB registers and
synchronizers stand on 14.4 um of rows at the west edge, west of the work memories and beside
their pins. The gap in a pair and the rows at the west edge are the least that keep rows of 14 um
once cut to the halos and the tracks.

.. image:: images/compact_units.png
   :width: 600

The register picture (``doc/images/compact_units.png``) shows where the placer put each unit. The
band can't hold every unit that the base keeps there. The builder spills into the aisle above the
histograms, and the cost tables fill the band's east end, east of the windows, about 110 um from
the builder and the aisle. Timing is met with that placement (runs/compact_first.rst).

Clock
~~~~~

The trunk is the base's. Each gate of the
cost tables moves to the centre of its 1,260 registers before the trees are built, since the
placer puts the tables up to 150 um from their gates, and the gated trees came 70 ps after the
rest of the band. The derivative holds every pin of the ``clk`` and ``pclk`` trees to 100 ps of
slew at the slow corner, which its own clock check measures (``CLOCK_SLEW_LIMIT_PS``).

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - Limit
     - Base
     - Compact derivative
   * - Insertion delay of ``clk``
     - 350 ps
     - 270.3 to 333.4 ps
     - 225.7 to 299.0 ps
   * - Skew of ``clk``
     - 80 ps
     - 63.2 ps
     - 73.3 ps
   * - Worst slew in the ``clk`` tree
     - 100 ps (derivative)
     - 91.0 ps at the clock pin of candidate strip 0.0
     - 82.4 ps at the clock pin of candidate strip 0.0

The figures are from ``make clock-check`` on the layouts of runs/mend_ports.rst. The margin to the
insertion limit is 16.6 ps in the base and 51.0 ps in the derivative. The worst slew is at the clock
pin of the outermost west strip, whose buffer stands at the aisle's north end, since the channels
hold no rows. It rests on the memories' typical-only pin load, so it is an estimate. The ``pclk``
tree's worst slew is 25.0 ps in the base and 21.1 ps in the derivative. The check reads both trees
at both corners in both modes.

Power grid
~~~~~~~~~~

The derivative draws the base's power from 61% of its core. With the base's grid the flow's drop
analysis (activity 0.2, slow corner) read 3.6% on VDD and 5.3% on VSS at the windows, against 2.6%
and 2.9% for the base. The derivative's M7, M8 and M9 straps are therefore as wide as the kit's
rules allow, and M8 and M9 are twice as dense. The same analysis then reads 2.24% and 2.65%
(runs/compact_first.rst).

.. list-table::
   :header-rows: 1

   * - Layer
     - Base
     - Compact derivative
   * - M7 straps
     - 0.544 um, a pair every 10.8 um
     - 0.64 um (the layer's widest), a pair every 10.8 um
   * - M8 and M9 straps
     - 1.6 um, a pair every 12.5 um
     - 2.0 um (the layers' widest), a pair every 6.25 um

Wider M7 straps and wider straps over the memories read lower still in the flow's analysis, but
M7 straps of 1.088 um broke the kit's width rule, and memory straps of 0.216 um left the router
violations at the windows' pins.

The feed points are written for the derivative's grid into ``flow/power_sources_compact.toml``, 30
for VDD and 20 for VSS, on the same 50 um pitch for each rail as the base's.

Spare islands
-------------

``einbeck_lzp_compact_spares`` is the compact derivative with the spare islands of the
specification (Spare cells), the base layers of the stepping on which ECO 1 and ECO 2 are made in
metal only. ``make compact-spares`` builds it with the compact derivative's settings and
``SPARES=1``, which keeps the aisle's rows beside the histograms (below) and lays the islands
(``flow/spares.tcl``) after the first global placement, before the scan chains are stitched. The
outline, macros, pins, grid and clock trunk are the compact derivative's. The tree is built again
and reaches the 97 spare flops too, and the chains are stitched again with them.

.. image:: images/compact_spares_placement.png
   :width: 600

Aisle beside the histograms
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``doc/images/compact_placement.png`` the aisle beside the two histograms holds no cells. Each
choice strip faces 14.7 um of aisle there, and the rows, cut 1.08 um short of each macro, are
12.5 um long. ``flow/short_rows.tcl`` removes every row piece under 14 um, as the base's channels
need, and so it removed these too: 516 pieces, 6,423 um of rows or 1,734 um². With ``SPARES=1`` the
pieces of 8 um and more between the choice strips stay. The tap insertion gives each of them a tap
at its ends, as at every row's end, so every site there is within 12.5 um of a tap, under the
kit's 30 um, and the layout check (``CHECK_SPARES``) finds a tap in each. The channels' pieces,
under 5 um, are still removed. The placer fills the aisle's rows beside the histograms (placement
picture above), and islands of the coarse grid stand there too.

Islands
~~~~~~~

97 islands of 26 cells stand on the grid of the specification. The boxes of the units with the
fine grid, after the first global placement, are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Box of the fine grid (um)
     - Islands on the fine grid
   * - DP engine's selection
     - ``u_dp`` minimum tree, literal nodes and the registers of E1 to E3
     - 142.2 to 208.5 by 0 to 61.4
     - 24
   * - APB and control registers
     - ``u_apb``, ``u_ctrl_cdc``, ``u_status_cdc``
     - 0 to 22.6 by 27.4 to 61.9, at the west edge
     - 4
   * - input stage
     - ``u_input``
     - 113.5 to 158.5 by 190.2 to 223.3, at the aisle's north end
     - 11

Boxes are in die coordinates, and a box grown past the core's edge is cut by it. The 58 islands
of the coarse grid fill the band, the aisle and the aisle's north end. No island stands within
4 um of a memory's pin edge: with islands there, the first route left 11 router violations at the
windows' pins (runs/compact_spares_first.rst). The flops of four islands, three in the control
box and one beside it, are on ``pclk`` and join the APB chain, which grows from 98 to 102 flops;
the other 93 join the core chains, which hold 544 or 545 flops each. The spares' cells are fixed
before the incremental placement and the tie cells' spreading, so repair and the tree builder
work around them. At placement the flow reads +199.7 ps of setup and +6.8 ps of hold with ideal
clocks, against +172.7 ps and +6.7 ps for the derivative without spares (release run,
runs/release_1_2.rst).

Metal-only changes
~~~~~~~~~~~~~~~~~~

``einbeck_lzp_compact_eco1`` and ``einbeck_lzp_compact_eco2`` make ECO 1 and ECO 2 on the spares
level in metal and via layers only (``make compact-eco1``, ``make compact-eco2``). Each runs the
change's own script, ``eco/eco1.tcl`` or ``eco/eco2.tcl``, as for the base, with
``eco/eco_spares.tcl`` in place of the steps that add and remove cells:

* A register of the change takes the nearest free spare flop on its neighbour's clock at once,
  since the script reads its output. Its D input leaves the island's tie for the change's net. It
  keeps its place in its chain, so the chains stay as they were.
* Each gate is recorded and bound once the whole change is known, to the nearest free spare of its
  kind, or to a group of spares for a kind that the islands lack (specification, Spare cells). A
  gate's place is the centre of the pins that its nets reach. Gates in series with the start's
  logic, whose output reaches a pin other than a flop's D or scan input, are bound first, so that
  they take the nearest spares, and each gate's place is found again from the spares already taken.
* A constant of the change joins the nearest island's tie. A cell of the start that drives nothing
  afterwards (the tie cells of ECO 1's nodes) stays in place. A spare that a revision no longer
  uses (ECO 1's OR gate on ``prdata[0]``, which ECO 2 replaces) goes back to its island's tie.
* The wires of every net whose pins changed, the islands' tie nets among them, are taken out and
  routed again over the start's other wires. No cell is placed and the fill stays.

Each revision's reports are ``bindings.tsv`` (every gate, the spare that takes it and its distance
from the gate's place), ``islands.tsv`` (the spares that each island has left, by kind, and the
island's unit) and ``masks.txt`` (``eco/masks.py``: the shapes that the change removes and adds on
each layer, from the start's and the result's DEF). ``masks.py`` fails if V7, M8, V8 or M9 change.
``eco/eco_finish.tcl`` fails the revision if a cell of the start, fill included, is added,
removed, moved or resized.

Spares left after ECO 2
~~~~~~~~~~~~~~~~~~~~~~~

Each island counts to the unit that most of the 50 nearest named cells belong to. The release
run's ECO 2 (``islands.tsv``, runs/release_1_2.rst) leaves:

.. list-table::
   :header-rows: 1

   * - Unit
     - Islands
     - Flops left (clock)
     - Majority
     - NAND2, NOR2, AND2, OR2
     - Inverters
     - Each other kind
   * - ``u_dp``
     - 27
     - 20 (``clk``)
     - 8 of 54
     - 54, 54, 54, 46
     - 59 of 108
     - 24 to 27
   * - ``u_huff``
     - 27
     - 26 (``clk``)
     - 54
     - 54, 54, 50, 54
     - 105
     - 26 to 27
   * - ``u_cost``
     - 19
     - 19 (``clk``)
     - 28 of 38
     - 38 each
     - 76
     - 19
   * - ``u_input``
     - 9
     - 9 (``clk``)
     - 18
     - 9, 2, 2, 3 of 18 each
     - 36
     - 9
   * - ``u_sched``
     - 4
     - 3 (``clk``)
     - 8
     - 6, 3, 6, 4
     - 13
     - 3 to 4
   * - ``u_trace``
     - 3
     - 3 (``clk``)
     - 6
     - 6, 6, 6, 4
     - 12
     - 3
   * - ``u_status_cdc`` and ``u_apb``, west edge
     - 4
     - 2 (``pclk``)
     - 8
     - 2, 4, 1, 6
     - 12
     - 3 to 4
   * - ``u_ghist``, ``u_greedy``
     - 4
     - 4 (``clk``)
     - 8
     - 5, 4, 6, 5
     - 16
     - 3 to 4

The whole block keeps at least twice what either change took of every kind, but not in every
unit. ECO 1 took 46 of the DP engine's 54 majority gates, so a third change with compares of its
size there would bind most of them in the cost tables and the builder beside it, 20 to 80 um away.
ECO 2 took 16 of the input stage's 18 NOR gates, 16 of its AND gates and 15 of its OR gates. The two
``pclk`` flops left take a change with as many new APB registers as ECO 2, no more. These stay open
(README, release 1.2).
