Integration
===========

The chip carries 16 instances of ``einbeck_lzp``, one in each compression engine. Each is the same
hard block, an ASAP7 layout with 20 SRAM macros that takes positions from the engine's match
search engine on its north edge and sends tokens and code lengths to the bit packer from its
south edge. The block is handed over in three revisions, the base, ECO 1 and ECO 2, and as a
compact derivative of the base in a smaller outline (Compact derivative, below). The ECO
revisions keep the ports, pins, pin order, outline, clock tree and placement of the base, which
their sign-off configurations (``signoff/einbeck_lzp_eco1.toml``, ``signoff/einbeck_lzp_eco2.toml``)
hold frozen, so one floorplan slot serves all three. They differ in a few cells, which change the
tie rule of the parse, REVISION and, on ECO 2, CTRL bit 1.

Measured figures are from the release 1.3 sign-off and the project's own checks recorded in
runs/release_1_3.rst, unless a row names another record.

Outline and layers
------------------

The block is a rectangle, derived in the specification (Outline) and fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die, the block's boundary
     - 353.646 x 283.770 um, 100,354.1 um²
   * - Core
     - 349.326 x 279.450 um, 2.16 um inside the die on every side
   * - Width to height
     - 1.25:1
   * - 16 instances
     - 1.606 mm²
   * - Macros
     - 10 ``fakeram7_2048x39``, 8 ``fakeregfile_128x64``, 2 ``fakeram_256x64``, 37,521.4 um²
   * - Standard cells after synthesis
     - 50,512
   * - Utilization at the floorplan
     - 45.99%

Signals route on M2 to M7, and M1 is used only inside cells and for pin access. M8 and M9 carry
power only. The top routes no signal over the block. The abstract obstructs the signal layers, M1
to M7, over the whole die, since the block's wiring and its lower grid use them. On M8 and M9 it
gives the VDD and VSS pins with every strap of the block's grid there, 22 a net on M8 and 27 (VDD)
and 28 (VSS) on M9 (``build/handoff/<revision>/logs/abstract.txt``), and no obstruction: the top
joins the grid on M9 and keeps its own M8 and M9 shapes off the straps of the other net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
   * - M1, M2
     - cell pins, signals on M2, VDD and VSS rails on every row boundary
   * - M3
     - signals
   * - M4
     - signals, the west edge pins, the macros' own supply stripes
   * - M5
     - signals, the north and south edge pins, vertical straps over the cells and over each macro
   * - M6
     - signals, the clock trunk along the south band, horizontal straps over the core
   * - M7
     - signals, the clock trunk up the aisle, vertical straps shared with signals
   * - M8
     - horizontal straps, power only
   * - M9
     - vertical straps, power only, and the block's VDD and VSS pins

The macros obstruct M1 to M4, so the block's own wiring passes over them on M5 to M7.

Hand-off views
--------------

``make handoff`` writes the views of the base and of both ECO revisions, each into
``build/handoff/<revision>/``. Every view is named after the top, ``einbeck_lzp``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - Routed database
     - the final layout, with the placement, the clock tree, the routing and the power grid
   * - GDS
     - the layout stream. The kit has no layout for the memories, so their cells are empty and
       the chip's merge must supply them
   * - Netlist
     - the final Verilog netlist, scan chains and tree included
   * - SPEF
     - extracted parasitics, one file for each corner, slow and fast
   * - SDC
     - one file for each mode, ``func`` and ``shift``, as in ``constraints/`` with the reference
       register of the port budgets named
   * - LEF abstract
     - the outline, every signal pin with its layer and position, the VDD and VSS pins with their
       straps on M8 and M9, and obstructions on M1 to M7
   * - Liberty
     - a timing model at the slow and the fast corner, every arc from the ``clk`` or ``pclk`` pin
       with the block's clock tree inside it

Each revision's folder also holds setup and hold reports for both modes at both corners, a
congestion report from a global route of the final placement, a static IR report and a README
that lists the files. The constraints in ``constraints/`` take the reference register of the port
budgets from the layout's clock arrivals through the sign-off command's SDC helper
(``at_mean_arrival``). The handed-over SDC files name instead the register whose clock arrival at
the slow corner is nearest the mean of all registers (``flow/handoff_sdc.tcl``), so that they read
without the helper. The Liberty views are written from the
functional constraints without the driving cell, so the top's own drivers time the inputs.

Pins
----

``flow/pins.tcl`` gives each interface a span of one edge, and the pin placer sets the order and
position of the pins within it from the placement. Pins on one edge stand at least two routing
tracks apart (0.096 um on M4 and M5). They are fixed after placement, and the ECO revisions keep
them, so the exact positions are those of the LEF abstract.

The pins stand on the tracks of the platform's track set-up, counted from the block's origin, and
the top must place each instance so that they stay on its own tracks. With the top's tracks set
up in the same way, the instance origin (the DEF location) must sit on a multiple of 0.048 um plus
the residue in the table. The hand-off builds a scratch top with an MY and an R0 instance facing
across a channel and routes seven nets into north, south and west pins of both with 0 violations
(``logs/top_check.log`` of each revision, ``flow/handoff_top_check.tcl``).

.. list-table::
   :header-rows: 1

   * - Orientation
     - x mod 0.048 um
     - y mod 0.048 um
   * - R0 (N)
     - 0
     - 0
   * - MY (FN)
     - 0.042
     - 0
   * - MX (FS)
     - 0
     - 0.030
   * - R180 (S)
     - 0.042
     - 0.030

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Span
   * - Candidates in
     - ``cand_valid``, ``cand_data[159:0]``, ``cand_ready``
     - 162
     - north
     - M5
     - over the centre aisle, 2 um in from the choice strip on either side
   * - Code lengths out
     - ``clen_valid``, ``clen_data[63:0]``, ``clen_ready``
     - 66
     - south
     - M5
     - from 10 um west of the builder's western work memory to the centre line
   * - Tokens out
     - ``tok_valid``, ``tok_data[31:0]``, ``tok_ready``
     - 34
     - south
     - M5
     - from the centre line to 50 um east of the eastern window column
   * - APB, core reset, scan
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
       ``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]``, ``pready``, ``prdata[31:0]``,
       ``pslverr``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 127
     - west
     - M4
     - from 12 um above the core's south edge to 2 um below the strips
   * - Core clock
     - ``clk``
     - 1
     - west
     - M4
     - within 6 um above the core's south edge, at the southwest corner
   * - Supply
     - ``VDD``, ``VSS``
     - straps
     - over the core
     - M9
     - vertical straps 1.6 um wide, one pair every 12.5 um

The inputs ``cand_data[159:153]`` (reserved) and ``pprot`` are not read. On the base and ECO 1
``pwdata[31:1]`` and ``pstrb[3:1]`` are not read either, and ECO 2 reads ``pwdata[1]`` as well.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Tree
   * - ``clk``
     - west, at the southwest corner
     - 1.25 ns
     - 10 ns
     - trunk on M6 to the band centre and the aisle's foot, then the tree builder's buffers
   * - ``pclk``
     - west edge
     - 10 ns
     - 10 ns
     - a small tree over the APB region

The two clocks are asynchronous. Every crossing passes a two-flop synchronizer or a four-phase
handshake inside the block, so the top need not relate them. Both modes use 30 ps of setup and
10 ps of hold uncertainty, and derates of 5% on cells and nets, 10% on the memories.

.. list-table::
   :header-rows: 1

   * - Figure of ``clk``
     - Corner
     - Limit
     - Measured
     - Run
   * - Insertion delay from the pin, over every register and macro clock pin
     - slow
     - 350 ps
     - 270.3 to 333.4 ps
     - clock check, runs/release_1_3.rst
   * - Skew
     - slow
     - 80 ps
     - 63.2 ps
     - clock check, runs/release_1_3.rst
   * - Insertion delay and skew
     - fast
     -
     - not measured
     -
   * - Slew at the register clock pins
     - typical
     - 60 ps
     - 24.8 ps
     - sign-off ``clocks``, runs/release_1_3.rst

The latest sink is a cost-table register behind its clock gate, 16.6 ps under the limit. The project's clock
check measures the insertion and skew of ``clk`` at the slow corner. At both corners it reads the
slew at every pin of the ``clk`` and ``pclk`` trees. The base's SDC sets no
clock-slew limit, so for the base those slews are reported and judged by the sign-off's
``clocks`` check alone, and the check passes at the fast corner once both trees are traced.

The neighbouring engine blocks are built to the same insertion limit of 350 ps from the pin. The
top balances the ``clk`` pin of each instance with the clock pins of the blocks that exchange data
with it (the match search engine and the bit packer), taking the block as a sink with 270.3 to
333.4 ps of its own insertion at the slow corner. The Liberty views carry that insertion in their
arcs, and every port budget below counts from the mean clock arrival at the block's registers.

Port budgets
------------

Budgets are those of ``constraints/func.sdc`` and ``constraints/shift.sdc``. An input delay is the
time that the top takes outside the block, and an output delay the time that it leaves for itself
after the pin, both counted from the mean clock arrival at the block's registers. Every minimum
delay is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``func``
     - ``cand_valid``, ``cand_data``, ``tok_ready``, ``clen_ready``, ``scan_in[15:0]``
     - ``clk``, 1.25 ns
     - 500 ps, 40%
     -
   * - ``func``
     - ``cand_ready``, ``tok_valid``, ``tok_data``, ``clen_valid``, ``clen_data``,
       ``scan_out[15:0]``
     - ``clk``, 1.25 ns
     -
     - 560 ps, 44.8%
   * - ``func``
     - APB inputs
     - ``pclk``, 10 ns
     - 5 ns, 50%
     -
   * - ``func``
     - ``pready``, ``prdata``, ``pslverr``
     - ``pclk``, 10 ns
     -
     - 5 ns, 50%
   * - ``func``
     - ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``, 10 ns
     - 500 ps, 5%
     - 560 ps, 5.6%
   * - ``shift``
     - every core stream port and ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``, 10 ns
     - 2.5 ns, 25%
     - 2.5 ns, 25%
   * - ``shift``
     - every APB port and ``scan_in[16]``, ``scan_out[16]``
     - ``pclk``, 10 ns
     - 2.5 ns, 25%
     - 2.5 ns, 25%
   * - both
     - ``rst_n``, ``presetn``
     - asynchronous
     - 1.25 ns from the pin to the synchronizer, no hold check
     -
   * - both
     - ``scan_mode``, ``scan_en``
     - static
     - 0 in ``func``, 1 in ``shift``, by case analysis
     -

The block assumes that each input is driven by a ``BUFx4_ASAP7_75t_R`` and that each output sees
5 fF, in both modes. The top must therefore:

* bring each input to the pin within its input delay of the clock edge and change it no earlier
  than that edge,
* capture each output within its output delay after the pin, its own setup and clock offset
  included,
* drive each input at least as strongly as a ``BUFx4_ASAP7_75t_R`` and load each output with no
  more than 5 fF, buffering near the pin where its wire is longer,
* keep ``scan_mode`` and ``scan_en`` low in functional operation.

Every input is registered directly behind its pin, and every output comes from a flop, except as the
Interface chapter lists under Ports: ``tok_ready`` and ``clen_ready`` drive flop enables,
``cand_valid`` and ``cand_data[152]`` pass the acceptance logic, ECO 2's CTRL bit 1 loads from
``pwdata[1]``, and ``cand_ready`` and ``pready`` are gated by the synchronized resets. The budgets
above hold for these paths too. The block's worst setup path at sign-off runs inside the builder,
with +164.7 ps (runs/release_1_3.rst). With the flow's extraction the worst input path, into the
candidate word register, has +181.1 ps and the worst output path (``tok_data[3]``) +284.5 ps
(runs/mend_ports.rst). This slack belongs to the block, and the top's share is the input or
output delay alone.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Minimum low time
     - Synchronizer
   * - ``rst_n``
     - ``clk``
     - 4 ``pclk`` periods (40 ns, 32 ``clk`` cycles), both clocks running
     - two clocked flops, so assertion and release are both taken on ``clk``
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` periods (40 ns), both clocks running
     - two clocked flops, so assertion and release are both taken on ``pclk``

Both resets are active low and may be asserted alone or together, at any time, and released in
either order, because neither waits for the other domain's handshake. ``cand_ready`` and
``pready`` are gated by their domain's synchronized reset, so no port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Item
     - Core reset alone
     - APB reset alone
   * - Blocks in flight
     - dropped with their tokens and code lengths
     - continue
   * - ``cand_ready``
     - low from the second ``clk`` edge that samples the pin low until at least 128 ``clk`` cycles
       after the second edge that samples it high, while the histograms are cleared
     - unaffected, but no block starts once the cleared CTRL reaches the core
   * - ``tok_valid``, ``clen_valid``
     - low from the third ``clk`` edge that samples the pin low until a new block is sent
     - unaffected
   * - ``pready``
     - unaffected
     - low from the second ``pclk`` edge that samples the pin low to the second that samples it
       high, and an access in flight then completes as the Interface chapter gives (Resets)
   * - CTRL
     - kept, and sent to the core again after the reset
     - cleared, so no block starts until ENABLE is written again
   * - STATUS, BLOCKS
     - STATUS.RESET reads 1, IDLE and BLOCKS read 0
     - IDLE reads 1 and BLOCKS 0 until the first status round, within 16 ``pclk`` periods

The bit packer must discard a block whose end-of-block token or twentieth code-length beat has not
arrived when the core reset is asserted, and the next token after the reset starts a new block, so
the packer must see the engine's ``rst_n`` or an equivalent.

In scan mode (``scan_mode`` high) each domain takes its reset straight from its pin, bypassing the
synchronizer, so the tester controls it. The ready outputs stay gated by the synchronizer's clocked
second stage in every mode, so no path runs from a reset pin to an output. The synchronizer flops
are in no scan chain.

Registers
---------

The APB4 slave answers every access with one wait state. A write takes effect at the edge that
completes the access, and CTRL is written only when ``pstrb[0]`` is set.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - read/write
     - 0
     - bit 0 ENABLE, bit 1 FAR3_DROP on ECO 2, other bits read 0
   * - 0x004
     - STATUS
     - read
     - see Resets
     - bit 0 RESET (the core is in reset), bit 1 IDLE (no block in flight)
   * - 0x008
     - BLOCKS
     - read
     - 0
     - blocks completed since the core reset, modulo 2^32
   * - 0x00C
     - REVISION
     - read
     - constant
     - 0 on the base, 1 on ECO 1, 2 on ECO 2

Writes to STATUS, BLOCKS and REVISION change nothing and answer without PSLVERR. Any other offset
reads 0, changes nothing and answers with PSLVERR. STATUS.IDLE and BLOCKS follow the core within
16 ``pclk`` periods.

A write to CTRL reaches the core's copy within 7 ``pclk`` plus 5 ``clk`` periods (76.25 ns) after
the edge that completes it, as one word, never as a mix of two values. Each block takes the core's
copy in the cycle in which its first position is accepted, and keeps it to its end. A block that
starts before the write completes takes the old value, one that starts 76.25 ns after it the new
value, and one in between either value whole. ENABLE only gates the start of a block, and a block
that has started when ENABLE falls completes.

The block is brought up in this order.

1. Hold ``rst_n`` and ``presetn`` low for at least 40 ns with both clocks running, and release
   them in either order.
2. Read REVISION to find the revision.
3. Write CTRL with ENABLE set, and on ECO 2 with FAR3_DROP as wanted, in one write. A write during
   a core reset is kept and reaches the core after it.
4. Follow progress in BLOCKS and STATUS.IDLE.

To apply a new FAR3_DROP from a known block on, clear ENABLE, wait 76.25 ns, then write the new
value together with ENABLE. Blocks that started before the cleared ENABLE reached the core run to
their end with the old value, and every later block takes the new one, since both bits reach the
core in one load.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO 1
     - ECO 2
   * - REVISION
     - 0
     - 1
     - 2
   * - CTRL bit 1
     - reads 0, writes ignored
     - reads 0, writes ignored
     - FAR3_DROP, read/write, reset 0
   * - Tie between the literal step and the best candidate
     - literal
     - the match
     - the match
   * - Tie between candidates
     - lowest index
     - greatest length, then lowest index
     - greatest length, then lowest index
   * - Length-3 candidates with a distance over 4,096
     - kept
     - kept
     - dropped in both passes in every block that starts with FAR3_DROP set

A candidate's length is taken after shortening to the block end. With FAR3_DROP clear, ECO 2
parses as ECO 1. The word formats, the order of the streams and the throughput are the same in all
three revisions.

Output streams
--------------

Both streams to the bit packer are valid/ready on ``clk``. A word is transferred at a rising edge
at which valid and ready are both high. ``tok_valid`` and ``clen_valid`` do not depend on their
ready inputs, and once high each stays high with its data unchanged until the word is transferred,
unless a core reset intervenes. ``tok_ready`` and ``clen_ready`` drive only the enables of the
output flops. The word formats are given in the Interface chapter.

Blocks leave both streams in the order in which their first positions were accepted. Every token
of a block, its end-of-block token included, is transferred before the block's first code-length
beat is offered, and each block sends exactly 20 beats. The tokens of block k + 1 start before the
code lengths of block k. With the input at full rate, both streams ready and blocks k and k + 1 of
2,048 positions each, at most B = 900 tokens of block k + 1 are transferred up to and including the
cycle of block k's last beat. After a shorter block k more tokens of block k + 1 can come ahead.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Tokens of a block, end-of-block token included
     - at most 2,049 (a block of 2,048 literals)
     - Interface chapter
   * - Tokens of block k + 1 ahead of block k's last beat, bound B, full blocks k and k + 1
     - 900
     - Interface chapter
   * - The same, by the schedule
     - 619
     - specification (Receiver token bound)
   * - The same, measured (``tokens_ahead``, bench run workload)
     - 619
     - runs/signoff.csv, recorded by the sign-off of runs/release_1_3.rst
   * - Block k's last beat after its end-of-block token, steady state
     - 860 cycles
     - specification (Timeline of one block)
   * - Code-length beats of a block
     - 20 beats of 64 bits, in the last 22 cycles of the final build
     - specification (Huffman builder)
   * - Interval between block completions
     - 2,290 cycles
     - sign-off ``goals``, runs/release_1_3.rst
   * - Longest interval with a packer that stops after each end-of-block token until the code
       lengths arrive (``hold_block_cycles``)
     - 2,512 cycles
     - runs/signoff.csv

A packer that writes each block's code lengths before its data holds a block's tokens until its code
lengths arrive. To keep full blocks at 2,290 cycles it must take up to 2,049 + 900 = 2,949 tokens
(94,368 bits) without waiting, and then the 20 beats. It may stop taking tokens after B in every
case, also after a shorter block, and the blocks then only slow down. When ``clen_ready`` or the
input stalls, tokens of later blocks can precede a block's code lengths by more than B, and no data
are lost.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Supply pins
     - ``VDD`` and ``VSS``, vertical M9 straps, 1.6 um wide, one pair every 12.5 um
     - ``flow/power.tcl``
   * - Supply voltage
     - 0.7 V at the typical corner, where power and drop are analysed
     - ``doc/floorplan.rst`` (IR budget)
   * - Power on the workload, typical corner, ``func`` (estimate)
     - 156.7 mW
     - sign-off ``power``, runs/release_1_3.rst
   * - Current at 0.7 V
     - 224 mA
     - from the power
   * - 16 instances
     - 2.51 W, 3.59 A
     - from the power
   * - Static drop limit of the block
     - 3% a rail, 21 mV
     - ``signoff/einbeck_lzp.limits.toml``, ``doc/floorplan.rst`` (IR budget)
   * - Block's own drop, VDD (estimate)
     - 2.10%, 14.7 mV in the band east of the windows (163.5, 78.0 um), 70% of the limit
     - sign-off ``ir``, runs/release_1_3.rst
   * - Block's own drop, VSS (estimate)
     - 2.14%, 15.0 mV at ``u_dp.g_window[2].u_window.u_macro``, 71% of the limit
     - sign-off ``ir``, runs/release_1_3.rst

The block's grid runs from the M1 and M2 rails through M5 and M6 straps, and an upper grid of M7,
M8 and M9, to the M9 pins. Each memory has M5 straps of its own every 1.08 um, joined to its M4
supply stripes. The drop analysis feeds the grid at ideal points, 42 for VDD and 35 for VSS, on a
50 um pitch for each rail with VSS offset by half a pitch, each on a crossing of its rail's M9 and
M8 straps (``flow/power_sources.toml``). The chip's bumps or top grid must reach the block at these
points or closer, and a different feed needs the block's drop analysed again with it.

The memories draw 143.1 mW of the 156.7 mW: the requirements' 80 mW, which the sign-off adds to
each memory, and 63.1 mW of their own Liberty power at the workload's activity, nearly all of it
the energy of their clock pins. ``doc/instance_power.rst`` lists the power of each instance that
the drop analysis takes, for the base and the compact derivative.

The drop of the top, from the bump to the block's feed points, adds to the block's own. The block
used 2.10% of VDD and 2.14% of VSS. If the chip holds the whole path from bump to cell to 3%, the
top's drop to the feed points of each instance must stay within 0.90% (6.3 mV) on VDD and 0.86%
(6.0 mV) on VSS, carrying 224 mA for each instance.

Scan
----

Every functional flop is a mux-D scan flop, and every clock gate is an ICG with ``scan_en`` as its
test enable. The chains are stitched by location after the first global placement, so their order
is that of each revision's netlist. ECO 1 adds seven flops (the registered length compares of
the DP minimum) and ECO 2 four more (one for each word that carries CTRL), each behind a flop of
the base in its chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 16 core chains
     - ``clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
   * - 1 APB chain
     - ``pclk``
     - ``scan_in[16]``, ``scan_out[16]``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.25 ns, ``pclk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

The scan shift simulation passed through 17 chains with 8,710 flops on the base's final netlist
(runs/release_1_3.rst). Only these two modes are constrained and signed off.

Sign-off figures by revision
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Base
     - ECO 1
     - ECO 2
   * - Setup slack, ``func``, slow corner
     - 0 or better
     - +164.7 ps
     - +164.7 ps
     - +164.7 ps
   * - Hold slack, ``func``, fast corner
     - 0 or better
     - +10.9 ps
     - +10.1 ps
     - +11.0 ps
   * - Setup slack, ``shift``, slow corner
     - 0 or better
     - +227.4 ps
     - +227.5 ps
     - +227.7 ps
   * - Setup slack of the DP minimum (E2 to E3), slow corner
     - 120 ps at least
     - +148.9 ps or more (flow's extraction)
     - +148.9 ps or more (flow's extraction)
     - as ECO 1
   * - ``clk`` insertion, slow corner
     - 350 ps
     - 270.3 to 333.4 ps
     - 270.3 to 333.4 ps
     - 270.3 to 333.4 ps
   * - ``clk`` skew, slow corner
     - 80 ps
     - 63.2 ps
     - 63.2 ps
     - 63.2 ps
   * - Power on the workload (estimate)
     -
     - 156.7 mW
     - 156.8 mW
     - 156.8 mW
   * - Static drop, VDD and VSS (estimate)
     - 3%
     - 2.10%, 2.14%
     - 2.10%, 2.14%
     - 2.10%, 2.14%
   * - Cells added, cells moved
     - 150, 600
     -
     - 130, 0
     - 63, 0

The figures are from the release 1.3 run on a clean checkout of commit 4ce17e8
(runs/release_1_3.rst), and the E2 to E3 slack from the flow's extraction, whose worst path of the
whole design has +148.9 ps in the base and both revisions (runs/mend_ports.rst). ECO 2's E2 and E3
are those of ECO 1, since ECO 2 adds nothing there.

Compact derivative
------------------

``einbeck_lzp_compact`` is the base's netlist in a smaller outline, built by ``make compact`` and
signed off by ``make compact-signoff`` with ``signoff/einbeck_lzp_compact.toml``. It carries the
base's function: neither ECO is applied, so it has the base's tie rule, CTRL bit 0 alone and
REVISION 0. Its ports, clocks, port budgets, resets, registers and scan chains are the base's, and
the figures above hold for it except where this section gives its own. ``make handoff-compact``
writes its views to ``build/handoff/compact/``, the same views as the base's.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die, the block's boundary
     - 278.046 x 223.290 um, 62,084.9 um², 38.1% under the base's
   * - Core
     - 273.726 x 218.970 um, 2.16 um inside the die on every side, 1.25:1
   * - 16 instances
     - 0.993 mm², against 1.606 mm² for the base
   * - Utilization at the floorplan
     - 74.95%
   * - Supply pins
     - ``VDD`` and ``VSS``, M9 straps 2.0 um wide, one pair every 6.25 um (43 a net on M9, and
       34 VDD and 35 VSS straps on M8 in the abstract)

The pins keep the base's edges and layers. Their spans, in die coordinates from the final layout,
are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge and layer
     - Span (um)
   * - Candidates in
     - 162
     - north, M5
     - x 122.172 to 142.620, over the aisle
   * - Code lengths out
     - 66
     - south, M5
     - x 7.356 to 20.028
   * - Tokens out
     - 34
     - south, M5
     - x 146.940 to 152.316
   * - APB, core reset, scan
     - 127
     - west, M4
     - y 14.172 to 52.476
   * - Core clock
     - 1
     - west, M4
     - y 8.124

Pins on one edge stand at least 0.096 um apart, as in the base. The die's width and height are
0.030 um and 0.042 um over multiples of 0.048 um, as the base's are, so the origin table under
Pins holds for the derivative too, and the hand-off's scratch top routes into an MY and an R0
instance of it with 0 violations (``build/handoff/compact/logs/top_check.log``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Compact derivative
     - From
   * - ``clk`` insertion from the pin, slow corner
     - 350 ps
     - 225.7 to 299.0 ps
     - clock check
   * - ``clk`` skew, slow corner
     - 80 ps
     - 73.3 ps
     - clock check
   * - Worst slew in the ``clk`` and ``pclk`` trees, slow corner (estimate)
     - 100 ps (derivative)
     - 82.4 ps, 21.1 ps
     - clock check
   * - Mean ``clk`` arrival at the registers, slow corner
     -
     - 262.3 ps over 8,614 registers
     - ``build/handoff/compact/logs/sdc_func.log``
   * - Setup slack, ``func``, slow corner
     - 0 or better
     - +103.0 ps
     - sign-off ``slack``
   * - Hold slack, ``func``, fast corner
     - 0 or better
     - +16.0 ps
     - sign-off ``slack``
   * - Setup slack, ``shift``, slow corner
     - 0 or better
     - +195.0 ps
     - sign-off ``slack``
   * - Power on the workload, typical corner (estimate)
     -
     - 156.7 mW, 224 mA
     - sign-off ``power``
   * - Block's own drop, VDD and VSS (estimate)
     - 3% a rail
     - 1.79% (12.5 mV), 1.91% (13.4 mV)
     - sign-off ``ir``

The figures are from the release 1.3 run, ``make compact-signoff`` on a clean checkout of commit
4ce17e8 (runs/release_1_3.rst), and the mean arrival from ``make handoff-compact`` on the same
layout. The skew of 73.3 ps is within 7 ps of its limit. Flat timing of a top that holds the block
has read hold 4 to 6 ps worse than the block alone on this kit, which the derivative's +16.0 ps
covers.

The derivative's grid is stronger than the base's (``doc/floorplan.rst``, Compact derivative).
Its drop analysis feeds 30 VDD and 20 VSS points (``flow/power_sources_compact.toml``), on the same
50 um pitch for each rail as the base's, so each point carries more current. The block used 1.79%
of VDD and 1.91% of VSS, so if the chip holds the path from bump to cell to 3%, the top's drop to
the feed points of each instance may be 1.21% (8.5 mV) on VDD and 1.09% (7.6 mV) on VSS, carrying
224 mA for each instance. ``doc/instance_power.rst`` lists the power of each of its instances that
this drop rests on.

Compact stepping with spares
----------------------------

``einbeck_lzp_compact_spares`` is the compact derivative with 97 islands of spare cells, the base
layers of the stepping that carries the compact block, and ``einbeck_lzp_compact_eco1`` and
``einbeck_lzp_compact_eco2`` are ECO 1 and ECO 2 made on it in metal and via layers only
(specification, Spare cells; ``doc/floorplan.rst``, Spare islands). Each is signed off with its own
configuration (``signoff/einbeck_lzp_compact_spares.toml``, ``..._compact_eco1.toml``,
``..._compact_eco2.toml``) at the compact derivative's limits, and ``make handoff-compact_spares``,
``handoff-compact_eco1`` and ``handoff-compact_eco2`` write the base's views of each to
``build/handoff/<level>/``. The outline, supply pins, pins, their spans and the origin grid are the
compact derivative's: the PINS section of the spares level's final DEF equals the compact
derivative's, and the hand-off's scratch top routes into an MY and an R0 instance of each level
with 0 violations.

.. list-table::
   :header-rows: 1

   * - Level
     - Function, ``REVISION``
     - Masks changed from the stepping's base layers
   * - ``einbeck_lzp_compact_spares``
     - base, 0
     - the base layers themselves: every layer
   * - ``einbeck_lzp_compact_eco1``
     - ECO 1, 1
     - V1 to V6 and M1 to M7; V7, M8, V8 and M9 kept
   * - ``einbeck_lzp_compact_eco2``
     - ECO 1 and ECO 2, 2
     - V1 to V6 and M1 to M7; V7, M8, V8 and M9 kept

The revisions add, remove, move and resize no cell, fill included, and keep the ports, pins, pin
order, outline and clock tree of the base layers (sign-off ``frozen``). M1 counts as changed
because the new wires reach the cells' pins on it. The masks are those of ``masks.txt`` in each
revision's reports, which compares the wiring of the start's and the result's DEF; a revision's
masks changed from the base layers are those of ECO 1 together with its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Spares
     - ECO 1
     - ECO 2
   * - ``clk`` insertion from the pin, slow corner
     - 350 ps
     - 230.0 to 280.1 ps
     - the same
     - the same
   * - ``clk`` skew, slow corner
     - 80 ps
     - 50.1 ps
     - the same
     - the same
   * - Worst slew in the ``clk`` and ``pclk`` trees, slow corner (estimate)
     - 100 ps
     - 82.4 ps, 21.6 ps
     - the same
     - the same
   * - Mean ``clk`` arrival at the registers, slow corner
     -
     - 251.7 ps
     - 251.9 ps
     - 251.9 ps
   * - Setup slack, ``func``, slow corner
     - 0 or better
     - +142.7 ps
     - +142.7 ps
     - +142.7 ps
   * - Hold slack, fast corner
     - 6 ps (stepping)
     - +18.0 ps
     - +18.1 ps
     - +9.5 ps
   * - Power on the workload, typical corner (estimate)
     -
     - 156.7 mW
     - 156.8 mW
     - 156.8 mW
   * - Block's own drop, VDD and VSS (estimate)
     - 3% a rail
     - 1.85%, 1.92%
     - 1.86%, 1.92%
     - 1.86%, 1.92%
   * - Hand-off drop at activity 0.2, VDD and VSS (estimate)
     -
     - 2.25%, 2.67%
     - 2.25%, 2.67%
     - 2.25%, 2.67%

The figures are from the release 1.3 run (runs/release_1_3.rst): the sign-off, the project's clock
check, and ``make handoff`` on the same layouts, built in the working tree at 4ce17e8 and equal to
the release run's byte for byte. The hold margin meets the 6 ps that a flat top may take from a
block on this kit. The IR share for the top is as for the compact derivative: if the chip holds the
path from bump to cell to 3%, the top's drop to each instance's feed points may be about 1.1% a
rail.

Open items
----------

* The memories have typical-only timing views, derated by 10% in both modes. Every timing figure
  that runs through a memory, and the Liberty views, are estimates.
* Power and static drop rest on the memory power that the requirements give (6 mW for each
  ``fakeram7_2048x39`` and 2 mW for each smaller macro, 80 mW for the 20), which the sign-off adds
  to the memories' own Liberty power from typical-only views (63.1 mW), so both are estimates.
  ``doc/instance_power.rst`` gives the power of each instance that the drop rests on.
* The feed of the grid is modelled as ideal points on a 50 um pitch for each rail, which chip
  integration must confirm.
* DRC ran on 209 of the base die's 1,044 windows, as the sign-off samples them (runs/release_1_3.rst).
* The GDS holds empty cells for the memories.
* ``clk`` insertion and skew at the fast corner, and the insertion and skew of ``pclk``, are not
  measured.
* The sign-off's ``rtl`` check leaves 16 registers (``u_huff.u_merge.fetch_tag_q``) to random
  cycles; ``make final-eqcheck``, ``make eco1-eqcheck`` and ``make eco2-eqcheck`` prove them.
* The hand-off's own IR report (``build/handoff/<revision>/reports/ir_drop.rpt``) assumes more
  switching than the workload (an activity of 0.2) and reads 2.70% on VDD and 3.27% on VSS for the
  base and the ECO revisions, over the 3% that the sign-off holds at the workload's activity, and
  2.25% and 2.65 to 2.67% for the compact levels. The sign-off's figures in the tables are the ones
  signed off.
* The hand-off timing reports read the SDC with one reference register for both corners, so their
  fast-corner hold (+9.7 to +21.0 ps) differs from the sign-off's, which picks the reference at
  each corner, by up to 5 ps either way.
* The compact derivative fills 75% of its core, and the builder spills into the aisle above the
  histograms, so a change to it has little room. Its skew of 73.3 ps is within 7 ps of the limit.
  Its DRC ran on 129 of the die's 644 windows.
* The compact levels' clock-slew limit of 100 ps is their own, read by the clock check with the
  memories' typical-only pin loads, so the worst figure (82.4 ps) is an estimate.
* The sign-off's ``rtl`` check leaves the same 16 registers to random cycles on the compact
  derivative. ``make compact-signoff`` does not run the full proof, and ``make
  BUILD=build/einbeck_lzp_compact OUTLINE=compact final-eqcheck`` on the release 1.3 layout gave
  EQUIVALENT.
