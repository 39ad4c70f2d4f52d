Routing: global route capacity, metal fill and first sign-off checks
====================================================================

Runs R1 to R4, the first routed layouts, from the clock tree database through
detailed routing, fill cells, the GDS merge, the seal ring and metal fill. R1
and R2 routed the P0 netlist (52,328 logic cells) with the flow's stock clock
tree, built on a copy of the placed database while the project's own tree was
being written. R3 routed the tree of C8 and R4 that of C11. Each run worked on
a copy of the layout flow's results, on 4 threads.

Global route capacity
---------------------

R1 laid the Metal1 to Metal5 tracks at 0.48 um in x and 0.42 um in y and cut
every routing layer's capacity by 0.3. Global routing then ended over the
cut capacity east of the packet buffer, in the scheduler's logic:

.. code-block:: text

   [INFO GRT-9010] 65 gcell edges exceed the adjusted capacity by 75 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (2232.0, 950.4) (2260.8, 979.2) um: 106% of what detailed routing can fill
   [INFO GRT-9010] 85 gcell edges exceed the adjusted capacity by 95 tracks; all have free tracks.

The last line is after the repairs at global route. Most of the excess was on
Metal4 (63 of 75 tracks). Global routes alone, from the same database, gave:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5 adjustment
     - gcell edges over capacity
   * - 0.3, 0.3, 0.3, 0.3
     - 65
   * - 0.3, 0.3, 0.15, 0.15
     - 2
   * - 0.2 on all four
     - 5
   * - 0.65, 0.5, 0.15, 0.15
     - 549
   * - 0.25, 0.25, 0.10, 0.10
     - 0

From R2 on ``flow/route_global.tcl`` keeps 0.25 on Metal2 and Metal3 and 0.10
on Metal4 and Metal5. Detailed routing ended with no violation in every run,
after six to nine iterations of about 4 s each (R4: 396, 27, 4, 3, 2, then 0
violations). Antenna repair after global routing added 4 to 7 diodes, and the
router cured the rest. In R3 the repairs after the first global route left one
gcell edge one track over, in the packet buffer's channel, which holds the read
registers on purpose:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1195.2, 806.4) (1224.0, 835.2) um: 113% of what detailed routing can fill; 0.0% of the die is above 100%.

R4 has no overflow after any of its global routes.

Metal fill
----------

The fill step draws Activ and GatPoly filler outside every cell outline, and
metal filler on Metal1 to TopMetal2 clear of the drawn metal, in tiles of
250 um on 4 processes (under 2 minutes). The kit's density deck on the R1 GDS
failed Metal2:

.. code-block:: text

   Metal2     Density % = 30.29%  [Min = 35.00%,  Max = 60.00%]
   Violated rules are : {'M2Fil.h', 'M2.j'}

Seven 800 um windows in the south-east quarter were under the 25% local
minimum. The pad cells hold about 10% of Metal2 against 81% of Metal3 to
Metal5. A denser Metal2 pattern brought Metal2 to 34.5%, still short, so
Metal2 fill also goes into the pad cells, clear of their metal. Sign-off's DRC
on R4 with that fill then failed one window over the section memories:

.. code-block:: text

   fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1600.00) in speke_tsr
   window_bbox_um (400.000,1200.000) - (1200.000,2000.000), ratio_percent 23.587

In that window the standard cells (66% of it) carried 9.9% Metal2 of their
own and 9.9% of fill, and the SRAMs have no room for a 1 um square. Vertical
Metal2 wires cross the macro halos there. The fill now keeps the rules' own
spaces (0.42 um) from drawn metal, gives Metal2 4.4 um squares, upright
1 x 3 um strips and two passes of each small pattern on lattices half a step
apart, and draws Activ and GatPoly on a 5.8 x 4.4 um pitch 1.5 um from the
cell outlines. Our own count of that window then read 25.8%.

.. list-table::
   :header-rows: 1

   * - layer (global density)
     - R1
     - R4, first fill
     - R4, final fill
   * - Activ
     - 37.0%
     - 36.2%
     - 37.0%
   * - GatPoly
     - 16.3%
     - 15.5%
     - 16.9%
   * - Metal1
     - 37.4%
     - 39.9%
     - 40.0%
   * - Metal2
     - 30.3%
     - 47.2%
     - 49.8%
   * - Metal3, Metal4, Metal5
     - 45.2%, 46.6%, 45.8%
     - 46.2%, 47.5%, 47.9%
     - 46.8%, 47.9%, 48.7%
   * - TopMetal1, TopMetal2
     - 47.5%, 39.1%
     - 47.7%, 39.4%
     - 47.7%, 39.4%
   * - sign-off DRC, main rules and density
     - not run
     - 1 (M2Fil.h)
     - 0

Activ and GatPoly stay within two points of their global minimums (35% and
15%), since fill may not cover a cell.

Sign-off checks
---------------

``signoff run --only placement,macros,grid,routing,antenna`` on R2 passed
placement, macros, grid and antenna. Routing had no marker of the router's
checker, no open and no short. It failed one item:

.. code-block:: text

   fail top_layer: 62 nets above Metal5: core_clk on TopMetal2 at 1015.000 105.000 um, in0_clk on TopMetal2 at 105.000 2620.000 um, ...

These are the chip's 62 signal ports, whose pins lie on the bond pads in
TopMetal2, 70 um to 140 um inside the die edge. No signal wire runs above
Metal5. The locked limit ``top_layer = "Metal5"`` counts port pins, so a top
with bond pads fails it. The same checks on R4 gave the same result. The bar
has since been removed from the specification's limits, and the project's
own layer check (``make check-layers``) holds the signal wires to Metal5.

``signoff run --only slack,electrical`` on R3 met functional timing at every
corner and failed shift hold, which the repairs then timed in functional mode
alone:

.. code-block:: text

   fail removal/shift/slow_1p08V_125C: -0.26962 ns (at least 0), rst_n to u_core/u_core_reset/stage1$_DFF_PN0_/RESET_B
   fail hold/shift/slow_1p08V_125C: -1.1475 ns (at least 0), u_core/u_in2/ack_in$_DFF_PN0_/Q to u_core/u_in2/u_ack_sync/stage1$_DFF_PN0_/D; 109 of 37649 endpoints miss

The misses were hops between the input clock trees (about 1.07 ns of insertion
at the slow corner) and the core tree (2.72 ns) into synchronizer first stages,
and ``rst_n`` into the reset synchronizers. R4 starts from C11, whose repair
after the tree times both modes, and its repairs after global routing time the
shift constraints too. The two changes were not tried apart. On R4:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 120 s
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_scan_en/u_cell/p2c 1.231 ns (at most 1.2)

The scan enable pad's ``p2c`` pin drives the five held buffers at the root of
the scan enable tree (R3: 1.521 ns and 553 fF, over the 512 fF limit too).

.. list-table::
   :header-rows: 1

   * - sign-off WNS (ns)
     - R3 slow
     - R3 typical
     - R3 fast
     - R4 (worst corner)
   * - setup, func
     - +0.781
     - +1.101
     - +1.159
     - +0.340
   * - hold, func
     - +0.182
     - +0.099
     - +0.038
     - +0.057 (both modes)
   * - setup, shift
     - +1.132
     - +1.830
     - +2.195
     - met
   * - hold, shift
     - -1.148
     - -0.793
     - -0.587
     - met

``signoff run --only lvs`` on R4 passed all 24 items in 26 minutes, with the
kit's SRAMs and pad cells as black boxes.

Not checked
-----------

The DRC runs left out the kit's extra rules (``extra_rules = false`` in a
scratch copy of the configuration), which a whole sign-off run includes and
which take over an hour on this die. Power, IR drop and the rest of the
sign-off run were not run on these layouts.
