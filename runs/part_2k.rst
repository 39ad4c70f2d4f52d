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

Closing the 2K: runs N4 to N9
-----------------------------

Runs N4 to N9 lay out the 2K with the changes below, in a working area of
their own at commit e488a7a with 8 threads. N7 to N9 take the parser RTL
that keeps configuration packets at full rate on eight inputs (38,026 logic
cells and 12,949 flops, against 36,747 and 12,378). B1 to B3 are the base's
layouts from the same flow, B2 and B3 on the new RTL. Each run was timed by
``signoff run signoff/speke_tsr_2k.toml --only timing`` (the base under both
of its configurations) in a folder of its own. No whole sign-off was run.
N9 and B3 are the layouts that the present files build, and a second build
of each from its floorplan gave the same DEF again.

Shift hold at the scan enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S1's 1,474 misses of hold in shift were not in input 5 alone. Traced to
their clock pads, 1,010 were ``core_clk`` flops (ingest, the PSI units,
configuration, flow lookup, scheduler and packet buffer), 335 were in the
domain of ``in5_clk`` and 129 in that of ``in0_clk``. N3 timed again
(``--only timing``) gives, at the slow corner:

.. list-table:: Two of S1's misses (ns)
   :header-rows: 1

   * - scan enable
     - enable arrives
     - clock arrives
     - hold slack
   * - ``u_in5/entry[2].entry_word[24]``
     - 2.992
     - 3.515
     - -0.305
   * - ``u_ingest/header[7][30]``
     - 3.039
     - 3.434
     - -0.183

The enable tree takes about 1.6 ns from its pad to the flops, while the
``core_clk`` tree takes 3.1 ns on the 2K's die and the two delay cells at
the root of ``in5_clk`` add 1.31 ns to that domain. A scan flop's enable
has -0.27 ns of hold time at the slow corner, so the enable may reach it at
most that much before its clock. The tree stage did not see the misses,
because its placement estimates priced the enable tree's long nets with the
platform's single signal wire value. On N3's tree database they read:

.. list-table:: Hold slack at the two enables above, N3 (ns)
   :header-rows: 1

   * - wires
     - ``in5`` entry word
     - ingest header
   * - placement estimate, platform's signal wire value
     - +0.127
     - +0.287
   * - placement estimate, Metal4 and Metal5 values
     - -0.308
     - -0.193
   * - global route estimate
     - -0.110
     - -0.009
   * - sign-off
     - -0.305
     - -0.183

The fix is in the floorplan note (Scan, Scan enable). Each clock domain has
a branch of the enable tree of its own, and the tree stage puts delay cells
ahead of a branch head until the domain's worst enable hold, timed with the
Metal4 and Metal5 values, reaches the hold margin at both shift corners.
The tree stage of N9 reports it:

::

    Scan enable scan_enable_in5_clk: 351 pins, worst shift hold -0.076 ns, 0.461 ns after 1 delay cells
    Scan enable scan_enable_ref_clk: 50 pins, worst shift hold -0.433 ns, 0.647 ns after 2 delay cells

.. list-table:: Worst enable hold in shift at the slow corner, sign-off (ns)
   :header-rows: 1

   * - run
     - enable hold
     - delay cells at branch heads
   * - N3 (S1)
     - -0.305
     - no branches
   * - N4
     - +0.490
     - 1 (``ref_clk``)
   * - N5, N6
     - +0.335, +0.400
     - 5
   * - N7
     - +0.160
     - 3
   * - N8, N9
     - +0.298, +0.212
     - 4
   * - B1, B3 (base, 125 MHz configuration)
     - +0.176, +0.337
     - 7, 0

At the fast corner the enables keep +0.69 ns (N9) and +0.67 ns (B3).

Wire estimates at sign-off's scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From N4 on, every stage estimates each corner's wires with the capacitance
scale that sign-off times it with (floorplan note, Wire estimates and repair
margins), and ``make path-classes`` reads any stage at either corner with the
same values, or the routed extraction of that corner, and prints sign-off's
worst endpoint of each class beside the flow's (``CLASS_SIGNOFF``). N4 kept
the old margins, and N5 dropped the setup, slew and capacitance ones.

.. list-table:: N9, worst slack of four classes, flow and sign-off (ns)
   :header-rows: 1

   * - class
     - tree (``4_cts``)
     - global route (``5_1_grt``)
     - routed, flow's extraction
     - sign-off
   * - 1024x64 read, setup, slow
     - +0.106
     - +0.310
     - +0.336
     - +0.329
   * - free map and lowest free slot, setup, slow
     - +1.642
     - +1.938
     - +1.376
     - +1.385
   * - output pad flops to forwarded clock, setup, slow
     - +0.573
     - +0.745
     - +0.915
     - +0.959
   * - scan enable, hold in shift, slow
     - over +1.0
     - +0.385
     - +0.126
     - +0.212

The commands were ``make PART=2k path-classes CLASS_STAGE=STAGE
CLASS_SLACK=2.0 CLASS_SIGNOFF=.../func/slow_1p08V_125C/sta.tsv`` and the
same with ``CLASS_DELAY=min CLASS_SDC=constraints/shift.sdc``. The tree
stage's read is low because its estimates give the far banks' long clock
wires the platform's resistance. The free map's path reads 0.55 ns too high
at global route, because four of its nets have 37 to 100% more capacitance
once routed. Over all N9's endpoints under 2.5 ns, global route's setup
estimate of the median logic endpoint equals sign-off's and one in twenty
is 0.55 ns or more too high, while the SRAM reads stay within 0.12 ns.
The branch step of the tree stage read the worst enable at +0.178 ns
against sign-off's +0.212 ns. The flow's own extraction of the routed layout reads the long
enable nets up to 0.08 ns faster than sign-off's, which errs to the safe
side for hold. Hold keeps its 0.15 ns margin for the estimates' error on
long nets (floorplan note).

The 1024x64 read
~~~~~~~~~~~~~~~~

.. list-table:: Worst 1024x64 read, setup at the slow corner, sign-off (ns)
   :header-rows: 1

   * - run
     - slack
     - endpoint
   * - N3 (S1)
     - +0.022
     - ``banks.u_bank0/rdata[49]``
   * - N4
     - +0.228
     - ``banks.u_bank0/rdata[41]``
   * - N5
     - +0.099
     - ``banks.u_bank2/rdata[31]``
   * - N6
     - +0.279
     - ``banks.u_bank1/rdata[37]``
   * - N7
     - **-0.030** (32 endpoints, -0.781 ns in all)
     - ``banks.u_bank0/rdata[30]``
   * - N8
     - +0.332
     - ``ways.u_way1/rdata[8]``
   * - N9
     - +0.329
     - ``ways.u_way0/rdata[12]``

The read is the 2K's setup limit in every run, and it follows the SRAM
clock lead. In N5 and N7 the western banks of the packet buffer did not get
their lead, because every strong net within 400 um of their pins is a late
leaf net. N7 routed them 0.02 and 0.03 ns ahead of the mean flop arrival,
where the other SRAMs led by 0.06 to 0.19 ns. N6 fed them again from within
800 um and N8 from within 1,000 um by a buffer beside its source (floorplan
note, Read registers), which in N9 leaves banks 0 and 2 0.26 and 0.29 ns
ahead and the ``core_clk`` skew at 0.466 ns. The lead setting stays at
0.15 ns.

The byte clock dividers' scan hop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

N7 also missed hold at the fast corner by 0.03 ps, on the scan hop from
``u_outa/byte_clock_div`` to ``u_outb/byte_clock_div``. A divider's output
drives its byte clock's mask gate, and repair does not buffer a clock net,
so the tree stage had left that hop at +0.054 ns. From N8 on the hop leaves
the divider through a buffer of its own. In B2 that buffer stayed where
the placer had the divider while the divider moved to its pad, and the
long net it left slowed the forwarded clock:

::

    fail output_hold/func/slow_1p08V_125C: -0.080679 ns (at least 0), u_core/u_outb/pad_data[2]$_DFFE_PN0P_/Q to outb_data[2]; 4 of 23 endpoints miss, by 0.1696 ns in all

    Fanout       Cap      Slew     Delay      Time   Description
         2  167.8324    1.0585    1.0478    8.3300 ^ u_core/u_outb/byte_clock_div$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)

The hop buffer now moves with its divider (``flow/cts_sinks.tcl``), and the
output hold at the slow corner came back to +0.737 ns on B3 and +1.089 ns on
N9.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Sign-off timing and the project's checks, N3 and N9
   :header-rows: 1

   * - figure
     - N3 (S1)
     - N9
   * - logic cells, flops
     - 36,747, 12,378
     - 38,026, 12,949
   * - setup, ``func``, slow / typ / fast (ns)
     - +0.022 / +1.157 / +1.197
     - +0.329 / +1.097 / +1.149
   * - hold, ``func``, slow / typ / fast (ns)
     - +0.273 / +0.164 / +0.080
     - +0.050 / +0.123 / +0.079
   * - setup, ``shift``, slow / typ / fast (ns)
     - +0.501 / +1.416 / +1.914
     - +2.597 / +2.767 / +2.837
   * - hold, ``shift``, slow / typ / fast (ns)
     - **-0.305** / +0.071 / +0.080
     - +0.050 / +0.123 / +0.079
   * - ``core_clk`` insertion and skew, slow (``make PART=2k clock-report``)
     - 3.076, 0.410 ns
     - 2.866, 0.466 ns
   * - input domain skew, worst, slow
     - 0.179 ns
     - 0.386 ns (``in3_clk``)
   * - hold cells (``make PART=2k hold-area``)
     - 4.42%
     - 3.91% (5,004 cells)
   * - starting utilization, outline
     - 52.0%, sized
     - 52.8%, held at 3,110 um
   * - design area (flow)
     - 3,171,630 um2
     - 3,225,988 um2
   * - global route, detailed route
     - no overflow, no violations
     - no overflow, no violations
   * - routed DEF sha256
     - 861f371e...
     - 1ed6eb47...

The worst hold of N9 is an input pin at the slow corner (``in2_sync`` into
``u_in2/write_gray[0]``, +0.050 ns), and at the fast corner an SRAM input
(``bank_wdata[6]`` into ``u_bank1`` ``A_DIN[6]``, +0.079 ns).

The project's own checks on N9 passed: the floorplan check placed and routed
(starting utilization 52.8% in the held outline), the placed design checks
in both modes, the layer check (no shape above Metal5), the spare check (131
clusters, 1,703 cells), the clock report (insertion 2.866 ns, skew 0.466 ns
over 10,417 flops and 10 SRAMs, input domains 0.063 to 0.386 ns, the scan
enable tree), the hold area (3.91%), the scan shift simulation (16 of 16
chains), the four-state check at 8.51 ns, the early sign-off of the placed
layout and the equivalence proof of the placed scan netlist.

The base's layouts B1 to B3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: The base under the same flow, sign-off timing (ns)
   :header-rows: 1

   * - run
     - setup at 8.0 ns, slow
     - setup at 8.51 ns, slow
     - hold, worst
     - result
   * - B1, RTL before the parser change
     - +0.176
     - +0.670
     - +0.065
     - passed
   * - B2, new RTL
     - +0.150
     - +0.645
     - **-0.081** (output hold, 8.0 ns only)
     - failed, hop buffer left behind
   * - B3, new RTL
     - +0.114
     - +0.608
     - +0.085
     - passed

B3's setup limit is the 512x64 read of ``ways.u_way0`` at 8.0 ns, and it
starts at 51.4% in release 1.2's outline. Its own checks passed: both
floorplan checks, the placed design checks, the layer check and its test,
the spare check and its test, the clock report (insertion 2.468 ns, skew
0.374 ns) and its test, the hold area (3.64%), the scan shift simulation
(16 of 16), the four-state check at both periods, the early sign-off under
both configurations, the equivalence proof of the placed scan netlist, and
the tests of the placed design and floorplan checks.

Not run or still open
~~~~~~~~~~~~~~~~~~~~~

- The whole runs came after this record: S2 on N9 and S3 on B3 (below).
- The pending row of hold in shift no longer has a miss under it, and
  sign-off fails a row under which nothing fails, so it was removed.
- Hold keeps its 0.15 ns margin, and the two thinnest holds (+0.050 and
  +0.079 ns on N9) are where the estimates are furthest off.

Whole runs S2 and S3
~~~~~~~~~~~~~~~~~~~~

Both ran on the layouts rebuilt in the working area from the committed
files (N9's DEF sha256 1ed6eb47..., B3's d0520532..., the same as above),
with the bench as it stood before the eight-input flood.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - failed
     - figures
   * - S2
     - ``signoff/speke_tsr_2k.toml``, 70 minutes
     - SIGNOFF FAIL, 28 passed
     - ``mutants`` (25 of 30); ``record`` open (listed)
     - setup +0.329 ns, hold +0.050 ns, DRC 3 of 3, LVS 25 of 25, IR 0.231%, power 69.03 mW, goals 5 of 5
   * - S3
     - ``signoff/speke_tsr_125.toml``, 65 minutes
     - SIGNOFF FAIL, 29 passed
     - ``record`` (release 2.1's figures; cells, power and wire length moved by the parser's queue)
     - setup +0.114 ns, hold +0.085 ns, DRC 3 of 3, LVS 24 of 24, power 73.17 mW (core 40.20 mW), mutants 26 of 30, goals passed

The hand-off views of the 2K, built from N9, passed their check against S2's
report. The base was not run whole under ``signoff/speke_tsr.toml``.
