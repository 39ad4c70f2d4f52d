Floorplan, power grid and scan
==============================

The chip is laid out flat: one die with the pad ring, the core ring and the
core, in which ten SRAMs sit in four rows and the logic fills the bands
between them. The flow settings are in ``flow/config.mk`` and each step is a
Tcl hook of its own in ``flow/``. The pad list with package pins is in
*Pads and package pins*.

Outline
-------

We size the core from the netlist for a starting utilization of 52%. Flops
are counted at the area of their scan twins, and every tie load at the area
of its own tie cell, because the scan swap and the tie split both happen
in the floorplan step. The core side is::

    side = sqrt((cell area + macro area) / 0.52)

rounded to whole sites (0.48 um) and rows (3.78 um). The die adds 360 um a
side for the seal ring and bond pads (140 um), the 180 um pad cells and the
core ring (40 um), and is never under 2,400 um, the length of 22 pads of
80 um between two 180 um corners.

=================================== ==============
Figure (frozen RTL, commit e73af4a) Value
=================================== ==============
Standard cells, scan counted        1,132,578 um2
Macros (ten SRAMs)                  1,189,263 um2
Core                                2,113 x 2,113 um
Die                                 2,834 um
Starting utilization                52.0%
Utilization after routing (flow)    54%
=================================== ==============

These figures come from run F1 (floorplan log and the flow's final report).
The plan's 2,720 um die assumed 0.86 mm2 of standard cells. The frozen
netlist has 12,158 flops and needs 1.13 mm2, so the outline grows with it.

Release 2.0 keeps this outline for both speed grades, since the die, pad ring
and package stay those of release 1.2. The flow takes the core and die from
``FLOORPLAN_OUTLINE`` (2112.96 x 2113.02 um core, 2,834 um die) instead of
sizing them, and the floorplan check holds the layout to that outline and
reports the starting utilization against 52% instead of holding it there. The
netlist synthesized for 125 MHz (44,414 logic cells) starts at 52.0% in the
flow's count and 51.9% in the check's (run G1).

Macros
------

Every SRAM has its pins on the bottom edge of its view, so R0 faces them
south and MX faces them north. The script finds each macro by its instance
path, with the names of generate blocks around a wrapper left out, and places
it on the site and row grid, which lies on the 5 nm manufacturing grid. From the south, the core holds these bands:

- clock root, output B, reference, reset and test logic (15% of the height
  left over by the macro rows and the channel)
- packet buffer, a 2 x 2 block flush with the west edge, with a 180 um
  channel between its rows and a 120 um gap between its columns
- scheduler, with the descriptor SRAM at its east end (34%)
- section row: reassembly memories and output sections
- ingest, flow lookup and configuration (29%)
- flow table, then the north input front-ends (the rest)

================================== ================ ===== ===========
Instance                           Macro            Pins  Faces
================================== ================ ===== ===========
``u_core/u_pbuf/u_bank0``, 1       512x64           north channel
``u_core/u_pbuf/u_bank2``, 3       512x64           south channel
``u_core/u_sched/u_desc``          256x32           south scheduler
``u_core/u_psi_rx/u_ram0``, 1      512x32           north ingest band
``u_core/u_psi_build/u_ram``       512x32           south scheduler
``u_core/u_flow/u_way0``, 1        512x64           south flow lookup
================================== ================ ===== ===========

Each macro has a 40 um halo: rows inside it are cut, and rows left shorter
than 14 um are removed, since they would get no taps. The macro placer's
soft blockages over the channels are deleted so that the read registers can
sit beside the pins.

The packet buffer's column gap lies about 270 um east of the ``core_clk``
pad. A 784 um bank west of the gap cannot move further west, and with an
I/O pair after every six switching outputs ``core_clk`` cannot move further
east than south site 7, so the clock trunk takes that offset in the south
band.

Power grid
----------

The core ring (10 um straps, 4 um apart) runs on TopMetal1 and TopMetal2
and takes its supply from the seven core supply pairs. Stripes of 4 um at a
75.6 um pitch run vertically on TopMetal1 and horizontally on TopMetal2,
with Metal1 rails under every row. Each SRAM gets horizontal Metal5 straps
(2 um at a 20 um pitch), which cross its ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins on Metal4 and reach up to the TopMetal1 stripes. Signals route
on Metal2 to Metal5.

Scan
----

After the floorplan every flop becomes its scan twin. After a first global
placement the flops are stitched by location into 16 chains:

- one chain per input clock, from ``in{k}_data``
- one ``ref_clk`` chain and seven ``core_clk`` chains, from the
  ``in{k}_valid`` pads nearest their first flops
- every chain ends on an output data pad register (``pad_data`` of
  ``u_outa`` or ``u_outb``), and the two falling-edge byte clock dividers
  lead the core chain that starts nearest to them

A hop from an input or reference chain into its core pad register passes a
lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high), open while the
launching clock is low. A synchronizer's first stage is always followed by
its own second stage. ``scan_en`` reaches the scan enables through a tree of
buffers with at most eight loads each.

The chain list is written to ``build/flow/scan_chains.txt``, one block per
chain::

    chain INDEX CLOCK HEAD_PORT TAIL_PORT SHIFT_CYCLES
      flop NAME
      latch NAME
      ...
    end

Names are the netlist's cell names. ``SHIFT_CYCLES`` counts the flops of
the chain, the tail included.

Spare cells
-----------

One set of spare clusters serves a metal-only change anywhere in the core.
The clusters stand on a square grid, placed after global placement and
legalized with the logic, so that no unit is favoured. The mix follows the
netlist's own cell use:

============ ===================== ===== ======================================
Kind         Master                Count Reason
============ ===================== ===== ======================================
NAND2        ``sg13g2_nand2_1``    1     any function, with the NOR2
NOR2         ``sg13g2_nor2_1``     1     any function, with the NAND2
Inverter     ``sg13g2_inv_1``      2     polarity fixes, the most used cell
Buffer       ``sg13g2_buf_2``      1     the netlist's usual buffer, for a
                                         longer change wire
Multiplexer  ``sg13g2_mux2_1``     1     a select or a bypass in one cell
AND-OR       ``sg13g2_a22oi_1``    1     the netlist's most used gate (9,779)
XOR          ``sg13g2_xor2_1``     1     compare and parity bits
Flop         ``sg13g2_sdfrbpq_1``  2     the scan twin of every flop, so that
                                         an added register is reset and scanned
============ ===================== ===== ======================================

Each cluster's 24 inputs are tied low by three ``sg13g2_tielo`` cells of at
most eight loads (the kit's fanout limit), and the outputs stay open. The
flops are thereby held in reset and never toggle. Their clock pins hang on
``core_clk`` at the pad, like every ungated flop, so the tree builder takes
them into the tree and a change can use a spare flop without a new clock
branch. Gates and tie cells are ``dont_touch``, so that repair neither uses
nor removes them; the flops are left free, since the tree builder must
connect them.

The grid's pitch follows from a reach of 150 um from every row point to a
cluster and a budget of 1.5 to 2% of the 44,230 logic cells (663 to 885
spare cells, or 66 to 88 clusters of ten). A square grid of pitch p reaches
every point within p/sqrt(2), so 212 um would do on open rows. About a third
of the 2,113 um core is macros and halos, though, where a grid point gets no
cluster, and rows beside a macro then lie too far from the next one. The
hook therefore adds a cluster at the farthest row point until every point
(sampled each 20 um along every fifth row) is within 150 um. On the global
placement of release 1.0 a 212 um grid put 76 clusters on rows and needed 11
more beside the macros; 200 um gave 90 and 9 more, 190 um 85 and 9, and
175 um 85 and only 3. The layout uses 175 um: 88 clusters, 880 spare cells
(1.99% of the logic cells) and 264 tie cells, with the farthest row point
149.3 um from a cluster. At 150 um a change wire on Metal2 to Metal5 adds
well under a buffer's delay, so a spare serves a fix without new buffering.

``make spare-table`` writes ``doc/spare_cells.csv`` from the routed
database: each cluster with its location and each cell with its name,
master, place, state and function. ``make spare-check`` (part of ``make
signoff``) fails if a listed spare is missing, of another master or in use,
or if the layout has a spare that the table lacks. A spare that a metal-only
change wires into the logic is named in the patch list, listed as used with
its function, and must be wired exactly as the list gives; a tie cell counts
as used while it drives a used spare. ``make spare-check-test`` damages a copy
of the layout and the table, checks it against a test list that wires one
spare, and sees all six faults.

Release 1.2 used four gates and one tie cell of ``spare_31`` for its
metal-only change (Speke-TSR metal-only change). Release 2.0 has that function
in its RTL, so its patch list (``flow/spares_used.csv``) is empty and all
1,144 spare cells, the 176 spare flops among them, are unused.

The clock report (``make clock-report``) counts the 176 spare flops among
the ``core_clk`` flops, as a group of their own, in both insertion and skew:
they hang on the tree, and a change may use any of them. Decap cells have no
clock pin. The hold share (``make hold-area``) leaves the unused spares, their
tie cells and the decap out of the standard-cell area, since they belong to no
logic and would only lower the share; it lists the spares' area apart.

The sign-off configuration says nothing about the spares. Its structure,
equivalence and register match checks accept them as they are (run S5), since
no output depends on them. The floorplan check and the clock report judge
the scan chains and scan enables without the unused spare flops, and report a
spare flop that is wired into the logic outside every chain.

Decoupling capacitance
----------------------

Before detailed routing every gap of four sites or more in the rows gets
decap (``sg13g2_decap_8``, then ``sg13g2_decap_4``), led by the IR drop map,
and plain fill closes the narrower gaps after routing. Decap placed after
routing, beside routed Metal1, breaks rule M1.b, so it must go in first.
The rule is to fill all the row space that placement, the tree, hold repair
and the spares leave. That space has no other use after routing, and the
decap is the only charge at hand near each cell when the ``core_clk`` edges
draw their current; the pads and bond wires lie 500 um and more away. A
change after tape-out takes the spares, not the decap.

The kit gives no capacitance for its decap cells. The figures below are the
small-signal capacitance between the supplies of each cell's schematic, with
the kit's typical MOS models at 1.2 V and 27 C
(``scripts/decap_capacitance.sh``): 35.5 fF for ``sg13g2_decap_8`` (12.70
um2) and 17.9 fF for ``sg13g2_decap_4`` (7.26 um2). They are estimates at
the typical corner; the other corners were not simulated.

The capacitance switched in one core cycle is the power report's switching
power over V^2 f. In run S5 that was 40.3 mW, or 238 pF at 1.2 V and
117.5 MHz. Of this, 28.1 mW charges the board loads of the output pads from
the I/O supply; the core and the SRAMs switch 12.2 mW, or 72 pF.

=================================== ============== ==================
Figure (run S5)                     Value          Share or reference
=================================== ============== ==================
``sg13g2_decap_8``                  89,020 cells
``sg13g2_decap_4``                  10,655 cells
Decap area                          1,207,955 um2  27.1% of the core
Decap capacitance (estimated)       3,351 pF
Ratio to all switched capacitance   14 times       238 pF
Ratio to the core's own             46 times       72 pF
Decap leakage (typical corner)      0.075 mW       of 97.2 mW in all
=================================== ============== ==================

With ten times the switched capacitance the supply would droop by under a
tenth of VDD even if one cycle's whole charge came from the decap, which is
the usual floor. The layout has 14 times that against all switching, and 46
times against the core's own.

After routing (run S5, ``make check-floorplan-final``) the logic and macros
take 54.7% of the core, the spares 0.45% and the decap 27.1%.

Speke-TSR-2K
------------

The 2K is laid out by the same hooks with ``make PART=2k``. Its settings
(``flow/config_2k.mk``) include the base's and change only the design name
and the macros: six 1024x64 (784.48 x 336.46 um) for the flow ways and the
packet buffer, the 256x48 (596.48 x 118.78 um) for the descriptors, and the
base's three 512x32. Nothing holds its outline, so the floorplan hook sizes
the core from the 2K's own netlist at 52%, and the floorplan check holds the
starting utilization to 52% +/- 1 point.

=================================== ==============
Figure (run N2)                     Value
=================================== ==============
Standard cells, scan counted        1,075,248 um2
Macros (ten SRAMs)                  1,893,687 um2
Core                                2,389 x 2,389 um
Die                                 3,110 um
Starting utilization                52.0%
Pad pitch                           112.3 um
=================================== ==============

The macros take the base's bands and orientations. The three 336 um rows,
the 191 um section row and the 180 um channel leave 1,009 um of the core's
height to the bands, against 1,168 um in the base, and the bands share it in
the base's proportions. The core is 276 um wider, so the bands hold about the
same area. The packet buffer's column gap lies 155 um east of the
``core_clk`` pad, since the pads spread over the wider die.

============================================ ============= =========================
Instance                                     Macro         Lower left (um)
============================================ ============= =========================
``u_core/u_pbuf/u_bank0``, 1 (MX)            1024x64       (360, 510), (1265, 510)
``u_core/u_pbuf/u_bank2``, 3 (R0)            1024x64       (360, 1028), (1265, 1028)
``u_core/u_sched/u_desc`` (R0)               256x48        (2153, 1508)
``u_core/u_psi_rx/u_ram0``, 1 (MX)           512x32        (501, 1705), (997, 1705)
``u_core/u_psi_build/u_ram`` (R0)            512x32        (1494, 1705)
``u_core/u_flow/u_way0``, 1 (R0)             1024x64       (731, 2189), (1595, 2189)
============================================ ============= =========================

Positions are in die coordinates, from the floorplan log of run N2.

Read registers
~~~~~~~~~~~~~~

A 1024x64 read takes 7.63 to 7.78 ns at the slow corner with the 5% late
derate, so the RTL gives every such output a bare read register with no
logic in front of it. In run N1 the placer still put these registers up to a
band away from their pins, because their outputs load logic elsewhere, and
repair then added a buffer of 0.42 ns in front of each. The 2K's settings
therefore run ``flow/read_registers.tcl`` before placement repair. It moves
every flop that is the only load of an ``A_DOUT`` pin to just outside the
halo, in line with its pin, and detailed placement makes the 384 flops
legal. The base does not run this step.

=================================== ========= ========= =========
Worst 1024x64 read, slow corner     3_place   4_cts     routed
=================================== ========= ========= =========
Run N1, placer's positions          -0.469    not run   not run
Run N2, registers at the pins       +0.231    +0.149    +0.214
=================================== ========= ========= =========

The 3_place figures use ideal clocks. The 4_cts figure has the built tree,
its reconvergence credit, OCV and the setup uncertainty, and meets the
plan's +0.1 ns bar for fixing the floorplan. The routed figure uses the
project's extraction at the slow corner's capacitance scale
(``make PART=2k final-parasitics``).

Channels, spares and decap
~~~~~~~~~~~~~~~~~~~~~~~~~~

We kept the base's 180 um packet buffer channel, its 120 um column gap and
the 40 um halos. In run N2 the first global routes were over by 15,300
tracks on 9,309 gcell edges, against 19,857 on 13,026 in the base's layout
E5, and two extra iterations took the overflow to zero at 10.6% usage. The
tightest spot, west of the descriptor SRAM's halo, is at 110%, and no part of
the die is over 100%.

The spare grid and its 150 um reach are the base's. On the larger core with
its larger macros they give 131 clusters (128 on the grid and 3 added
beside macros), 1,310 spare cells and 393 tie cells, 3.6% of the 36,646
logic cells, and the farthest row point is 146.2 um from a cluster. Decap
fills 29.5% of the core after routing, and logic and macros 55.0%
(run N2). The 2K's spare table is ``doc/spare_cells_2k.csv``.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
DEF, the floorplan DEF, the chain list and the flow settings, and fails on:

- a starting utilization outside 52% +/- 1 point
- a row in a halo, a row under 14 um, or a cell in a halo
- a pad off its side or out of table order, a signal group off the plan's
  side, ``core_clk`` outside south sites 7 to 9, or more than six switching
  outputs between two I/O supply pairs
- a macro whose pins do not face the plan's side, or whose read registers
  lie behind its pin edge
- more than 16 chains, a wrong head or tail, a break in a chain, a clock
  change without a lockup latch, a flop in no chain (unused spare flops
  aside, while a spare flop in use is a fault), or a scan enable that does
  not come from ``scan_en`` through buffers
- signal routing outside Metal2 to Metal5, in the settings or the DEF

``make check-floorplan-test`` damages one item in each of these groups
(``tests/cases/floorplan_bad``) and passes only if the check fails in every
group. ``make PART=2k check-floorplan`` judges the 2K with its own settings
file, which the check reads through its includes.
