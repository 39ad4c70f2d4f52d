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
its own second stage. The hop out of each byte clock divider passes a buffer
of its own (``scan_divider_hop_*``), which moves with the divider to its pad
before the tree is built. The divider's output is the source of its byte
clock, a net that repair does not buffer, so without that buffer the hop
between the two dividers could not be padded for hold (run N7 missed it by
0.03 ps at the fast corner). Each output pad register drives its pad alone,
and its hop and any core loads pass a buffer beside it (``PORT_core_tap``),
so that the pad's rising delay does not follow a long net (run record,
Outputs at the duty-cycle and edge limits of core_clk).

The chain list is written to ``build/flow/scan_chains.txt``, one block per
chain::

    chain INDEX CLOCK HEAD_PORT TAIL_PORT SHIFT_CYCLES
      flop NAME
      latch NAME
      ...
    end

Names are the netlist's cell names. ``SHIFT_CYCLES`` counts the flops of
the chain, the tail included.

Scan enable
~~~~~~~~~~~

``scan_en`` reaches the scan enables through a tree of buffers with at most
eight loads each. Every clock domain (``core_clk``, ``ref_clk`` and the
eight input clocks) has a branch of its own, built by location up to one
head buffer named after its clock port (``scan_enable_core_clk`` and so
on), and the branch heads share a trunk from a strong buffer at the pad.
The enable of a flop and of a clock gate belongs to the domain of its
clock pin.

In shift the tester changes ``scan_en`` 1 ns after a shift edge at the pins
(``constraints/shift.sdc``), so each scan enable must see the change after
its own register's clock edge, less the flop's hold time (-0.27 ns at the
slow corner). Two things put the clocks after the enable:

- the ``core_clk`` tree, 3.1 ns deep on the 2K's die against an enable tree
  of about 1.6 ns from its pad (run N3)
- the delay cells at the roots of the shallow domains (Clock tree budget in
  the specification), which bring each domain within 0.5 ns of the core
  flops in shift and add 0.6 to 1.9 ns to that domain's clock

The tree stage therefore puts delay cells (``sg13g2_dlygate4sd3_1``) ahead
of each branch head, after the root delay cells are in, until the worst hold
slack at that domain's scan enables reaches the hold margin (0.15 ns) at
both shift corners. Most branches need none or one, ``ref_clk`` two (runs N4
to N9, B1 to B3). The enable tree's long nets route on Metal4 and Metal5,
so the branches are timed with those two layers' wire values. The
platform's single signal wire value put the enable 0.49 ns later than
routing did on run N3, and hid its misses.

We give each branch the arrival that its clock needs, rather than taking
the root delay cells out or repairing hold in shift on the routed database,
because the cause lies in the tree stage, which sets both the clock depth
and the root delay cells, and a few delay cells at ten branch heads cure it
there.

- The root delay cells must stay. In shift every flop is a port register
  through ``scan_en``, and without them the shallow trees broke the shift
  port skew (1.41 ns against 1.2 on run E1). Nor were they the whole cause,
  since 1,010 of the 1,474 misses of S1 were on ``core_clk`` flops, which
  have no root delay cells, and 464 in the domains of ``in5_clk`` and
  ``in0_clk``.
- A hold repair in shift on the routed database would pad each enable
  alone, since the enable nets are held against repair, with about 1,500
  cells, and it would need a routing change stage of its own.

The same rule builds the base's layout, where the worst enable hold in shift
is +0.337 ns at the slow corner (run B3).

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

Wire estimates and repair margins
---------------------------------

Sign-off extracts the routed wires once with the platform's nominal rules
and times the slow corner with that capacitance 12% higher and the fast
corner 12% lower, as the hand-off views do. Every stage of the flow, and
our timing and path class reports, estimates the wires the same way.
``flow/corner_rc.tcl`` gives each corner, and each shift scene beside it,
the platform's wire values with that corner's capacitance scale, and the
routed layout is timed with ``make final-parasitics``' corner files. The
scales come from the hand-off settings, so there is one copy of them.

Repair therefore keeps no margin for the capacitance any more (runs N5 on):

=================== ======= ======= ===================================================
Margin              Before  Now     Reason
=================== ======= ======= ===================================================
Setup slack         0.2 ns  0       sign-off read at most 0.024 ns below the tree's and
                                    global route's estimates on the 402 endpoints under
                                    0.6 ns of run N4, nearly all of them SRAM reads
Slew, capacitance   20%     0       sign-off's electrical check passed on N5 to N9 and
                                    B1 to B3, with 0.32 ns of slew slack left on N9
Hold slack          0.15 ns 0.15 ns kept, see below
=================== ======= ======= ===================================================

The hold margin stays for the estimates' own error, which no corner scale
removes. They give a long net the platform's fitted wire resistance, about
three times what such a net has once routed on Metal4 and Metal5, so a long
data net arrives later in the estimate than on the die. On run N9 the hold
at the SRAM inputs at the fast corner came out up to 0.16 ns below the
tree stage's estimate and 0.11 ns below global route's, and the input pins'
hold at the slow corner up to 0.25 ns and 0.20 ns below. The same error
makes the logic's setup estimates spread: at global route the median logic
endpoint of N9 under 2.5 ns read as at sign-off, and one in twenty read
0.55 ns or more too high. The worst logic endpoint still has +0.45 ns
at sign-off on the 2K and +0.81 ns on the base at 8.0 ns, so no setup margin
is kept for it.

Speke-TSR-2K
------------

The 2K is laid out by the same hooks with ``make PART=2k``. Its settings
(``flow/config_2k.mk``) include the base's and change only the design name
and the macros: six 1024x64 (784.48 x 336.46 um) for the flow ways and the
packet buffer, the 256x48 (596.48 x 118.78 um) for the descriptors, and the
base's three 512x32. Its outline is the one that its frozen netlist gave
at 52% starting utilization (runs N2 and N3), and its die area goal locks
it, so the make flow holds it (``FLOORPLAN_OUTLINE`` of 2,389.44 x 2,388.96
um and a 3,110 um die) as it holds the base's. The floorplan check reports
the starting utilization against 52% +/- 1 point. The parser RTL that keeps
configuration packets at full rate on eight inputs adds 1,279 logic cells
and 571 flops, and starts at 52.8% in this outline (run N9).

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

The read also rests on the SRAM clock lead, which the tree stage sets at
0.15 ns ahead of the mean flop arrival (``SRAM_CLOCK_LEAD``). Each SRAM
clock pin is fed from the tree net within 400 um that brings it nearest
that target. In the channel between the packet buffer's western banks
(``u_bank0`` and ``u_bank2``) every such net is a late leaf net, so in run
N7 those two banks led by only 0.02 to 0.03 ns after routing, and their
reads missed by up to 0.030 ns. A pin that ends more than 0.05 ns off its
target is now fed again from within 1,000 um, by a buffer that stands
beside its source and drives the long wire to the pin itself. The source
then carries only a stub and the buffer's input, so a net of an x4 cell
may serve too, still within 0.05 ns of its own loads' arrival. After
routing the long wire is faster than its estimate, so those banks lead by
0.26 to 0.29 ns (run N9), within the 0.3 ns that the clock tree budget
allows.

===================================== ========= ========= ===================
Worst 1024x64 read, slow corner       3_place   4_cts     routed
===================================== ========= ========= ===================
Run N1, placer's positions            -0.469    not run   not run
Run N2, registers at the pins         +0.231    +0.149    +0.214
Run N7, western banks' lead missed    not read  not kept  -0.030 (sign-off)
Run N9, western banks fed from afar   not read  +0.106    +0.329 (sign-off)
===================================== ========= ========= ===================

The 3_place figures use ideal clocks. The 4_cts figures have the built tree,
its reconvergence credit, OCV and the setup uncertainty, and N2's meets the
plan's +0.1 ns bar for fixing the floorplan. N9's is 0.22 ns below its
routed figure, because the tree stage's estimates give the far banks' long
clock wires the platform's fitted wire resistance. N2's routed figure uses
the project's extraction at the slow corner's capacitance scale
(``make PART=2k final-parasitics``), and N7's and N9's are the sign-off
command's.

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
