First placement of the full RTL
===============================

The first complete RTL (50,662 cells after synthesis) was taken through floorplan, global
placement, scan stitching and detailed placement with ``flow/floorplan.tcl``,
``flow/global_place.tcl`` and ``flow/place.tcl``. Timing is at the slow corner with ideal
clocks, 30 ps of setup uncertainty and the derates of ``constraints/func.sdc``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 349.65 x 279.72 um (1.25:1), centre aisle 85.2 um
   * - utilization at the floorplan
     - 46.0% (cells with their scan twins' area, and macros)
   * - overflow after global placement
     - 0.099
   * - cells after placement
     - 53,314, of which 331 SLVT (0.6%)
   * - cell area, utilization
     - 7,742.6 um2, 46.3% (taps aside)
   * - worst setup slack, total
     - +85.3 ps, 0 ps
   * - worst hold slack (ideal clocks)
     - -8.6 ps
   * - scan chains
     - 16 of 532 or 533 flops, one of 98 (pclk)

Worst setup slack by unit::

    u_huff             85.3  u_huff.u_leaves_dist.scan_rank[24]$_DFFE_PP_/D
    u_greedy           89.1  u_greedy.sel_cand[13]$_DFFE_PP_/D
    u_dp              137.9  u_dp.e3_a_dist_m1[5]$_DFF_P_/D
    u_sched           204.7  u_sched.blocks[31]$_DFFE_PP_/D
    u_ghist           242.1  u_ghist.issue_addr[5]$_DFFE_PP_/D

The target after placement (no worse than -62 ps) is met with 147 ps to spare. The paths into
the candidate strips carry long wires from the aisle to pins in the channels (164 ps of wire to
``addr_in[2]`` with a slew of 373 ps), which the later repair steps must buffer. Hold at
ideal clocks is left to the clock tree step.

The logic gathers in the south centre around the windows and the work memories and in the
south of the aisle; the west and east thirds of the south band stay nearly empty.
