Clock tree: insertion delay and trunk buffer distance
=====================================================

Runs C3 and C4, the first trees on the 16-queue netlist (44,212 logic cells)
and the first ones judged by the project's clock report.

Failing report lines
--------------------

.. code-block:: text

   core_clk   u_sched flops                  2543    3.248    3.357    3.546
   FAIL core_clk insertion 3.546 ns (limit 3.5), skew 0.438 ns over 9264 flops and 10 SRAMs (limit 0.6)

Diagnosis
---------

The report counts insertion from the core side of the core_clk pad, with the
latest arrivals and derates of the slow corner. With buffers every 250 um the
tree builder made 2,589 buffers in up to 37 levels. The wire delay of a
250 um trunk segment is a few picoseconds, small beside a buffer's own delay,
so the short spacing only added stages.

Fix
---

``CTS_BUF_DISTANCE`` went from 250 to 400 um in ``flow/config_cts.mk``. The
tree builder then made fewer and shallower trunks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - C3 (250 um)
     - C4 (400 um)
   * - core_clk insertion (ns)
     - 3.546
     - 2.296
   * - core_clk skew, flops and SRAMs (ns)
     - 0.438
     - 0.314
   * - SRAMs ahead of the mean flop arrival (ns)
     - 0.19 to 0.23
     - 0.13 to 0.22
   * - clock buffers of core_clk
     - 2,589
     - 2,230
   * - deepest level of the core_clk tree
     - 37
     - 21

The slacks of both runs were not kept: the RTL changed, and the next timing
report ran on a rebuilt netlist (C5).
