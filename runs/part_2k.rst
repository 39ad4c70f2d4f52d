Speke-TSR-2K: trial and first full pass
=======================================

The 2K is the base RTL at ``FLOW_SETS`` = 1024 and ``SLOTS`` = 170, laid out
as its own level with ``make PART=2k`` (Speke-TSR-2K in the specification and
the floorplan note). Timing below is setup slack at the slow corner
(``slow_1p08V_125C``) in functional mode with scan flops, clock gates, 5% OCV
derates and the 0.2553 ns setup uncertainty of ``constraints/func.sdc``,
unless a row says otherwise.

Runs N1 and N2 were the trial, made in a scratch copy of the working area
on the first parameterized RTL, before the lowest-free search of the 2K was
split into blocks. N3 is the layout that the committed files build (commit
92b7e93, ``make PART=2k gds``), and S1 is the first whole sign-off run on it
(``signoff run signoff/speke_tsr_2k.toml -j 8``).

Trial synthesis
---------------

The 2K synthesizes to 36,747 logic cells and 12,378 flops (N3; N1 and N2:
36,646), against the plan's estimate of about 38,000 and the limit of
76,000. The table by unit is ``doc/unit_cells_2k.rst``. The flow table and
packet buffer come in under their estimates, because the 1024x64 wrappers
have no enable mux in front of the read register. Ingest grows by 110 cells
for its 170-bit free map and the split search.

SRAM read and path classes
--------------------------

A 1024x64 read takes 7.63 to 7.78 ns with the late derate, so the RTL puts
a bare read register at every ``A_DOUT`` pin. In N1 the placer still put
those registers up to a band away from their macros, because their outputs
also feed logic elsewhere, and placement repair then gave each a 0.42 ns
buffer. From N2 on, ``flow/read_registers.tcl`` moves every flop that is the
only load of an ``A_DOUT`` pin to just outside the halo in line with its pin
before repair (384 flops), and detailed placement makes them legal.

.. list-table:: Worst setup slack by class (ns)
   :header-rows: 1

   * - class
     - N1 placed
     - N2 placed
     - N2 tree
     - N3 placed
     - N3 tree
   * - SRAM read, 1024x64 ``A_DOUT`` to read register
     - -0.469
     - +0.231
     - +0.149
     - +0.233
     - -0.017
   * - ingest free map and lowest free slot
     - not read
     - +0.374
     - +1.194
     - +0.291
     - over +0.5
   * - scheduler queue and slot fields
     - not read
     - over +0.43
     - over +1.5
     - over +0.5
     - over +0.5

The placed columns have ideal clocks. The tree columns (``make PART=2k
path-classes CLASS_STAGE=4_cts``) have the built tree with its
reconvergence credit. N2 met the plan's bar of +0.1 ns for the read on the
tree, so the floorplan was fixed with one 1024x64 per way and bank. N3's tree
left its worst read 0.017 ns short (``banks.u_bank2`` ``rdata[26]``); the
repair after global routing and the routed parasitics decide it (S1 below).
The free map's worst placed path is the map update from ``s1_port``, not
the search, and on the tree it is over +0.5 ns in N3. No other class came
within 5% of the period (0.43 ns) on the tree, so the RTL was not split
further.

Outline and route
-----------------

N3's routed DEF (sha256 861f371e...) was rebuilt byte for byte by the CI
run on a clean clone of commit 69c84e0. Its floorplan hook sized the core
from the netlist at 52%: 1,075,743 um2 of
cells with scan twins and 1,893,686 um2 of macros give a 2,389.44 x 2,388.96
um core in a die of 3,110 um (9,672,100 um2), the same as N2's. The macros
keep the base's bands and orientations (the floorplan note, Speke-TSR-2K).
Global routing ended with no overflow at 10.65% usage (tightest gcell at
100%), and detailed routing with no violations after five iterations (451
after the first).

First whole sign-off, S1
------------------------

S1 is ``signoff run signoff/speke_tsr_2k.toml -j 8`` on N3 in the working
area, at commit 92b7e93 with the bench of that commit. It took 74 minutes
and ended SIGNOFF FAIL with 27 checks passed and ``mutants``, ``slack`` and
``record`` failed.

.. list-table:: S1 by class
   :header-rows: 1

   * - class
     - checks
     - result
   * - function
     - lock, design, bench, gatesim, coverage, goals
     - passed: bench 24 of 24, gatesim 24 of 24, lines 98.6%, branches
       97.5%, goals 4 of 4 (flows 2,048, slots 170, 376 cycles, 0 dropped)
   * - mutants
     - mutants
     - failed: 25 of 30 caught (26 needed), control 17 of 20
   * - logic
     - size, equiv, rtl, structure, crossings
     - passed (36,747 of 76,000 cells)
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - slack failed: hold in ``shift`` at the slow corner, -0.305 ns; the
       rest passed, setup +0.022 ns (``func``, slow)
   * - layout
     - placement, macros, grid, routing, antenna
     - passed
   * - power
     - power, ir
     - passed: 68.33 mW on the workload (31.78 mW in the pads), IR drop
       0.261% (3.13 mV)
   * - decks
     - drc, lvs
     - passed: DRC 3 of 3 with density and the extra rules (72 minutes),
       LVS 25 of 25
   * - record
     - record
     - failed: ``runs/signoff.csv`` has no row for the 2K

Hold in shift. 1,474 of 38,849 endpoints miss at the slow corner, by
148.3 ns in all, and every corner of ``func`` and the fast and typical
corners of ``shift`` pass. The worst is ``scan_en`` into the scan enable
of the FIFO words of input 5:

::

    1.0000    1.0000 ^ input external delay
    0.2181    1.2181 ^ scan_en (in)
    ...       2.9920 ^ u_core/u_in5/entry[2].entry_word[24]$_DFF_P_/SCE
    0.5939    1.0070 ^ in5_clk_shift_delay_1/X (sg13g2_dlygate4sd3_1)
    0.7109    1.7179 ^ in5_clk_shift_delay_0/X (sg13g2_dlygate4sd3_1)
    ...       3.5147 ^ u_core/u_in5/entry[2].entry_word[24]$_DFF_P_/CLK
    -0.2677   3.2970   library hold time
              -0.3051   slack (VIOLATED)

The cause is the two delay cells that the tree stage puts at the root of
``in5_clk`` so that shift keeps every register within 1.2 ns of the mean
(1.31 ns at the slow corner), followed by the entry's clock gate and a
subtree: the FIFO words see the scan clock at 3.51 ns, while the scan
enable tree reaches them at 2.99 ns. The tree stage's repair saw this hold
at +0.051 ns with placement estimates, and the routed wires of the longer
tree took it below zero. Input 5's tree is the deepest of the eight (3.31 ns
against 2.84 to 3.10 ns in ``func``). N2, the same flow on the first RTL,
had this hold at +0.204 ns. The next fix is a hold repair in shift on the
routed database with the sign-off extraction, as a scripted ECO stage, or
one delay cell fewer at the root of the deepest input trees; neither was
tried in this pass.

Mutants. S1 ran the bench of commit 92b7e93. Its survivor 6 (a free map
term stuck, the base's mutant 5) is one of the slot return cases that the
aborts run catches from commit ea5998d on. The sign-off command's mutants
alone on that bench (``--only mutants``, run M7) gave 26 of 30 with the
control draw passing. Its survivors are 5 (``best_head`` of output A never
reset), 13 (the packet buffer's output B select loaded one cycle late),
18 (the ``scan_en`` pad stuck at 0) and 26 (``rate_sum_b`` never reset),
and 104, 108 and 110 of the control draw. 5, 13, 26, 104, 108 and 110 are
the base's survivors 6, 13, 27, 104, 108 and 110, which the pin traces
find equal to the base design at every output pin (``tests/mutants/list``);
the pin traces were not run on the 2K. 18 shows
only where ``scan_en`` rises, which the functional bench never does, and the
scan shift simulation of the netlist covers ``scan_en``.

Record. The first whole run of a level writes its figures with
``--record``. S1's figures were not recorded, because its hold fails and the
record is to hold later runs to a layout that passes. It stays open for the
closing runs of release 3.0 (``signoff/pending``).

The figures of S1 beside the base's release run V5 at 8.51 ns:

.. list-table::
   :header-rows: 1

   * - figure
     - base, V5 on E5
     - 2K, S1 on N3
   * - logic cells
     - 36,524
     - 36,747
   * - die
     - 2,834 um (8,031,556 um2)
     - 3,110 um (9,672,100 um2)
   * - setup, ``func``, slow
     - +0.703 ns
     - +0.022 ns
   * - hold, worst of both modes
     - +0.063 ns
     - -0.305 ns (``shift``, slow)
   * - power on the workload, typical corner
     - 68.17 mW
     - 68.33 mW
   * - IR drop, VDD
     - 0.254%
     - 0.261%
   * - core_clk insertion and skew (``make clock-report``, slow)
     - 2.403 ns, 0.487 ns
     - 3.076 ns, 0.410 ns
   * - hold cells (``make hold-area``)
     - 3.02%
     - 4.42%

The project's own checks on N3 passed: the floorplan check placed and
routed (starting utilization 52.0%), the layer check, the spare check (131
clusters, 1,703 cells), the clock report (core_clk insertion 3.076 ns, skew
0.410 ns over 9,846 flops and 10 SRAMs, input domains 0.041 to 0.179 ns),
the hold area (4.42%), the scan shift simulation (16 of 16 chains) and the
four-state check at 8.51 ns.
