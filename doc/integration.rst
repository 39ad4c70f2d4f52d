Integration notes
=================

Speke-TSR is a complete die: the pad ring, the seal ring and the core in one
layout, bonded into an 88-pin QFN that keeps the line card's footprint. These
notes give what the board, the package and the tester need. What the chip
does at its pins is in the interface note (Speke-TSR interface), and every
pad with its package pin, signal, direction, cell and supply pair is in
*Pads and package pins*.

The design is not signed off yet, and the final routed database of release
1.0 is still being closed. The figures below name the run that made them.
F1 and S2 are the runs of the layout record (Layout runs, Sign-off: first
whole run and the fixes after it). S2's layout equals F1's.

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
     - 94.0 mW (internal 54.0, switching 40.0, leakage 0.02; clock tree 18.8,
       pads 32.0)
     - F1
   * - static IR drop, ``VDD``
     - 0.31% (3.75 mV), limit 3%
     - F1
   * - static IR drop, ``VSS``
     - 0.25% (3.04 mV), limit 3%
     - F1

The power comes from the testbench's workload run, whose activity was taken
without cell delays, so glitch power is left out. The drop analysis feeds each
core net at its pad pins and leaves out the pads' own current. ``IOVDD`` and
``IOVSS`` feed no core cell and were not analysed. The closing run will
replace these figures.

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
for hold). The sign-off timing met it at every corner:

.. list-table::
   :header-rows: 1

   * - slack (ns), F1
     - slow
     - typical
     - fast
   * - output setup
     - +0.689
     - +0.972
     - +1.112
   * - output hold
     - +0.801
     - +1.538
     - +2.020
   * - every path, setup
     - +0.212
     - +0.972
     - +1.112
   * - every path, hold
     - +0.095
     - +0.051
     - +0.019

The input budgets are part of the same timing, and no input path is the worst
of its corner.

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
   interface, Configuration and Registers).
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
of S2's layout.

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

The 16 chains hold all 12,158 flops. The nine lockup latches
(``scan_lockup_0`` to ``scan_lockup_8``, ``sg13g2_dllrq_1``) sit where an input
or reference chain hops into a core clock pad register. Each is open while the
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
all come from one routed database, given as ``HANDOFF_DB`` (by default the
flow's own ``6_final.odb``). The GDS and the chain list are the ones that the
same layout run wrote beside its results.

.. list-table::
   :header-rows: 1

   * - file
     - corner or mode
     - made by
   * - ``speke_tsr.gds``
     - all
     - the GDS step (``make gds``): the flow's merge, the kit's seal ring and
       metal fill in the top cell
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
- The models have no arc to ``outa_clk`` and ``outb_clk``, because the timer
  treats the forwarded byte clocks as generated clocks, not as data. The
  window of the outputs against these clocks is given under Board timing.
  ``scan_en`` and ``test_mode`` have no arc either, since the functional mode
  holds them by case analysis.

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

The views were last built from S2's database. Against the report of an
``--only`` sign-off run on that layout, every check passed but the port count,
which that run could not give because it had no LVS. The damaged-view test
passed. Read against S1's whole report, whose die size, clock periods and 66
ports are the same, every check passed. S1's layout is not the one of these
views, so that run only shows the port count path at work. S2's whole run passed LVS, but left no report, so a whole run of the
closing layout is needed before the views can pass.

Open items
----------

The items below stand in the sign-off pending list and the README, each with
its figure and cause.

- The design is not signed off, and no whole sign-off run has given its
  verdict on the layout of these views.
- ``mutants``: 24 of 30 mutants are caught, against 26. The six survivors
  change nothing that the interface defines at the pins.
- ``routing:top_layer``: a fault of the sign-off command, which counts the 62
  bond pad pins on TopMetal2 as signal nets above Metal5. The project's own
  layer check shows that no signal wire runs above Metal5.
- ``rtl:registers``: a fault of the sign-off command on one reassembly
  register (``check_term_valid``). The equivalence proof of synthesis passes
  and stands in.
- ``clock_report``: the ``core_clk`` skew across flops and SRAMs is 0.718 ns
  on S1's tree, against 0.6 ns. Every path still meets timing.
- Power and IR drop are F1's and will be updated by the closing run.
- The parasitics of the slow and fast views are the nominal extraction
  scaled, not an extraction at each corner.
