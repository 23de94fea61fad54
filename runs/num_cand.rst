Choice of NUM_CAND
==================

The full RTL was synthesized at the slow corner with each accepted setting of ``NUM_CAND``, from
one commit and with the project's synthesis script (``make synth`` with the parameter set). The
count is every standard cell of the netlist, ties and buffers included, macros apart.

.. list-table::
   :header-rows: 1

   * - ``NUM_CAND``
     - Cells
     - Against 47,000
     - Flops
     - Cell area (um2)
     - Macros
   * - 6
     - 49,981
     - +6.3%
     - 8,721
     - 6,714.4
     - 20
   * - 5
     - 48,065
     - +2.3%
     - 8,503
     - 6,520.1
     - 19
   * - 4
     - 47,522
     - +1.1%
     - 8,288
     - 6,408.5
     - 16

The count scales far less with the setting than the specification assumed. The Huffman builder
(about 26,000 cells) and the cost tables (about 10,000) do not depend on the number of
candidates, and together hold about three quarters of the design. ``NUM_CAND`` = 4 comes nearest
to 47,000 and is the setting from this run on. With it the design has 16 macros: three candidate
strips and one choice strip in each group, and four window copies. The specification records the
planned size at this setting.

An earlier pair of runs on the RTL before the builder's timing changes gave 49,134 cells at 5
and 47,778 at 4, so the order of the three settings did not change between the two RTL versions.
The bench passes at 4 with the same twelve runs (``signoff run --only design,bench``).
