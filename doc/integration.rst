Integration notes
=================

Speke-TSR is a complete die: the pad ring, the seal ring and the core in one
layout, bonded into an 88-pin QFN that keeps the line card's footprint. These
notes give what the board, the package and the tester need. What the chip
does at its pins is in the interface note (Speke-TSR interface), and every
pad with its package pin, signal, direction, cell and supply pair is in
*Pads and package pins*.

Release 1.2 is a metal-only change of release 1.1. The figures below come
from run V3, the release run of release 1.2, which was ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 30a3821 (Release 1.2:
metal-only change), unless another run is named. The chip is not signed off,
because one sign-off check is open (*Open items*). The figures of release
1.1, from run V2, are in Layout: spare cells and decap, V2: the release run,
and those of release 1.0, from runs S4 and V1, in Sign-off: the closing whole
run S4.

Release 1.2
-----------

Release 1.2 adds one function. A packet whose ``transport_error_indicator``
(byte 1, bit 7) is set is dropped whole on its input, whatever its PID
(Speke-TSR specification, Changes after release 1.1, requirement C1). It
reaches no output, and the output slot that it would have used goes to
another packet or to a null packet, so the output rate is unchanged. What
this means for PSI sections that span a dropped packet is given in the same
section of the specification, and the behaviour at the pins in the interface
note (Speke-TSR interface, Packet handling).

The term is carried by four spare gates and one tie cell of the spare cluster
``spare_31``, and their wires and those of the nets they join were routed
again. No cell was added, removed, moved or resized. The layout is otherwise
that of release 1.1, and so are the outline, the pads and package pins, the
scan chains, the constraints and the pins and arcs of the timing views. The
board and the package need no change.

Eight masks differ from release 1.1: Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4 and Metal5, with the metal fill of Metal2 to Metal5. The base
layers, Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. The
patch and the choice of spares are in the patch plan (Speke-TSR metal-only
change). The hand-off views of release 1.2 were built from V3's routed
database and passed the hand-off check against V3's report (*Hand-off
views*).

In V3 the sign-off command passed 30 checks and failed ``mutants`` alone
(*Open items*). Its ``frozen`` check found the ports, pins, pin order,
outline, placement, base layers and clock tree of release 1.1 unchanged, and
no change on TopVia1, TopMetal1, TopVia2 and TopMetal2. DRC counted no
marker, and LVS compared 188,414 instances, 62,520 nets and 66 ports without
a fault. As in V2, the kit's extra rules were not run, since the command
skips them for a release of over 10,000 cells, and the 1,104 markers inside
the pad cells, where a bond pad meets its I/O cell, were not counted.
``make check-masks`` compared both GDS files, rebuilt in the same run, and
found 12 of 58 layers changed (the eight masks and four fill layers), none of
them outside Metal1 to Metal5 and Via1 to Via4. Every project check after the
command passed. The worst functional setup slack at the slow corner fell
from +0.255 ns in V2 to +0.231 ns, on the same path (``s0_grant[3]`` to
``s1_word[0]`` in ``u_ingest``). Every other slack and clock arrival below
is within 1 ps of V2's.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - nominal
     - corners (slow / fast)
     - pads
   * - ``VDD``, ``VSS``
     - 1.2 V
     - 1.08 V / 1.32 V
     - seven ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss`` pairs, two on each
       side but the south, which has one
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V
     - 3.0 V / 3.6 V
     - six ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` pairs, with an I/O
       pair after at most six switching outputs along the ring

Every supply pin of the package must be connected. The core grid and the SRAM
straps are fed only from the core supply pads, and the drop figures below
count on all seven core pairs.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power, workload at the typical corner in functional mode
     - 97.16 mW (internal 56.8, switching 40.3 and leakage 0.094, of which
       the clock tree takes 21.0 and the pads 31.9)
     - V3
   * - static IR drop, ``VDD``
     - 0.3455% (4.15 mV), limit 3%
     - V3
   * - static IR drop, ``VSS``
     - 0.2483% (2.98 mV), limit 3%
     - V3
   * - decap
     - 99,675 cells (89,020 ``sg13g2_decap_8`` and 10,655
       ``sg13g2_decap_4``), 1.21 mm2, 27.1% of the core
     - V3
   * - decap capacitance, estimated
     - about 3,351 pF, 14 times the 238 pF switched in one core cycle
     - V3

The power comes from the testbench's workload run on the routed netlist
(517 us of traffic, with activity on all 228,503 pins), whose activity was
taken without cell delays, so glitch power is left out. The decap leaks
0.075 mW, most of the leakage figure. The drop analysis feeds each core net
at its seven pad pin shapes on TopMetal2 and leaves out the pads' own
current. ``VDD`` drops most at the clock buffer ``clkbuf_10_4_0__000882_``
(1,960.6, 1,556.9 um) and ``VSS`` at the cell ``_042245_`` (1,414.0,
1,863.8 um). ``IOVDD`` and ``IOVSS`` feed no core cell and were not analysed.

Every gap of four sites or more in the core rows holds decap, which was
placed before detailed routing in the row space that placement, the clock
tree, hold repair and the spares left. It is the charge nearest to each cell
when the ``core_clk`` edges draw their current, since the supply pads lie
500 um and more away. The kit gives no capacitance for its decap cells, so
the figure above is an estimate from the kit's typical MOS models at 1.2 V
and 27 C. The switched capacitance is the workload's switching power over
V^2 f at 1.2 V and 117.5 MHz. Against the 72 pF that the core and the SRAMs
switch without the output pads, the decap is 46 times as large. The
derivation is in the floorplan note (Floorplan, power grid and scan,
Decoupling capacitance).

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - board requirement
   * - ``core_clk``
     - 117.5 MHz (8.51 ns)
     - edge rate near 0.2 ns at the pad, because the pad's rise and fall
       delays differ and the output window depends on them
   * - ``ref_clk``
     - 27 MHz (37.037 ns)
     - the studio reference that PCRs count in
   * - ``in0_clk`` .. ``in7_clk``
     - 1 to 80 MHz (12.5 ns at most)
     - may stop; a stopped input is held in reset and taken as absent

The four sources are asynchronous to each other. The forwarded byte clocks
``outa_clk`` and ``outb_clk`` are ``core_clk`` / 2 (17.02 ns) and need no board
clock.

Clock arrivals
~~~~~~~~~~~~~~

The clock arrival report reads the final routed layout with its own
extraction, one session a corner. Insertion is a group's latest arrival,
measured from the core side of the clock pad, and spread is its latest
arrival less its earliest. The judged corner is the slow one. In V3 every
limit was met:

.. list-table::
   :header-rows: 1

   * - clock, figure
     - slow
     - typical
     - fast
     - limit
   * - ``core_clk`` insertion, flops and SRAMs
     - 2.346 ns
     - 1.478 ns
     - 0.986 ns
     - 3.5 ns
   * - ``core_clk`` skew, 9,540 flops (176 spare flops among them) and 10
       SRAMs
     - 0.288 ns
     - 0.183 ns
     - 0.117 ns
     - 0.6 ns
   * - worst input domain skew (``in7_clk``, 344 flops)
     - 0.145 ns
     - 0.092 ns
     - 0.061 ns
     - 0.5 ns
   * - ``ref_clk`` skew, 51 flops
     - 0.068 ns
     - 0.043 ns
     - 0.028 ns
     - none

The SRAM clock pins are meant to be clocked about 0.15 ns ahead of the mean
flop arrival, which helps the read paths and the SRAM input hold (Speke-TSR
specification, Clock tree budget). At the slow corner they sit 0.075 to
0.180 ns ahead of the mean flop arrival of 2.250 ns.

The 176 spare flops hang on the ``core_clk`` tree, so that a change can use
one without a new clock branch, and they count in the insertion and skew
above. At the slow corner they arrive from 2.106 to
2.322 ns.

An excerpt of V3's table, with every SRAM, the output port groups, the spare
flops and the largest units:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` group
     - sinks
     - slow insertion
     - slow spread
     - typical insertion
     - fast insertion
   * - ``u_core/u_flow/u_way0``
     - 1
     - 2.086
     - 0.000
     - 1.308
     - 0.884
   * - ``u_core/u_flow/u_way1``
     - 1
     - 2.101
     - 0.000
     - 1.315
     - 0.885
   * - ``u_core/u_pbuf/u_bank0``
     - 1
     - 2.070
     - 0.000
     - 1.298
     - 0.874
   * - ``u_core/u_pbuf/u_bank1``
     - 1
     - 2.118
     - 0.000
     - 1.330
     - 0.892
   * - ``u_core/u_pbuf/u_bank2``
     - 1
     - 2.175
     - 0.000
     - 1.364
     - 0.918
   * - ``u_core/u_pbuf/u_bank3``
     - 1
     - 2.093
     - 0.000
     - 1.306
     - 0.871
   * - ``u_core/u_psi_build/u_ram``
     - 1
     - 2.078
     - 0.000
     - 1.300
     - 0.879
   * - ``u_core/u_psi_rx/u_ram0``
     - 1
     - 2.088
     - 0.000
     - 1.317
     - 0.896
   * - ``u_core/u_psi_rx/u_ram1``
     - 1
     - 2.108
     - 0.000
     - 1.325
     - 0.895
   * - ``u_core/u_sched/u_desc``
     - 1
     - 2.085
     - 0.000
     - 1.316
     - 0.888
   * - outa pad registers
     - 10
     - 2.090
     - 0.029
     - 1.318
     - 0.886
   * - outa byte clock divider
     - 1
     - 2.197
     - 0.000
     - 1.389
     - 0.925
   * - outb pad registers
     - 10
     - 2.221
     - 0.063
     - 1.398
     - 0.932
   * - outb byte clock divider
     - 1
     - 2.205
     - 0.000
     - 1.385
     - 0.928
   * - status pad registers
     - 3
     - 2.063
     - 0.004
     - 1.299
     - 0.872
   * - spare flops
     - 176
     - 2.322
     - 0.216
     - 1.451
     - 0.978
   * - ``u_ingest`` flops
     - 1,052
     - 2.320
     - 0.165
     - 1.450
     - 0.967
   * - ``u_psi_rx`` flops
     - 1,267
     - 2.268
     - 0.106
     - 1.425
     - 0.967
   * - ``u_psi_build`` flops
     - 2,001
     - 2.322
     - 0.155
     - 1.451
     - 0.976
   * - ``u_sched`` flops
     - 2,543
     - 2.346
     - 0.227
     - 1.478
     - 0.986

Figures are in ns. ``make clock-report`` writes the whole table, with every
unit, each input domain and ``ref_clk``, to
``build/flow/clock/clock_arrivals.rpt``.

Hold repair added 1,138 cells (14,942 um2), which is 1.19% of the
standard-cell area of 1,252,244 um2 against a limit of 8% (``make hold-area``
in V3). The count takes the cells that hold repair names as its own. The 50
delay cells that slew repair added are not counted. The standard-cell area
leaves out the decap and 1,140 spare and tie cells (19,922 um2), since they
belong to no logic. These are every spare and tie cell but the four spare
gates that release 1.2 uses, which are counted.

Board timing
------------

Inputs are timed against their own clock at the pin, and outputs against the
forwarded byte clock of their port at the pin. Every figure is at the package
pin, and every output carries 10 pF.

.. list-table::
   :header-rows: 1

   * - pins
     - reference edge
     - window at the pin
   * - ``in{k}_data``, ``in{k}_valid``, ``in{k}_sync``
     - rising ``in{k}_clk``
     - the board may change them from 1.0 ns to 5.0 ns after the edge
   * - ``outa_data``, ``outa_valid``, ``outa_sync``, ``status_*``
     - rising ``outa_clk``
     - the chip changes them between 1.05 ns and 5.41 ns after the edge, for a
       receiver with 11.1 ns of setup and 1.0 ns of hold
   * - ``outb_data``, ``outb_valid``, ``outb_sync``
     - rising ``outb_clk``
     - the same

The output window is the byte period less the receiver's setup and hold, and
less the clock uncertainty of the constraints (0.5106 ns for setup and 0.05 ns
for hold). The sign-off timing of V3 met it in both modes at every corner,
with extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - slack (ns), V3
     - slow
     - typical
     - fast
   * - functional, output setup
     - +0.865
     - +1.085
     - +1.165
   * - functional, output hold
     - +0.838
     - +1.553
     - +2.025
   * - functional, every path, setup
     - +0.231
     - +1.085
     - +1.165
   * - functional, every path, hold
     - +0.204
     - +0.119
     - +0.049
   * - shift, output setup
     - +14.141
     - +17.483
     - +19.204
   * - shift, output hold
     - +5.689
     - +2.965
     - +1.647
   * - shift, every path, setup
     - +1.352
     - +1.976
     - +2.299
   * - shift, every path, hold
     - +0.204
     - +0.119
     - +0.049

The worst functional output paths end at ``outa_sync`` for setup and at
``outb_data[6]`` for hold, at every corner. At the typical and fast corners
an output path is the worst setup path of the mode. The every-path rows are
the sign-off figures of each mode and corner, and they count the recovery
checks of asynchronous resets as well.

The input budgets are part of the same timing. In functional mode no input
path is the worst of its corner. In shift mode the worst setup-side path is
the recovery of ``rst_n`` at the byte clock divider of output B, and the worst
register path runs from ``scan_en`` to the scan enable of the same divider
(+2.979, +2.795 and +2.749 ns at the slow, typical and fast corners).

The 16 mA output pads (``sg13g2_IOPadOut16mA``) drive the 10 pF board load
beyond their Liberty limits of 2.1 pF and 1.2 ns, but inside their delay
tables, which reach 15 pF. Their delays at 10 pF are therefore read from the
tables, not extrapolated. The sign-off timing is at 10 pF, so a larger board
load is not signed off, and one above 15 pF lies outside the tables.

Reset
-----

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - what follows the release
   * - ``rst_n`` low
     - 4 ``core_clk`` cycles (34 ns), with every clock that must leave
       reset running
     - each domain leaves reset two cycles of its own clock later, the core
       erases the flow table in 512 cycles, and both outputs send their first
       null packet within 1,000 cycles
   * - SOFT_RESET of input k
     - none, the chip times it
     - input k is ready again once its own clock domain has acknowledged and
       its buffer slot has been returned

``rst_n`` asserts asynchronously in every domain. A domain whose clock is
stopped stays in reset until that clock runs, and its input is taken as
absent. Packets that start before the erase is done are ignored.

Bring-up
--------

1. Hold ``rst_n`` low for at least 4 ``core_clk`` cycles with ``test_mode`` =
   0 and ``scan_en`` = 0, and with ``core_clk``, ``ref_clk`` and the clocks of
   the inputs in use running.
2. Release ``rst_n``. After the flow table erase the chip sends null packets on
   both outputs.
3. Send configuration packets (PID 0x1FFE, 23 commands of 8 bytes each) on any
   input. We write the registers first (``QUOTA_A``, ``QUOTA_B``,
   ``PSI_INTERVAL_*``, ``TSID_*``, ``LOCK_MASK``, ``BUDGET_*``) and then the
   flows with FLOW_WRITE. Commands are in the interface note (Speke-TSR
   interface, Configuration and Registers). From release 1.2 on, a
   configuration packet whose ``transport_error_indicator`` is set is
   dropped and writes nothing. The board must send them with the bit clear.
4. ``status_cfg`` reports a command that failed since the last ``CLEAR``, and
   ``status_alarm`` a load over an output's rate bound or a rebuilt section
   that did not fit. A write to ``CLEAR`` (0x07) clears both flags.
5. ``status_lock`` rises once every input named in ``LOCK_MASK`` is aligned.
   Inputs that are not in use should be left out of ``LOCK_MASK``.

Test
----

Scan uses only functional pins. The chain list is handed over as
``speke_tsr_scan_chains.txt``, one block a chain with its clock, head pin,
tail pin and shift length, and its flops and lockup latches in shift order.
It is the chain list that the layout's scan stitch wrote, and its cell names
are those of the scan netlist ``speke_tsr_scan.v``. The table gives the chains
of V3's layout, whose scan shift simulation passed on all 16.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - head
     - tail
     - flops
     - lockup latches
   * - 0 to 7, one for each input k
     - ``in{k}_clk``
     - ``in{k}_data``
     - one bit of ``outb_data`` each
     - 344 each
     - 1 each
   * - 8
     - ``ref_clk``
     - ``in5_valid``
     - ``outa_data[6]``
     - 51
     - 1
   * - 9 to 15
     - ``core_clk``
     - the other seven ``in{k}_valid``
     - the other seven bits of ``outa_data``
     - 1,320 to 1,356
     - none

The 16 chains hold all 12,158 flops of the logic. The 176 spare flops are in
no chain. Their scan inputs, scan enables and resets are tied low, and they
stay in reset in both modes. The nine lockup latches (``scan_lockup_0`` to
``scan_lockup_8``, ``sg13g2_dllrq_1``) sit where an input or reference chain
hops into a core clock pad register. Each is open while the
launching clock is low, so it adds no shift cycle, and a chain shifts in
exactly as many cycles as it has flops.

Shift procedure:

1. With ``rst_n`` low, set ``test_mode`` = 1, then release ``rst_n``. In test
   mode the reset synchronizers pass ``rst_n`` straight through. ``test_mode``
   must fall again only while ``rst_n`` is low.
2. Set ``scan_en`` = 1 and drive all ten clock pins (``core_clk``,
   ``ref_clk``, ``in0_clk`` .. ``in7_clk``) with one 25 MHz waveform (40 ns
   period). The byte clock pins ``outa_clk`` and ``outb_clk`` stay low.
3. Change each chain's head no earlier than 1.0 ns after a rising edge, and
   settle it no later than 16 ns after it. The tails are stable from 24 ns
   after a rising edge until 1.0 ns after the next one. These are the input
   and output delays of the shift constraints (16 ns, 40% of the period).
4. A full load or unload takes 1,356 cycles (54.2 us), the longest chain.
5. For capture, set ``scan_en`` = 0 with ``test_mode`` = 1 (Speke-TSR
   interface, Test mode).

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes into the
``handoff`` folder of the build folder (``build/handoff/`` by default). They
all come from one routed database, given as ``HANDOFF_DB``. By default this
is the changed layout of release 1.2 (the layout variant ``eco``), whose GDS
is the one that the change stage sealed and filled. The chain list is the
one that the scan stitch of release 1.1 wrote, which the change leaves as it
is. The views of release 1.2 were built by ``make handoff`` after V3, in the
same clean checkout, from V3's routed database, and checked against V3's
report; the read-back figures under *Hand-off check* and the session slacks
below are theirs. The views of releases 1.1 and 1.0 were built in the same
way after V2 and V1.

The netlists and the GDS hold every cell of the layout, the spare cells,
their tie cells and the decap included. The scan netlist leaves out the
decap with the other cells that have no signal pin.

.. list-table::
   :header-rows: 1

   * - file
     - corner or mode
     - made by
   * - ``speke_tsr.gds``
     - all
     - the GDS step (``make eco-gds`` for release 1.2, ``make gds`` before):
       the flow's merge, the kit's seal ring and metal fill in the top cell
   * - ``speke_tsr.lef``
     - all
     - the abstract writer of the layout tool, with the 62 signal pins on
       their bond pads, the supplies ``VDD``, ``VSS``, ``IOVDD`` and
       ``IOVSS``, and every routing layer blocked elsewhere
   * - ``speke_tsr.v``, ``speke_tsr.pg.v``
     - functional (``scan_en`` = 0)
     - the netlist writer of the layout tool, the second with supply
       connections
   * - ``speke_tsr_scan.v``
     - shift
     - the same writer, without bond pads and the cells that have no signal
       pin (fill, decap, pad fillers and corners), as the scan simulation
       reads it
   * - ``speke_tsr_scan_chains.txt``
     - shift
     - the scan stitch of the layout flow, after the first global placement
   * - ``speke_tsr_slow_1p08V_125C.lib``, ``speke_tsr_typ_1p20V_25C.lib``,
       ``speke_tsr_fast_1p32V_m40C.lib``
     - one corner each, functional
     - the timing model writer, one session a corner
   * - ``speke_tsr_slow_1p08V_125C.spef``, ``speke_tsr_typ_1p20V_25C.spef``,
       ``speke_tsr_fast_1p32V_m40C.spef``
     - one corner each
     - one extraction with the platform's rules, scaled for each corner
   * - ``speke_tsr_func.sdc``, ``speke_tsr_shift.sdc``
     - functional, shift
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - ``README``
     - all
     - the list of these files, the database and the sign-off report

- Each timing model is written in a session with its own corner alone, from
  the functional constraints without their ``set_driving_cell`` lines. A model
  would otherwise count the driving cell into every arc, and with several
  corners loaded every model takes the slow corner's clock-to-output delays.
- The fast corner uses the kit's SRAM views at -55 C, since the kit has none
  at -40 C.
- The parasitics come from one extraction with the platform's rules. The slow
  corner takes the capacitance 12% higher and the fast corner 12% lower, as
  the sign-off timing does.
- The models have no arc at ``outa_clk``, ``outb_clk``, ``scan_en`` and
  ``test_mode``, and the hand-off check prints a note saying so for each
  corner. The timer treats the forwarded byte clocks as generated clocks, not
  as data, and the functional mode holds ``scan_en`` and ``test_mode`` by case
  analysis. The timing of the outputs against the forwarded clocks is
  therefore given by the slack table under *Board timing*, not by the Liberty
  views.
- Each timing model session also times the design at its own corner without
  the driving cells. In the hand-off build of release 1.2 these sessions gave
  a worst setup slack of +0.198, +1.020 and +1.097 ns and a worst hold slack
  of +0.206, +0.118 and +0.056 ns at the slow, typical and fast corners. They
  are not sign-off figures.

Hand-off check
~~~~~~~~~~~~~~

``make handoff`` ends with ``make handoff-check``, which reads every view back
and fails on any of these:

- a file that is missing or empty
- a netlist that does not link, or an SDC or SPEF file that does not read onto
  it, or a SPEF that leaves a loaded driver unannotated
- a LEF, Liberty or GDS file that does not read back in a session of its own,
  or whose pins differ from the netlist's ports
- a Liberty file that is not at its corner's voltage
- a GDS without exactly one top cell ``speke_tsr``, the seal ring or metal
  fill
- a chain list that names a cell the scan netlist does not hold as a scan
  flop or lockup latch, or whose lengths do not add up
- a die size (LEF, GDS), port count (supply netlist, LEF, Liberty, GDS pin
  labels) or clock period (functional SDC) that differs from the sign-off
  report, or a Liberty clock pin whose minimum period exceeds the signed-off
  period

The sign-off figures are read from the report of the whole sign-off run,
``build/signoff/speke_tsr/report.json``, or the one given as
``HANDOFF_SIGNOFF``. The report has figures for the die size and the clock
periods. It has none for the ports, so the count is taken from its LVS result,
and a run that left LVS out fails the check. A missing report fails it too.

``make handoff-check-test`` checks 13 damaged copies of the views from
``tests/cases/handoff_bad`` and passes only if the check fails on each with
the messages that the case lists, none of which the views as built may give:
a missing SDC, a truncated LEF, a LEF of the wrong die size, a LEF and a
Liberty file without a pin, a slower clock in a Liberty file and in the
functional SDC, an empty SPEF, a GDS without seal ring and fill, a GDS larger
than the die, a chain list with an unknown flop, no sign-off report, and a
report that counts one port fewer.

On release 1.2's views and V3's report every check passed (``handoff-check
passed``). What it read back:

.. list-table::
   :header-rows: 1

   * - view
     - read back
   * - sign-off report
     - die 2,834.0 x 2,834.0 um, the ten clock periods (``core_clk`` 8.51 ns,
       ``ref_clk`` 37.037 ns, ``in0_clk`` to ``in7_clk`` 12.5 ns) and 66 ports
       from its LVS result
   * - ``speke_tsr.pg.v``, ``speke_tsr.v``
     - both link with 188,414 cells, the first with 66 ports and the second
       with 62, and the supply netlist adds ``IOVDD``, ``IOVSS``, ``VDD`` and
       ``VSS``
   * - ``speke_tsr_scan.v``
     - links with 61,985 cells and 12,334 scan flops (the 12,158 of the chains
       and the 176 spare flops)
   * - ``speke_tsr_scan_chains.txt``
     - 16 chains, every cell in the scan netlist
   * - ``speke_tsr_func.sdc``, ``speke_tsr_shift.sdc``
     - read with 14 and 5 clocks, the functional one with the ten signed-off
       periods
   * - the three SPEF files
     - every loaded driver annotated, and 876 drivers without load, the open
       outputs of the 876 unused spare gates and flops
   * - ``speke_tsr.lef``
     - a block of 2,834.0 x 2,834.0 um with 66 pins, the signal pins as in the
       netlist
   * - the three Liberty files
     - 62 pins and 4 supplies, 162 arc sets at 1.08, 1.20 and 1.32 V, and 10
       clock pins, each within its signed-off period
   * - ``speke_tsr.gds``
     - a die of 2,834.000 x 2,834.000 um, one seal ring, 1,591,205 metal fill
       instances of 14 kinds and 66 pin labels with every netlist port among
       them

``make handoff-check-test`` then passed on the same views: the check failed
each of the 13 damaged copies with all 17 messages that the cases list.

Spare cells
-----------

The core holds 88 spare clusters for a metal-only change, 85 on a 175 um
grid and 3 beside the macros, so that every row point lies within 149.3 um
of a cluster (run L1 of release 1.1, whose placement V3 keeps). Each cluster
has ten cells:

- one NAND2 (``sg13g2_nand2_1``) and one NOR2 (``sg13g2_nor2_1``)
- two inverters (``sg13g2_inv_1``) and one buffer (``sg13g2_buf_2``)
- one 2:1 multiplexer (``sg13g2_mux2_1``), one AND-OR-invert
  (``sg13g2_a22oi_1``) and one XOR (``sg13g2_xor2_1``)
- two scan flops with reset (``sg13g2_sdfrbpq_1``)

That makes 880 spare cells, 1.99% of the logic cells. Their inputs are tied
low by 264 tie cells and their outputs are open. The gates and the tie cells
are ``dont_touch``. The flops are clocked from the ``core_clk`` tree and held
in reset. The reasons for the mix and the pitch are in the floorplan note
(Floorplan, power grid and scan, Spare cells).

Release 1.2 uses four spare gates and one tie cell, all in ``spare_31``:

.. list-table::
   :header-rows: 1

   * - cell
     - function
   * - ``spare_31_inv_0``
     - ``~s1_word[23]``
   * - ``spare_31_nor2_0``
     - ``s1_error``
   * - ``spare_31_mux2_0``
     - ``s1_type[0]``
   * - ``spare_31_inv_1``
     - ``~s1_type[0]``
   * - ``spare_31_tielo_1``
     - the low input of the multiplexer, as placed

The other 1,139 spare and tie cells, both spare flops of ``spare_31`` among
them, stay unused, and the inputs of the spare gates and flops stay tied.

``doc/spare_cells.csv`` lists every spare and tie cell of the routed layout
with its cluster, master, place and state, and the function of each used one.
It is written from the routed database by ``make spare-table``, and it is the
list from which the next metal-only change takes its cells. ``make
spare-check``, part of ``make signoff``, holds the layout to it and to the
patch list. It fails if a listed spare is missing or of another master, if a
spare listed as unused is in use, if a used spare is not wired as the patch
list gives, or if the layout has a spare that the list lacks. In V3 it found
all 1,144 spare and tie cells of the 88 clusters present, 5 used as the
patch list gives and 1,139 unused. A change that uses spares must therefore
write the list again. A change after tape-out takes the spares, not the
decap.

Open items
----------

The chip is not signed off. One sign-off check is open and stands in the
sign-off pending list with its figure and cause. The release bars of V3 leave
no item open, so it fails that run, as it failed V1 and V2:

- ``mutants`` ('tool:'): 25 of the 30 mutants drawn over all modules are
  caught, against 26 needed. The control logic part passes (17 of 20, 14
  needed). The command stops the equivalence proof of each of the five
  survivors after 20 s of CPU time, whatever its patience, so none of them is
  settled, and the pending row names the fault as the command's. The
  project's pin-trace comparison stands in for it. ``make mutant-pins``
  applies each of the five mutations to a copy of the RTL and finds every
  output pin equal to the design's in all 12 bench runs, and its test sees
  mutant 0, which the bench catches, differ. Both run in ``make signoff``
  (Closure: register match, clock tree and the routed clock report, Mutants
  and Pin-trace comparison).

Note also that the parasitics of the slow and fast views are the nominal
extraction scaled, not an extraction at each corner. The sign-off timing uses
the same scaling.
