Flow checks at global placement: supply pins and reset endpoints
=================================================================

The first run of the flow's checks (``flow/ci_checks.tcl``) on a placed stand-in netlist with
the 20 macros failed with 34 faults in functional mode::

    FAULT timing: Warning: There are 2 unconstrained endpoints.
    FAULT timing: u_apb_rst.stage1$_DFF_P_/D
    FAULT timing: u_core_rst.stage1$_DFF_P_/D
    FAULT supply pin scan_out_buffer_8/VSS is unconnected
    FAULT grid: VDD PSM-0069

Three causes were found. The buffers that the scan stitching puts in front of ``scan_out`` were
created after the global supply connection, so their VDD and VSS pins were on no net. The
supply check ran on the cells' rails before legalisation, where every unplaced cell is cut off
from its rail (40,571 pieces with 45,504 cell pins). The ``set_max_delay`` from
``rst_n`` and ``presetn`` bounded nothing, because a port without an input delay starts no
timed path, so the synchronizers' first stages stayed unconstrained.

The fixes: ``global_connect`` before each stage is written, the grid check at global placement
in floorplan mode (shapes and macro pins; the cells' rails are judged once they are legal), and
an input delay of zero on both resets, which starts their paths for the bound of 1,250 ps while
``set_false_path -hold`` keeps them out of hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Unconstrained endpoints
     - Unconnected supply pins
     - Grid check
   * - before
     - 2
     - 34
     - failed
   * - after (full RTL, both modes)
     - 0
     - 0
     - passed

A constraint that names nothing was planted once (``set_load 3 [get_ports no_such_port]`` in a
copy of ``func.sdc``) and stopped the check with
``FAULT Error: bad.sdc, 81 constraints: get_ports no_such_port matches nothing``.
