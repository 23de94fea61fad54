Trial count of the ECO 1 patch
==============================

ECO 1 may add at most 150 cells. The base keeps every node of the candidate minimum as an
``lzp_min_node`` instance with its tie-break input, so that the revision only drives those inputs.
The trial measures what that costs on the base RTL with ``NUM_CAND`` = 4, whose DP unit, node and
package are those of commit 69da9f3.

A copy of ``rtl/lzp_dp.sv`` was changed outside the repository in four places. The two leaf nodes
(``g_min[*].u_min``) and the root node (``u_min_root``) take side a on equal cost when its length
is at least that of side b, and the two literal compares (``u_literal_a``, ``u_literal_b``) get a
tie input of 0, so that a tied match wins over the literal::

    .tie_take_a(item_len_m3[A] >= item_len_m3[B]),     // g_min[*].u_min
    .tie_take_a(e3_a_len_m3 >= e3_b_len_m3),           // u_min_root
    .tie_take_a(1'b0),                                 // u_literal_a, u_literal_b

The base copy and the trial copy were synthesized alike, with the project's synthesis script and
libraries, the top set to ``lzp_dp`` with ``NUM_CAND`` = 4, and a constraint file that holds only
the 1,250 ps clock. The DP unit was synthesized alone because the flat netlist of the whole block
names only its registers by unit, and its count varies by a few hundred cells between runs with
the same DP logic (48,369 cells for the base copy and 48,055 for the trial copy).

.. list-table::
   :header-rows: 1

   * - Netlist of ``lzp_dp``
     - Cells
     - Outside the five nodes
     - In each node
     - Cell area (um2)
     - Setup estimate of synthesis (ps)
   * - base
     - 3,250
     - 2,975
     - 55
     - 484.5
     - +218.0
   * - trial
     - 3,337
     - 3,047
     - 58
     - 491.3
     - +218.4
   * - difference
     - +87
     - +72
     - +3
     - +6.8
     -

The trial adds 87 cells when the whole unit is built again, and 72 outside the node instances,
which a patch on the placed database leaves as they are. Both figures are within the limit of
150 cells. The worst path of the unit in both netlists is the E3 loop from ``cost_history[0]``
through ``u_literal_a`` or ``u_literal_b`` back to ``cost_history[0]``, and the length compares do
not lengthen it.

Not checked: the trial netlist was not placed, so its E2 and E3 slack after placement is not known;
its equivalence with the changed RTL was not proved; and the cells that a legalization of the patch
would move were not counted.
