Sign-off: first whole run and the fixes after it
================================================

Run S1 was one ``make signoff`` from a clean checkout of commit 676190f,
with an empty build folder: synthesis, floorplan, placement, scan, clock
trees, routing, fill, seal ring and GDS in about eight minutes, then the
whole sign-off command in both modes at every corner, then the project's own
checks. Its layout was R4's flow on the frozen RTL.

What S1 found
-------------

Six checks could not run at all, because the final netlist could not be read:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 12 s
           error run: yosys exited with 1: .../layout/final.v:198394: ERROR: Cannot add cell
           `\outa_port_branch' because a signal with the same name was already created

The clock tree hook named each new port clock buffer and its output net
alike, and so did the scan stitch for its lockup ties and scan enable buffers.
The router and the timer accept that, but a netlist reader does not. The same
cause left 1,782 nets without parasitics and stopped ``structure``,
``crossings``, ``equiv``, ``power``, ``ir`` and the final-netlist part of
``gatesim``. Every new net now takes a name of its own.

``electrical`` failed on one pin in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_scan_en/u_cell/p2c 1.467 ns (at most 1.2)
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_pad_scan_en/u_cell/p2c 530.7 fF (at most 511.9)

The scan enable pad drove the top of its tree across the die, five buffers up
to 2 mm away, and the tree is held against repair. It now drives one
``sg13g2_buf_16`` at the nearest core edge, which drives the tree.

``routing`` failed on ``top_layer``: the check counts the 62 signal ports
as nets above Metal5, because every port of the die is the TopMetal2 pin of its
bond pad. No signal wire or via runs above Metal5. The bar misstated the
requirement, since no padded die can meet it, and it has since been removed
from the specification's limits. The rule "signals on Metal1-Metal5" is held
by the project's own layer check on the routed layout (``make check-layers``).

The first run with the fixed layout (F1, below) then showed two more items,
which the unreadable netlist had hidden in S1:

- ``structure``: the nine lockup latches were not listed. They are allowed
  under ``[[allow]]`` with their reason.
- ``crossings``: 448 crossings from ``in{k}_valid`` counted as asynchronous,
  because the functional bound on the scan chain heads named those ports as
  its start. The bound now starts at the pads' outputs.

Run F1
------

F1 is the same flow from the working tree with both layout fixes, built in a
scratch folder, and sign-off runs of the checks that S1 could not judge or
failed (``--only`` with their own output folders). The SDC change came after
the F1 layout and needs no new layout, since sign-off reads the SDC itself.

.. list-table::
   :header-rows: 1

   * - check
     - S1 (commit 676190f)
     - F1 (layout fixes, then the SDC and allow fixes)
   * - rtl, equiv
     - error, netlist unreadable
     - rtl 5 of 6 (one register, below); equiv 6 of 6
   * - structure, crossings
     - error
     - 7 of 7, 13 of 13
   * - parasitics
     - 0 of 3, 1,782 nets
     - 3 of 3
   * - electrical
     - 16 of 19, scan enable pad slew 1.467 ns
     - 19 of 19
   * - gatesim
     - 12 of 13, final netlist unreadable
     - 24 of 24
   * - power, ir
     - error
     - pass; VDD 0.31%, VSS 0.25%
   * - slack (both modes, three corners)
     - 42 of 42, setup +0.320 ns, hold +0.061 ns
     - 42 of 42, setup +0.212 ns, hold +0.019 ns
   * - clocks, sdc, constrained, exceptions
     - pass
     - pass
   * - routing
     - 5 of 6, top_layer (a bar on port pins, since removed from the limits)
     - 5 of 6, top_layer (a bar on port pins, since removed from the limits)
   * - lvs
     - 24 of 24
     - not run on F1
   * - drc (main, extra rules, density)
     - 3 of 3: main rules, extra rules and density, no marker
     - not run on F1

The worst setup paths of F1 at the slow corner in functional mode, from the
sign-off command's ``setup.rpt``:

.. code-block:: text

   u_core/u_ingest/s0_grant[4] -> u_core/u_ingest/s1_word[24]           core_clk     +0.212
   u_core/u_ingest/s0_grant[6] -> u_core/u_ingest/s1_word[6]            core_clk     +0.305
   u_core/u_in5/entry[0].entry_word[33] -> u_core/u_ingest/s1_word[33]  path delay   +2.601
   u_core/u_core_reset/stage2 -> u_core/u_outa/byte_clock_div           recovery     +2.120

The worst core path is the FIFO read mux of ingest, which takes one of eight
inputs' words across the die into one register, as the clock tree record
found at placement.

Placed timing
-------------

Run P2 times F1's placed layout at the slow corner with the flow's setup
repair on placement estimates (``make timing-place-repair``), which the flow
otherwise runs only after the clock tree. Before repair the worst core path was
-1.59 ns (``u_outb/next_byte`` to ``pad_data``); after it every core group
has positive slack:

.. code-block:: text

   setup  slow   core_reg2reg                      0.564
   setup  slow   core_clk                          3.165
   setup  slow   outa_clk                         -5.681
   setup  slow   outb_clk                         -5.225

The output groups are timed with ideal clocks before the tree, so the forwarded
clocks' latency is missing and their figures mean nothing here. After the tree
and routing they pass (F1: output setup in the ``slack`` check).

The ``rtl`` check on F1 then failed on one register:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2333 s
           fail registers: 1 of 12151 registers' next states differ from the RTL: u_core.u_psi_rx.check_term_valid

The RTL loads that register twice in one block, and the later assignment
(``check_term_valid <= check_word_valid``) wins. The synthesized netlist drives
it from ``check_word_valid`` through one buffer, and the equivalence proof of
synthesis passes. Listed under ``[[retimed]]``, the register stopped the check
instead (``nothing behind [[retimed]] changed in the random cycles``), since
its random runs never reach the section check. The item stands in
``signoff/pending`` as a fault of the command, with the equivalence proof in
its place.

Run S2
------

S2 is a second whole ``make signoff`` from a clean checkout, of commit
fe03383, which holds both layout fixes and the SDC and allow fixes but not the
``[[retimed]]`` entry. Its flow took eight minutes and its sign-off about an
hour. These lines are from its log:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  crossings    13 of 13 items passed, 109 s
   PASS  placement    3 of 3 items passed, 189 s
   PASS  grid         11 of 11 items passed, 271 s
   PASS  antenna      1 of 1 items passed, 278 s
   PASS  electrical   19 of 19 items passed, 307 s
   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  corners      12 of 12 items passed, 311 s
   PASS  slack        42 of 42 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 488 s
   PASS  bench        24 of 24 items passed, 589 s
   PASS  constrained  19 of 19 items passed, 609 s
   PASS  clocks       34 of 34 items passed, 609 s
   PASS  exceptions   3 of 3 items passed, 609 s
   PASS  sdc          29 of 29 items passed, 609 s
   PASS  power        12 of 12 items passed, 858 s
   PASS  macros       15 of 15 items passed, 908 s
   PASS  coverage     3 of 3 items passed, 926 s
   OPEN  routing      5 of 6 items passed, 930 s
   PASS  lvs          24 of 24 items passed, 2180 s
   PASS  ir           2 of 2 items passed, 2254 s
   PASS  gatesim      24 of 24 items passed, 2805 s
   PASS  drc          3 of 3 items passed, 4267 s

Not run
-------

When this record was written, S2's ``rtl``, ``mutants``, ``goals`` and
``record`` checks were still running, so its verdict is not given here. Every
check that had ended passed, but ``routing``, which is open as listed. S2's
own checks after the command (floorplan, clock report, hold area, scan
simulation, four-state, signal layers) had not run yet either, and the skew
figure of the README is S1's.
