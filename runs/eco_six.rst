ECO revisions on the six-candidate base
=======================================

``make eco1 eco2`` applied ``eco/eco1.patch`` and then ``eco/eco2.patch`` to copies of the
sources, resynthesized each copy for the sign-off's equivalence checks, and ran ``eco/eco1.tcl``
on the base's routed database of ``signoff_six.rst`` and ``eco/eco2.tcl`` on ECO 1's. Neither
script moves a cell of its start.

Refreshing the patches
----------------------

Both patches were written on the four-candidate base. The bench hunks of ECO 1 no longer applied
after the bench of commit 1682273, and the CTRL crossing hunk of ECO 2 no longer applied after the
acknowledge of ``lzp_ctrl_cdc`` was rewritten at the re-freeze. The ECO 2 script named the
acknowledge register by its old cell (``ack$_SDFFE_PP0P_``, now ``ack$_SDFF_PP0_``) and stopped
with "no instance in the start". It now also counts the candidates of the position register
instead of assuming four.

The ECO 1 tie blocks of the bench were written for four slots. At six they hold 39 units of eight
positions: every move of the choice from a slot to a higher one (15), a literal tie with the
longest match in each slot (6) and with two tied matches of different lengths (4), the longer
match in the lower slot (8), and ties left to the index (6). Two stream-final blocks end on a
match of 4 that reaches the last position and ties a match of 3, one of them also with the literal.
The census requires each case on the parse path. The tie blocks follow the blocks that the bench
places for the builder's mutants, so those keep their neighbours. ECO 2's bench now also sets
FAR3_DROP before the stream in the core reset and APB reset runs and puts far length-3 blocks
behind each reset.

ECO 1: where the compares sit
-----------------------------

The first ECO 1 build formed each tie compare in E2 from the length registers that E1 loads, as
the four-candidate ECO did. It added 116 cells, and its worst path ran through the compare of
``g_min[0]`` into the tie input of the node, which the synthesized node reads at the head of its
chain of AND gates, then through ``g_min[3]``::

    u_dp.e2_len_m3[0][1] -> eco1_length0_inv1 -> eco1_leaf0_carry2 .. carry8 (666.5 ps)
      -> g_min[0] _099_ _104_ _113_ .. take_a (884.8 ps) -> g_min[3] .. take_a (1275.4 ps)
      -> u_dp.e3_a_dist_m1[6]          slack +27.2 ps, slow corner, flow's extraction

E2 needs 120 ps. The compares now read the lengths one stage earlier (``e1_len_m3``) and are
registered in seven new flops named after the patched RTL's ``e2_len_at_least``, each on the clock
leaf and behind a different bit of an E2 length register in its scan chain. The tie then arrives
from a flop, and the select of ``g_min[3]``'s compare by the leaf selects ends before that node's
cost compare does.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, flow's extraction
     - Base
     - ECO 1, compares in E2
     - ECO 1, compares registered from E1
   * - Cells added
     -
     - 116
     - 130, 7 of them flops
   * - Worst setup slack
     - +156.6 ps
     - +27.2 ps
     - +156.6 ps
   * - E2 into E3 (``u_dp.e3_*``)
     - +175.5 ps
     - +27.2 ps
     - +171.0 ps
   * - E3 into the cost register
     - +216.0 ps
     - not read
     - +261.8 ps
   * - E3 into the choice
     - +338.9 ps
     - not read
     - +252.9 ps
   * - E1 into the new flops
     -
     -
     - +806.3 ps
   * - Through the select of ``g_min[3]``
     -
     -
     - +272.9 ps

Both revisions
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Cells added
     - 130, 7 of them flops
     - 63, 4 of them flops
   * - Cells removed
     - 7 tie cells
     - 1 (ECO 1's gate on ``prdata[0]``)
   * - Cells of the start moved
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Setup slack, slow corner, flow's extraction
     - +156.6 ps
     - +155.2 ps
   * - Hold slack, fast corner, flow's extraction
     - +8.8 ps
     - +8.9 ps
   * - Clock check, slow corner
     - 283.6 to 343.3 ps, 59.6 ps of skew
     - 283.7 to 343.3 ps, 59.6 ps of skew
   * - Scan shift, four-state reset check of the final netlist
     - pass, 8,718 flops in 17 chains
     - pass, 8,722 flops in 17 chains

The hold slack of the flow's extraction fell from +10.0 ps on the base to +8.8 ps. The clock check
reads 6.7 ps under the insertion limit of 350 ps on both revisions.

Checks of the new bench
-----------------------

The ECO 1 bench at REVISION 1 failed on the base RTL, as it must: the directed run stopped at
block 0, token 5, with a match of 7 where the revision takes one of 10. With FAR3_DROP's core
copy loaded as ``transfer_far3_drop & core_enable`` in a scratch copy of the RTL, so that the bit
is lost whenever the word is sent again after a core reset, the ECO 2 bench's core reset run
failed (8 errors from block 0, token 187) and its directed run passed. The new core reset case
therefore sees the bit across a core reset, which no other run did.

Register names in the RTL reader
--------------------------------

The first patch declared the compares as a two-dimensional unpacked array of bits
(``logic e2_len_at_least [NUM_CAND][NUM_CAND]``). Synthesis named the seven flops
``e2_len_at_least[a][b]``, and the ECO script named its flops the same way, but the sign-off's
RTL reader numbers the inner unpacked index from the other end. Its ``rtl`` check, in the
``make signoff`` of a clean checkout of commit 102c7a4, paired each flop with the register of
another pair and failed::

    FAIL  rtl   5 of 6 items passed
          fail registers: 30 of 8781 registers' next states differ from the RTL:
          u_dp.e2_len_at_least[0][1], u_dp.e2_len_at_least[0][2], ... and 25 more

The other 23 were ``e3_a_len_m3`` and ``e3_a_dist_m1``, which the paired compares feed. A
three-candidate copy read by the same reader named ``at_least[1][2]`` as ``at_least_reg[1][0]``,
and a packed inner dimension kept the index. The patch now declares
``logic [NUM_CAND-1:0] e2_len_at_least [NUM_CAND]`` (commit 3754b7e). Synthesis gives the same
seven flops under the same names, so the ECO script and its layout did not change.
