Floorplan, clocking and power
=============================

``einbeck_lzp`` is laid out along its data flow. Positions enter at the north edge over a centre
aisle, where the input stage and the greedy pass sit. Ten tall SRAM strips stand on either side of
the aisle, holding the candidate and choice banks. The DP engine, the builder, the traceback and
the output stages fill a band along the south edge, from which tokens and code lengths leave toward
the bit packer. The APB registers, synchronizers and reset logic sit at the west end of that band.

Outline
-------

The core is sized for a utilization of 46%, counted over standard cells and macros, at a width to
height ratio of 1.25:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Size (um)
     - Area (um²)
   * - ``fakeram7_2048x39``
     - 10
     - 20.33 x 166.6
     - 33,869.8
   * - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 2,247.2
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404.5
   * - Macros
     - 20
     -
     - 37,521.4
   * - Standard cells, A_cells
     -
     -
     - 6,500 (estimate, replaced by the area measured at the first synthesis)
   * - Total
     -
     -
     - 44,021.4

The core area is (37,521.4 + A_cells) / 0.46, and the height is the square root of that area
divided by 1.25. With the estimate, the area is 95,699 um² and the height 276.69 um. Rounded to the
row grid of 0.270 um, the height is 1,025 rows or 276.75 um, and the width is 6,406 sites of
0.054 um or 345.924 um. The core is then 345.924 x 276.75 um (95,734 um²), at a utilization of
45.98%. The die adds 1.35 um on the east and west sides and 1.08 um on the north and south sides
for the pins, which keeps the ratio at 1.25:1 (348.624 x 278.91 um). The outline is fixed from the
measured cell area at RTL freeze.

The height has a floor. The strips take 166.6 um, and a column of three window macros with its
gaps and halos takes about 105 um, so the core must stay at least 272 um high. A smaller measured
cell area therefore lowers the utilization rather than the height.

Macro placement
---------------

Every macro has its signal pins on its west side in R0 orientation, with the read data at the
south end, the write data in the middle and the address, enables and clock at the north end. Its
supply pins are horizontal M4 stripes across its full width every 0.768 um. Coordinates below are
the lower-left corners of the macros in the core, before snapping to the placement grid.

Strips
~~~~~~

The strips stand flush with the north edge at y = 110.15, in two mirrored groups of five. In each
group, strips face each other in pairs across a 14 um channel and stand back to back, 0.5 um
apart, between pairs. The choice strip is innermost and faces the aisle.

.. list-table::
   :header-rows: 1

   * - Macro
     - x (um)
     - Orientation
     - Pins face
   * - Candidate bank 0, macro 0
     - 0.000
     - MY
     - channel 1 (east)
   * - Candidate bank 0, macro 1
     - 34.330
     - R0
     - channel 1 (west)
   * - Candidate bank 0, macro 2
     - 55.160
     - MY
     - channel 2 (east)
   * - Candidate bank 0, macro 3
     - 89.490
     - R0
     - channel 2 (west)
   * - Choice bank 0
     - 110.320
     - MY
     - aisle (east)
   * - Choice bank 1
     - 215.274
     - R0
     - aisle (west)
   * - Candidate bank 1, macro 3
     - 236.104
     - MY
     - channel 3 (east)
   * - Candidate bank 1, macro 2
     - 270.434
     - R0
     - channel 3 (west)
   * - Candidate bank 1, macro 1
     - 291.264
     - MY
     - channel 4 (east)
   * - Candidate bank 1, macro 0
     - 325.594
     - R0
     - channel 4 (west)

A group is 5 x 20.33 + 2 x 14 + 2 x 0.5 = 130.65 um wide, so the aisle is 345.924 - 2 x 130.65 =
84.62 um wide and the south band 276.75 - 166.6 = 110.15 um high. The 160-bit input enters over the
aisle and crosses no channel. The greedy pass writes its data over the strips on M6 to the write
pins in the middle of each strip. The read data leave at the strips' south ends, next to the
band, where the DP walk registers them in the channels (stage D2).

Each channel carries the pins of two strips, 184 signal pins, of which about 100 nets run along it
(read data, address and enables). The channel offers 291 vertical tracks on M5 and 218 on M7 in
14 um, so the channel is used to about 35% on M5 before M7 is needed.

South band
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
     - Orientation
     - Place
   * - Windows 0 to 2
     - 150.000
     - 2.0, 37.6, 73.2
     - MY
     - west column, pins east toward the minimum
   * - Windows 3 to 5
     - 187.564
     - 2.0, 37.6, 73.2
     - R0
     - east column, pins west toward the minimum
   * - Greedy histogram
     - 168.782
     - 111.15
     - R0
     - at the aisle's south end, between the greedy pass and the builder
   * - Final histogram
     - 240.000
     - 2.0
     - R0
     - beside the traceback, pins west
   * - Work memory 0
     - 64.600
     - 2.0
     - MY
     - under the builder, pins east
   * - Work memory 1
     - 91.320
     - 2.0
     - R0
     - under the builder, pins west

The two window columns stand symmetrically about the core's centre line (x = 172.96) with 29.2 um
between them, where E1 to E3 and the six-way minimum are placed. The cost banks and stages D3 and
D4 sit west of the west column, the builder around the work memories, and the traceback with the
token output stage between the east column and the final histogram. The code-length output stage
sits at the south edge between the work memories and the west column.

Blockages and density
~~~~~~~~~~~~~~~~~~~~~

Every macro has a placement halo of 1 um. The 0.5 um gaps between back-to-back strips carry a hard
placement blockage, because rows there would be too short for taps. The channels carry a partial
blockage that holds cell density to 30%, enough for the D2 registers, write-data buffers and
repeaters, so that the placer does not fill them with logic. The region between the window columns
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
     - over the aisle, x = 133 to 213 um, 0.48 um apart
   * - South
     - ``clen_valid``, ``clen_data``, ``clen_ready``
     - 66
     - M5
     - x = 110 to 145 um
   * - South
     - ``tok_valid``, ``tok_data``, ``tok_ready``
     - 34
     - M5
     - x = 200 to 235 um
   * - South
     - ``clk``
     - 1
     - M7
     - x = 3 um, at the southwest corner
   * - West
     - APB (``pclk``, ``presetn`` and the bus), ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``
     - 127
     - M4, M6
     - the south band, y = 5 to 105 um

Routing layers
--------------

Signals route on M2 to M7, and M1 is used only inside cells and for pin access. M8 and M9 carry
power only. The macros obstruct M1 to M4, so M5 to M7 pass over them. Clock trunk wires use double
width and double spacing.

Clock
-----

``clk`` enters at the southwest corner, where the engine's clock spine ends. A trunk of large
buffers runs on M6 along the south band to its centre (about 170 um), and on M7 up the aisle to
its north end (about 215 um). From the trunk's north end, branches run on M6 over the strips to
their clock pins along the north edge (about 146 um each way), and from the band centre east and
west along the band. The tree builder works below the trunk's taps, and the macros' clock pins hang
on the register tree. The longest path from the pin, to the clock pin of candidate bank 0,
macro 0, is about 590 um.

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
     - 12.0
   * - M5
     - vertical
     - straps over each macro, reaching its M4 supply stripes
     - 0.12
     - 4.0
   * - M6
     - horizontal
     - straps over the whole core
     - 0.288
     - 12.0
   * - M7
     - vertical
     - straps, shared with signals
     - 0.384
     - 24.0
   * - M8
     - horizontal
     - power only
     - 1.6
     - 10.0
   * - M9
     - vertical
     - power only, feed points
     - 1.6
     - 10.0

The macro straps at 4 um put at least two straps of each net over the narrowest macro (8.36 um).
The chip's feed is modelled as points on a 50 um pitch on each net's M9 straps, 42 points a net
over the core, an assumption for chip integration to confirm.

IR budget
~~~~~~~~~

Static IR drop is analysed at the typical corner (0.7 V) with the workload's power, and each net
may drop 3%, that is 21 mV. The macros draw 80 mW, 6 mW for each ``fakeram7_2048x39`` and 2 mW for
each smaller macro, or 114 mA. The grid is sized for up to 40 mW in the standard cells, an
allowance that the workload's figure replaces, so each net carries at most 171 mA, or about 4.1 mA
a feed point. The densest load is over a strip group, 42.9 mA over 130.65 x 166.6 um, or 4.9 mA
under each 50 x 50 um cell of feed points.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Estimated drop (mV)
   * - M9 and M8
     - from the feed points across the 50 um cell (sheet resistance of 0.1 ohm/sq assumed)
     - 2
   * - M7
     - 10 um strap segments between M8 straps, 0.6 mA each
     - 1
   * - M6
     - 24 um strap segments between M7 straps, 0.7 mA each
     - 3
   * - M5
     - 12 um strap segments over the macros, 0.1 mA each
     - 1
   * - Vias and pins
     - stacked vias to the macro stripes and cell rails
     - 1
   * - Total
     -
     - 8, against 21

Each segment estimate is the segment's current times its resistance divided by 8, for a load
spread evenly and fed from both ends, using the kit's resistance per micron of M5 to M7. The
estimate leaves more than half of the budget in reserve for the uneven load of the real
placement. The IR figure of record is the one from the sign-off run on the routed design, with the
power from the workload's activity, and it rests on typical-only SRAM power figures.
