Spare islands and metal-only changes, first runs
================================================

The compact derivative with spare islands (``make compact-spares``) and ECO 1 and ECO 2 bound to
its spares (``make compact-eco1``, ``make compact-eco2``) were built in the working tree at
commits fafd0c3 to e0f5b28 and the changes that followed it, each judged at global route and with
the flow's own extraction before any sign-off. The figures here are the flow's, from the logs and
reports of those runs. The release run is runs/release_1_2.rst.

First island plan
-----------------

The first plan laid 79 islands: 58 on the 20 um grid and 21 on the 10 um grid over the DP engine's
minimum tree and literal nodes (5), the APB and control registers (4) and the input stage (12). An
island's flop took the clock of most of its eight nearest flops, which gave 2 islands on
``pclk``. The layout routed with no overflow and no router violation, at +137.8 ps of setup and
+15.9 ps of hold in the flow. The sign-off's slack and electrical checks passed on it (setup
+150.2 ps, hold +13.6 ps at the fast corner), and a whole sign-off passed every check but
``record``, which has no rows for a new level until a run with ``--record``.

ECO 1 bound to the spares
-------------------------

The first binding took the gates in the script's order, each to the nearest free spare of its
kind. It added, removed and moved no cell and routed with no violation, but the flow read
-178.8 ps of setup at the slow corner. The path ran from ``u_dp.e3_a_len_m3[0]`` through the root
node's length compare, whose eight majority gates had gone to seven islands up to 88 um apart:

::

     1   21.9  149.6   99.0  726.0 ^ spare_012_majx2_1/Y (MAJx2_ASAP7_75t_L)
     1   22.3  151.7   75.2  868.1 ^ spare_063_majx2_0/Y (MAJx2_ASAP7_75t_L)
     1   14.7  101.8  104.2  972.3 ^ spare_002_majx2_1/Y (MAJx2_ASAP7_75t_L)
     1   16.5  113.2   87.5 1059.8 ^ spare_040_majx2_1/Y (MAJx2_ASAP7_75t_L)
                            -178.8   slack (VIOLATED)

The registered pair compares, bound first, had taken the majority gates nearest to the minimum.
The binder now takes first the gates whose output reaches the start's logic other than a flop's D
or scan input (28 of 132 parts of ECO 1), and finds each gate's place again from the spares
already taken. ECO 1 then read +137.8 ps, the start's own worst path.

.. list-table::
   :header-rows: 1

   * - ECO 1 binding
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Farthest spare (um)
   * - in the script's order
     - -178.8
     - +16.2
     - 88
   * - gates in series first
     - +137.8
     - +16.3
     - 77.8

Reviews and the second plan
---------------------------

The two reviews of the plan and of the binding reports (doc/design_review.rst, findings 45 to 66)
found that the counts held over the whole block but not by unit: ECO 1 took every majority gate
near the minimum, ECO 2's four-input ORs took the input stage's NOR gates, and 2 ``pclk`` flops
were left. Three changes followed:

* The fine grid covers the DP engine's stages E1 to E3 with the minimum, where ECO 1's compares
  read and write: 24 islands there instead of 5.
* An island's flop takes ``pclk`` if any of its eight nearest flops is on ``pclk``: 4 islands.
* A wide AND or OR gate takes the group of spares (NAND-NOR or AND-AND, NOR-NAND or OR-OR) whose
  spares are nearest, so that a run of like gates spreads over both kinds.

With the wider fine grid the first route left 11 router violations on M4 at the pins of windows
0 and 3, on the write-data nets, where islands stood right at the windows' pin edges. Islands
now stay 4 um clear of every memory's pin edge, and the layout routes with 0 violations.

The sign-off's equivalence check of ECO 2 then failed 54 registers of E3 (``u_dp.e3_a_dist_m1``
and the rest), fed by ECO 1's registered compares. The binder had given each bound flop's QN net
the register's own name, and that net holds the complement. The net now takes the register's name
with ``_n``, and the spare keeps its own name, since a renamed cell counts as removed and added.

Release 1.0 and 1.1 layouts
---------------------------

On a clean clone of e0f5b28, ``make gds eco1 eco2 compact`` (eight threads, 16 min) wrote final
DEF files of the base, ECO 1, ECO 2 and the compact derivative with the same MD5 sums as the
release runs (release 1.0 for the first three, release 1.1 for the compact), and ``strmcmp``
found each GDS equal to its release run's:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF, MD5
     - GDS, strmcmp
   * - base
     - 10d85e05d6108f637d0b8fe8ea49989a
     - equal
   * - ECO 1
     - bd2bd9a79c90f048fc42cbe5b3272b08
     - equal
   * - ECO 2
     - 2808994f0963bdbf6e315a3e69f48d10
     - equal
   * - compact
     - 208eb87675983aadabad5df8383fcab8
     - equal

The same build on a clean clone of 3165679, which holds the release 1.2 scripts, gave the same four
MD5 sums and four equal GDS comparisons (16 min, with CI running beside it).
