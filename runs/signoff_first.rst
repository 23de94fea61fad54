First whole sign-off
====================

``signoff run signoff/einbeck_lzp.toml -j 8`` ran on the first layout that routed clean
(``NUM_CAND`` = 4, LVT clock tree, commit "Snap mirrored memories to the pin offset that
routes"), in both modes, in 42 minutes. It passed 20 checks and failed 9. The verdict was
SIGNOFF FAIL.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Report line
     - Cause and fix
   * - equiv, rtl
     - ``2 of 1450 macro inputs differ from the synthesised netlist:
       u_ghist.u_macro_wrap.u_macro/rclk, u_ghist.u_macro_wrap.u_macro/wclk``
     - The clock stage hung the greedy histogram's clock pins on the nearest leaf, which was a
       leaf of a cost table's gated clock. Only leaves below the two taps of the free-running
       tree are eligible now.
   * - gatesim, power, ir
     - ``fail final/test=workload,seed=1: ... block 0 token 10: got 4001f8df (match length 6
       distance 30944), expected 00000061 (literal 97)``, and the same in every run
     - The same fault: the histogram counted only while a cost table was written. The runs on
       the synthesized netlist passed. Power and drop need the workload to pass on the final
       netlist, so they did not run.
   * - slack
     - ``output_setup/shift/SS: -1.8796 ns (at least 0), rst_n to cand_ready``
     - In shift mode the reset's crossing bound of 1.25 ns also covered the path through the
       synchronizer's bypass to ``cand_ready`` and ``pready``. The bound now ends at register
       data pins, and the output budget covers the rest.
   * - electrical
     - ``slew/func/SS: 6 pins over; worst hold7407/Y 0.4945 ns (at most 0.32)``;
       ``port_buffers: 8 ports meet logic with no buffer or pad between``
     - Hold buffers on long wires were left weak; the routing stage repairs slew after its hold
       repair. Placement now puts a buffer behind every input and ahead of every output.
   * - clocks
     - ``slew/func/TT: 87.065 ps (at most 60), u_fhist.last_written[57]$_DFFE_PP_/CLK; 114 of
       8281 pins over``
     - The leaf also drove the final histogram's clock pins 20 um away. The tree no longer uses
       BUFx4, and the south band's memories take the south tap's leaves.
   * - record
     - ``runs/signoff.csv`` did not exist yet
     - Written by the next whole run with ``--record``.

The project's clock check on the same layout measured 289.6 to 365.4 ps of insertion and
75.8 ps of skew at the slow corner, over the 350 ps limit. With the trunk and tree buffers in
SLVT, the south branch's two trunk buffers left in LVT to match the longer aisle branch, and
the changes above, the routed tree measures 264.2 to 319.8 ps with 55.6 ps of skew.

Passed: lock, size, structure, design, bench, coverage, crossings, grid, lvs, placement,
parasitics, corners, macros, mutants, exceptions, constrained, sdc, drc (on 172 of 858 windows,
as the tool samples a die of this size), routing and goals. Not applicable: frozen, antenna
(the kit has none), rebuilt, levels, faults.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - After the fixes (``make gds``)
   * - setup WNS, slow corner (ps)
     - +152.1
     - +149.4
   * - hold WNS, fast corner (ps)
     - +6.4
     - +16.5
   * - clock insertion, slow corner (ps)
     - 289.6 to 365.4
     - 264.2 to 319.8
   * - clock skew (ps)
     - 75.8
     - 55.6
   * - router violations
     - 0
     - 0
   * - cells, cell area
     - 62,979, 8,405.2 um2
     - see ``runs.rst``
