Second whole sign-off
=====================

``signoff run signoff/einbeck_lzp.toml -j 8 --record`` ran on the layout with the fixes of
``signoff_first.rst``: SLVT trunk and tree, the south branch's trunk buffers in LVT, memories in
the south band on the south tap's leaves, buffered ports, slew repair after hold repair. The
layout was built by ``make gds`` at the commit "Balance the clock tree's two branches". One
later floorplan change (strips flush with the core edge kept out of the pin-track snap) moved
the east group's outer strip by 0.05 um; the committed flow builds that layout, on which the
project's own checks ran but not this sign-off run.

Results
-------

Equivalence, the RTL comparison and every gate-level run of the final netlist now pass, so the
greedy histogram's clock is mended. Electrical checks pass, with every port buffered and no
slew over its limit. Power ran on the workload, so static drop was judged for the first time.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Check
     - Report line
     - Diagnosis
   * - slack
     - ``output_setup/shift/FF: -1.6508 ns (at least 0), rst_n to cand_ready; 2 of 150
       endpoints miss``
     - In shift mode ``scan_mode`` passes the reset pins through the bypass to the reset gating
       of ``cand_ready`` and ``pready``. The reset bound of 1.25 ns cannot hold together with the
       2.5 ns output budget. Gating the ready outputs from the synchronizer's clocked stage
       would remove the path. This run read the shift SDC while it changed, so only the fast
       corner shows the miss. Open.
   * - clocks
     - ``slew/func/TT: 81.982 ps (at most 60), u_ghist.last_written[7]$_DFFE_PP_/CLK; 35 of
       8281 pins over``
     - Down from 114 pins and 87 ps. The leaves near the greedy histogram at the aisle's foot
       still carry long wires. Open.
   * - ir
     - ``drop/VDD: 4.5671 % (at most 3), 32 mV at u_dp.g_window[1].u_window.u_macro``;
       ``drop/VSS: 10.225 % (at most 3), 71.6 mV at u_dp.g_window[3].u_window.u_macro``
     - The worst drop sits on the window memories between the two columns in the south band,
       where the grid has the fewest straps and the memories' own power adds to the cells'.
       The power of the memories is taken from the specification (2 mW each), so the figure is
       an estimate. Open: more M5 and M6 straps over the south band centre.

Passed in this run: lock, size, structure, design, bench, coverage, equiv, crossings, lvs, grid,
placement, gatesim (24 of 24), parasitics, electrical, corners, rtl, power, macros, constrained,
exceptions, sdc, drc (on 172 of 858 windows), routing, mutants and goals, 25 in all. The verdict
was SIGNOFF FAIL with ir, slack and clocks failing, each listed in ``signoff/pending``. Power on
the workload was 125.62 mW. The run's main figures are in ``signoff.csv``.

The project's clock check on the committed flow's layout measures 270.6 to 351.6 ps of
insertion and 81.0 ps of skew, 1.6 ps and 1.0 ps over the limits, where the signed-off layout
measured 264.2 to 319.8 ps and 55.6 ps. The latest pin is the greedy histogram's read clock,
hung on a leaf 52 um away. The layout check is clean on both.
