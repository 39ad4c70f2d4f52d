Clock tree: SRAM clock lead
===========================

Runs C5 and C6. The plan clocks every SRAM about 0.3 ns ahead of the mean
flop arrival, which adds hold margin at the SRAM inputs and time on the read
path.

Report lines before
-------------------

.. code-block:: text

   ok   core_clk insertion 2.456 ns (limit 3.5), skew 0.380 ns over 9290 flops and 10 SRAMs (limit 0.6)
        SRAMs 2.120 to 2.224 ns, 0.145 to 0.250 ns ahead of the mean flop arrival of 2.370 ns (aim 0.3)
   ok   hold area: 590 hold cells, 7265 um2 of 1215470 um2 standard-cell area, 0.60% (limit 8%)

Diagnosis
---------

The tree builder put every SRAM on a leaf of its own, a little ahead of the
flops, but not by the planned 0.3 ns, so hold repair padded the SRAM inputs.
The hold repair table of C5 started at ``u_core/u_flow/u_way1/u_macro/A_DIN[12]``,
-0.43 ns (TNS -63.3 ns).

Fix
---

After the tree, ``flow/cts_repair.tcl`` gives each SRAM clock pin a buffer of
its own and feeds it from the tree net of the same polarity whose arrival
brings the pin nearest 0.3 ns ahead of the mean flop arrival. The new stage's
delay depends on the wire from that net, so the net is chosen again with the
delay as timed, up to three times. A first try that took a fixed 0.1 ns for
the new stage left the SRAMs where they were (2.42 to 2.53 ns against a
target of 2.40 ns, before the pad's own delay comes off).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - C5
     - C6
   * - SRAMs ahead of the mean flop arrival (ns)
     - 0.145 to 0.250
     - 0.202 to 0.406
   * - core_clk skew, flops and SRAMs (ns)
     - 0.380
     - 0.495
   * - core_clk insertion (ns)
     - 2.456
     - 2.167
   * - hold cells
     - 590
     - 406
   * - hold cell area, share of standard-cell area
     - 0.60%
     - 0.45%
   * - setup WNS, slow (ns)
     - +0.23
     - +0.18
   * - hold WNS, both corners (ns)
     - +0.01
     - +0.05

The RTL changed between the two runs (44,146 and 44,236 logic cells), so the
drop in hold cells is only roughly the SRAM lead's. The skew grew because the
SRAMs now spread over 0.2 ns among themselves.
