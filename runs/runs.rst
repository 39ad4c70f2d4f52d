Layout runs
===========

Each row is one run of the layout flow that decided something. Timing is at
the slow corner (``slow_1p08V_125C``) in functional mode with scan flops, clock
gates, 5% OCV derates and the specification's uncertainties, from placement
estimates of the wires. Before the clock tree the clocks are ideal, so output
paths there are not meaningful and the placed figures leave them out. Hold is
the worst of the slow and fast corners. Nothing has been routed yet, so there
is no overflow or DRC count. Area is the design area that the flow reports
(cells, macros and pads), at the end of placement or of the tree build.

.. list-table::
   :header-rows: 1

   * - run
     - netlist (logic cells)
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - P0
     - 52,328
     - detailed placement
     - -7.79
     - -278.78
     - ideal clocks
     - not routed
     - not routed
     - 2,777,073
     - :doc:`place_scan_heads`
   * - P1
     - 48,258
     - detailed placement
     - -1.16
     - not kept
     - ideal clocks
     - not routed
     - not routed
     - not kept
     - :doc:`place_scan_heads`
   * - E1
     - 48,258
     - global placement, early sign-off
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
     - :doc:`place_scan_heads`
   * - C1
     - about 48,100
     - clock tree and repair
     - +0.25
     - 0.00
     - -3.48
     - not routed
     - not routed
     - 2,610,488
     - :doc:`cts_output_cells`
   * - C2
     - about 48,100
     - clock tree and repair
     - +0.15
     - 0.00
     - +0.02
     - not routed
     - not routed
     - 2,427,943
     - :doc:`cts_output_cells`
   * - C3
     - 44,212
     - clock tree and repair
     - not kept
     - not kept
     - not kept
     - not routed
     - not routed
     - 2,426,952
     - :doc:`cts_insertion`
   * - C4
     - 44,212
     - clock tree and repair
     - not kept
     - not kept
     - not kept
     - not routed
     - not routed
     - 2,422,902
     - :doc:`cts_insertion`
   * - C5
     - 44,146
     - clock tree and repair
     - +0.23
     - 0.00
     - +0.01
     - not routed
     - not routed
     - 2,422,022
     - :doc:`cts_sram_lead`
   * - C6
     - 44,236
     - clock tree and repair
     - +0.18
     - 0.00
     - +0.05
     - not routed
     - not routed
     - not kept
     - :doc:`cts_sram_lead`
   * - C7
     - 44,236
     - clock tree and repair
     - +0.50
     - 0.00
     - +0.10
     - not routed
     - not routed
     - not kept
     - :doc:`cts_port_branches`
   * - C8
     - 44,146
     - clock tree and repair
     - +0.64
     - 0.00
     - +0.10
     - not routed
     - not routed
     - 2,421,001
     - :doc:`cts_port_branches`

Runs P0 to C6 timed the standard cells with the kit's own copy of their
library; from C7 on the reports use the flow platform's copy, which the flow
and sign-off read (see :doc:`cts_port_branches`). The RTL changed between
several runs, as the netlist column shows, so figures of different netlists
compare only roughly.
