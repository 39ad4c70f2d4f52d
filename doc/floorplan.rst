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

Macros
------

Every SRAM has its pins on the bottom edge of its view, so R0 faces them
south and MX faces them north. The script finds each macro by its instance
path and places it on the site and row grid, which lies on the 5 nm
manufacturing grid. From the south, the core holds these bands:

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
  change without a lockup latch, a flop in no chain, or a scan enable that
  does not come from ``scan_en`` through buffers
- signal routing outside Metal2 to Metal5, in the settings or the DEF

``make check-floorplan-test`` damages one item in each of these groups
(``tests/cases/floorplan_bad``) and passes only if the check fails in every
group.
