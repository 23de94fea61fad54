Scan shift check, first runs
============================

``make scan-shift`` checks the 17 chains of the placed netlist in two ways. The trace
(``scripts/scan_shift.tcl``) follows each chain from ``scan_in[i]`` through SI, QN and any
buffers and inverters to the next SI, and on to ``scan_out[i]``. It compares the order with
the chain file of the stitch and takes each chain's length and inversion from the netlist,
since placement puts inverter pairs and single inverters into chains. The shift
(``tests/scan/scan_shift_tb.sv``) then runs the netlist in the simulator with the kit's cell
models, ``scan_mode`` and ``scan_en`` high and both clocks at 10 ns. Each chain gets a 0011
pattern long enough to fill the longest chain, a 64-bit marker word of its own and 0011
again, 1,104 shifts in all. Every bit at ``scan_out`` after the chain's length must equal
the bit shifted in, inverted where the trace says so, and must not be unknown. The 0011
pattern makes every flop take and pass on both values and both transitions. A length off by
two with the inversion flipped gives the same 0011 stream, so the marker settles the length.
On a failure the bench reports the length and inversion that fit the output, if any.

Clean netlist
-------------

On the placed netlist of the current RTL (8,279 scan flops) the trace and the shift passed
in 22 s together with the reset check::

    scan trace: chain  0   512 flops   20 inverters    3 buffers  non-inverting  clk
    scan trace: chain  1   511 flops    0 inverters    1 buffers  inverting  clk
    scan trace: chain 16    98 flops    0 inverters    1 buffers  non-inverting  pclk
    scan trace: PASS, 17 chains, 8279 flops
    scan shift: PASS, 17 chains, 8279 flops, 1104 shifts

An earlier placement (8,619 scan flops, chains of 532 and 533, 28 inverters in chain 0)
passed the same way.

Bad inputs
----------

Each bad input is a copy of the clean netlist with one edit. Every one ended with exit code 1.

.. list-table::
   :header-rows: 1

   * - Copy
     - Trace
     - Shift
   * - SI of the flop at position 200 of chain 5 tied low (chain cut)
     - stops after 200 flops, 311 flops in no chain
     - chain 5: 295 of 594 bits wrong, no length and inversion fit
   * - flops at positions 300 and 301 of chain 7 swapped
     - position 300 differs from the chain file
     - passes (same length and inversion)
   * - SE of the flop at position 50 of chain 12 tied low
     - passes
     - chain 12: 548 of 593 bits wrong, 508 unknown
   * - clean netlist, bench told chain 4 does not invert and chain 6 is two flops longer
       with the inversion flipped
     - not run
     - chain 4 fits length 511 inverting; chain 6 has 26 marker bits wrong, fits 512
       non-inverting

The cut chain, as reported::

    scan trace: fault: chain 5 stops after 200 flops: net _008259_ reaches no scan input or scan output
    scan trace: fault: chain 5 has 200 flops in the netlist, 511 in the chain file
    scan trace: fault: 311 scan flops are in no chain, first u_cost.g_bank[0].len_table[11][0]$_DFFE_PP_
    scan trace: FAIL, 3 faults
    scan shift: chain  5  length  511  inverting  FAIL: 295 of 594 bits wrong (0 unknown), first after edge 512 (expected 0, got 1); no length and inversion fit the output

A netlist checked against the chain file of a later placement run also failed, at the
trace on all 17 chains and at the shift on the 14 chains whose length had changed, each
reported with the length that the netlist really has. The target copies the netlist and
the chain file before it starts, but the two must still come from the same run.

Limits
------

The simulation has no delays. A trial with 41 flops of chain 3 clocked through two added
buffers, as a clock tree would, still passed, so the check should serve after clock tree
synthesis, but no netlist with a real tree has been run yet. The check does not look at
the capture path (D with ``scan_en`` low), and only the trace can find two flops swapped
against the chain file's order.
