Clock tree: output port branches, cell library and scan enable tree
===================================================================

Runs C7 and C8. C8 is the current state of the flow through the clock tree.

Port branches
-------------

Each output port's pad registers lie along 2 mm of pads (output A on the east
side, output B on the south side), and the tree builder hung them on leaves
of different branches. After the tree, ``flow/cts_repair.tcl`` now gives each
port a branch buffer and one leaf buffer for every eight of its registers,
placed along its pads. The divider joins through the inverter that gives it
the falling edge. The branch hangs from the tree net that keeps the port's
mean arrival where the tree put it.

.. code-block:: text

   Port outa: 14 pins on 2 leaves, mean arrival 2.344 ns (tree 2.392 ns)
   Port outb: 11 pins on 2 leaves, mean arrival 2.411 ns (tree 2.389 ns)

Cell library
------------

With the branches in place our report read -0.022 ns on
``u_psi_rx/tag_ram[2]`` to ``u_psi_rx/check_term[12]``, where the flow's own
session on the same database read +0.50 ns. The flow and sign-off read the
flow platform's copy of the standard-cell library (revision 0.1.3), and our
report read the kit's copy (revision 0.1.4), which differs in its tables.
With the platform's copy our report gives +0.496 ns, the flow's figure. The
reports now read the platform's copy.

Scan enable tree
----------------

At placement every scan flop's SCE took scan_en through four levels of
buffers. After the tree stage's repair the same pins sat behind chains of 4
to 18 inverters, up to 23 cells deep: timing repair sees scan_en as a
constant in functional mode and rebuilt its nets freely. The stitch step now
holds the tree's nets and buffers, and the clock report fails when a scan
enable pin leaves it.

.. code-block:: text

   ok   scan enable: 12276 pins, widest net 8 loads, all on a buffer tree from scan_en

Figures of C8
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup WNS, slow, core_clk register to register (ns)
     - +0.638 (``u_psi_build/crc[*]`` to ``crc[*]``)
     - -0.43 (5% of 8.51 ns)
   * - setup WNS, slow, outputs (ns)
     - +0.886 (outa), +1.519 (outb)
     - 0
   * - setup TNS, both corners (ns)
     - 0.000
     - 0
   * - hold WNS, fast, register to register (ns)
     - +0.100
     - 0
   * - hold WNS, slow, outputs (ns)
     - +1.034 (outa), +0.453 (outb)
     - 0
   * - core_clk insertion from the pad (ns)
     - 2.386
     - 3.5
   * - core_clk skew over 9,290 flops and 10 SRAMs (ns)
     - 0.485
     - 0.6
   * - SRAMs ahead of the mean flop arrival (ns)
     - 0.216 to 0.382
     - about 0.3
   * - output port registers from the mean flop arrival (ns)
     - 0.094 (outa), 0.077 (outb)
     - none set here
   * - worst input domain skew (ns)
     - 0.145 (in2_clk)
     - 0.5
   * - hold cells, share of standard-cell area
     - 534 cells, 0.52%
     - 8%

The hold repair table of C8 started at -0.405 ns (TNS -28.3 ns) against
-0.432 ns (TNS -63.3 ns) in C5, before the SRAM lead. After the tree the
closest paths are the CRC register of the PSI builder (+0.64 ns) and the SRAM
read paths into their read registers (+0.70 to +0.94 ns).

Not checked
-----------

All figures come from placement estimates of the wires, at the slow and fast
corners in one session. Nothing is routed or extracted yet. The shift mode was
timed only through the scan hops that the functional constraints keep.
