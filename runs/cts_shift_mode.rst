Clock tree: repair in both modes
================================

Runs C9, C10 and C11. Until C8 the repair after the tree saw the functional
constraints alone.

Failing paths
-------------

Timed with ``constraints/shift.sdc`` on the C8 database, shift mode missed
hold at both corners and setup at the slow one:

.. code-block:: text

   hold   slow   scan_clk                         -1.181
   hold   slow   scan_shift                       -0.901
   hold   slow   asynchronous                     -0.252
   hold   fast   scan_clk                         -0.670
   setup  slow   scan_clk                         -0.063

   Startpoint: in4_valid (input port clocked by scan_clk)
   Endpoint: u_core/u_psi_build/content_crc[10][28]$_DFFE_PN0P_
                                    -0.901   slack (VIOLATED)

Diagnosis
---------

- In shift every clock pin carries scan_clk, so paths between the input
  trees (about 1.2 ns of insertion) and the core tree (about 2.4 ns) have
  hold checks that functional mode cuts as crossings. The worst one before
  repair ended at a synchronizer's first stage, ``u_in6/u_ack_sync/stage1``.
- The chain heads take in{k}_valid with 1.0 ns of minimum input delay into
  the core tree, and rst_n reaches the reset synchronizers through their test
  bypass. Functional mode cuts the hold of both.
- The shift setup miss was at the SCE pins of the two byte clock dividers.
  They take the falling edge, so scan_en has 4 ns after its 16 ns input delay,
  and they sit at the south-east corner, at the far end of the enable tree
  from the scan_en pad.

Fix
---

- ``flow/cts_repair.tcl`` reads both modes' constraints and adds the scenes
  shift_slow and shift_fast beside the functional slow and fast ones before
  repair (C9). Setup then still missed by 0.327 ns at the dividers' SCE,
  which repair cannot reach because the enable tree is held.
- ``flow/scan_stitch.tcl`` feeds the dividers' SCE from a buffer of their own
  on the pad's net, and builds the rest of the tree one place short there
  (C10). Shift setup became +1.379 ns, but the core_clk skew read 0.849 ns:
  repair had slowed the four inverters behind ``u_sched/queues[27].u_budget_gate``
  to 0.48 ns, so their registers were clocked at 3.11 ns against about 2.6 ns.
- The clock tree cells are now held while repair runs and released after it
  (C11).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - C8
     - C9
     - C10
     - C11
   * - netlist (logic cells)
     - 44,146
     - 44,363
     - 44,363
     - 44,402
   * - functional setup WNS, slow (ns)
     - +0.638
     - +0.128 (flow)
     - +0.118
     - +0.314
   * - functional hold WNS, both corners (ns)
     - +0.100
     - +0.101 (flow)
     - +0.100
     - +0.100
   * - shift setup WNS, slow (ns)
     - -0.063
     - -0.327 (flow)
     - +1.379
     - +1.395
   * - shift hold WNS, both corners (ns)
     - -1.181
     - +0.101 (flow)
     - +0.100
     - +0.100
   * - core_clk insertion and skew (ns)
     - 2.386, 0.485
     - not kept
     - 2.683, 0.849
     - 2.471, 0.530
   * - hold cells, share of standard-cell area
     - 534, 0.52%
     - 706 inserted
     - 822 inserted
     - 740, 0.84%

Figures marked (flow) are the repair session's own, printed at the end of
the hook, and "inserted" counts come from the repair's log; the others come
from our timing, clock and hold area reports. For C11 the
session printed +0.129 ns of functional setup slack where a fresh session on
the written database, with both modes loaded, reads +0.314 ns; we have not
found the cause.

Not checked
-----------

The hold buffers now sit ahead of some synchronizer first stages, on paths
that functional mode bounds as crossings. The sign-off crossing check has not
been run on this database.
