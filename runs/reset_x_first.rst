Four-state reset check, first runs
==================================

``make reset-x-check`` runs ``tests/xcheck/reset_x_tb.sv`` in the simulator in four states,
once on the RTL and once on the placed netlist with the kit's cell models. Every flop and
memory word starts unknown. ``rst_n`` and ``presetn`` are low from time 0 for the
specified minimum of 40 ns (4 ``pclk`` periods, 32 ``clk`` cycles) with ``clk`` at 1.25 ns
and ``pclk`` at 10 ns, then both rise. Each synchronizer passes the reset on at the second
rising edge of its clock and the flops clear at the third, so the checks start at the
falling ``clk`` edge after the third rising edge of each domain's clock and go on to the
end of the run.

At every falling ``clk`` edge the bench checks that ``cand_ready``, ``tok_valid`` and
``clen_valid`` are 0 or 1 (from the third ``clk`` edge on), that ``pready`` and ``pslverr``
are 0 or 1 (from the third ``pclk`` edge on), and that ``tok_data``, ``clen_data`` and
``prdata`` are known whenever their valid or ``pready`` is high. After the release it
writes CTRL.ENABLE, reads CTRL, STATUS, BLOCKS, REVISION and an unmapped offset (which must
answer PSLVERR), and sends one stream of 16 positions, the last one flagged as the stream's
end. That block's 15 tokens and 20 code-length beats come out within the 1,500 cycles of
the run, so the data checks do not pass by default. The bench fails when fewer come out,
and also when every control output is known before the resets act, since such a run
would not have started unknown.

Clean design
------------

Both runs passed, in about 2 s each::

    reset x check: resets released at 40.4 ns after 32 clk and 4 pclk edges
    reset x check: 1530 clk cycles checked, cand_ready first high 132 cycles after the release, 16 positions accepted
    reset x check: 15 tokens and 20 code-length beats checked under valid
    reset x check: PASS

The netlist run gave the same cycle of ``cand_ready`` and the same counts as the RTL.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Result
   * - RTL, reset of the pass spacing counter (``since_begin``) removed
     - RTL
     - fails: ``cand_ready`` unknown from 205 ns, after the histogram clear, 1,370 faults, and the
       design's own assertions fire on the unknown pass start
   * - RTL, reset of ``out_valid`` in the output stages removed
     - RTL
     - fails: ``tok_valid`` and ``clen_valid`` unknown at 3.75 ns, 2 faults
   * - RTL, reset of ``pslverr`` removed
     - RTL
     - passes
   * - netlist, D of the ``pslverr`` flop tied to its own QN
     - netlist
     - fails: ``pslverr`` unknown from 26.25 ns on, 1,518 faults
   * - netlist, D of ``tok_data[3]``'s output flop tied to its own QN
     - netlist
     - fails: ``tok_data`` unknown under ``tok_valid`` from 777.5 ns, 15 faults

The first of these, as reported::

    reset x check: fault at 205.000 ns: cand_ready is x
    reset x check: 1530 clk cycles checked, cand_ready first high never, 0 positions accepted
    ERROR: tests/xcheck/reset_x_tb.sv:193: reset x check: FAIL, 1370 faults

The RTL copy without the ``pslverr`` reset passed because an RTL ``if`` with an unknown
condition takes its ``else`` branch. While the synchronizer output is still unknown, the
register file's input flops load the known ``psel``, and ``pslverr`` then loads a known 0.
The netlist has no such optimism, and the same fault made in it was found. The netlist
run is therefore the one that decides, and the RTL run only catches faults early.

Limits
------

The netlist run has no delays and no clock tree yet. Each reset is checked once, both
together, at the minimum length and from an unknown start. The resets alone, in mid-traffic
and from random start states, are left to the top-level testbench.
