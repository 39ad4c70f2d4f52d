Clock tree: output port cells at their pads
===========================================

Runs C1 and C2, the first two builds of the clock trees with repair after
the tree at both corners.

Failing paths
-------------

C1 met setup (+0.25 ns) but missed output hold by 3.48 ns at the slow corner,
on every output of both ports, and hold repair could not help:

.. code-block:: text

   Startpoint: u_core/u_outa/pad_status[2]$_DFFE_PN0P_ (clocked by core_clk)
   Endpoint: status_lock (output port clocked by outa_clk)
                  3.799   12.309   clock network delay (propagated)
                  3.893   16.962 v u_pad_status_lock/u_cell/pad (sg13g2_IOPadOut16mA)
                  4.255    4.255   clock outa_clk (rise edge)
                 15.295   19.550   clock network delay (propagated)
                                   -3.475   slack (VIOLATED)

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The core_clk tree itself reached 4.1 to 4.7 ns of latency in 60 levels (the
tree builder's own figure, CTS-0901).

Diagnosis
---------

The forwarded clock took 15.3 ns to reach its port. Along it the divider
output rose at 10.17 ns, the mask gate output at 12.61 ns and the port at
19.55 ns: the mask gate, placed far from the outa_clk pad, drove the long net
to the pad alone, since that net is held against buffering, and the pad
then took 6.9 ns on the slow edge. The same slice was seen with one corner
loaded, so it is not the corner mixing of generated clocks in a two-corner
session.

Fix
---

``flow/cts_sinks.tcl`` moves each output port's pad registers, byte clock
divider and mask gate into the rows beside their own pads before the tree
is built, and legalizes them. The trunk buffer distance went from 100 um
(taken as 151 um by the tree builder) to 250 um in the same run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - C1
     - C2
   * - setup WNS, slow (ns)
     - +0.25
     - +0.15
   * - output hold, slow (ns)
     - -3.48
     - +0.20 (outb), +0.90 (outa)
   * - worst hold, all groups (ns)
     - -3.48
     - +0.02
   * - output setup, slow (ns)
     - +3.21
     - +0.51
   * - hold buffers
     - 654
     - 506
   * - core_clk latency, tree builder's figure (ns)
     - 4.12 to 4.67
     - 2.43 to 3.11

Both runs were timed with the kit's copy of the cell library, in one session
with both corners. The outputs were checked again with each corner alone and
gave the same slacks.
