First synthesis of the full RTL
===============================

The RTL was synthesized at the slow corner with ``NUM_CAND`` = 6, twice while its units were
still landing. The cell count is taken from the netlist (standard cells, ties included, macros
apart); the plan sizes the design at about 47,000 cells.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - SLVT
     - Cell area (um2)
     - Macro area (um2)
     - Setup estimate of synthesis
   * - first complete set of units
     - 50,662
     - 8,623
     - 3.5%
     - 6,848.5
     - 37,116.0
     - met with 0 ps to spare
   * - with the builder's distance unit split out
     - 48,136
     - 8,604
     - 3.4%
     - 6,549.1
     - 37,116.0
     - missed by 64 ps (``u_huff.u_merge``)
   * - with the builder's merge unit revised
     - 50,351
     - 8,677
     - 3.3%
     - 6,751.5
     - 37,116.0
     - missed by 16 ps (``u_huff.u_merge``)

The largest groups are 10,314 INVx1, 9,324 AO32x1 (the cost tables' read multiplexers) and
8,567 DFFHQNx1. At 48,136 to 50,662 cells the design lies 2 to 8% over the plan with ``NUM_CAND`` = 6.
``NUM_CAND`` stays at 6 for now; a synthesis with 5 candidates, which would show whether it
comes nearer to the plan, was not run.

Every flop is mapped to DFFHQN (no DFFHQx4), the five ``lzp_min_node`` instances keep their
module and ports, and the two instantiated clock gates (``ICGx1_ASAP7_75t_R``) stay. SLVT stays far below the 25%
limit without any restriction in synthesis.
