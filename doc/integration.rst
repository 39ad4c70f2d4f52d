Integration notes
=================

Speke-TSR is a complete die: the pad ring, the seal ring and the core in one
layout, bonded into an 88-pin QFN that keeps the line card's footprint. These
notes give what the board, the package and the tester need. What the chip
does at its pins is in the interface note (Speke-TSR interface), and every
pad with its package pin, signal, direction, cell and supply pair is in
*Pads and package pins*.

Speke-TSR-2K, with 2,048 flows and 170 packet slots, has the same pins, pad
order, package and board timing at 117.5 MHz in a die of 3,110 um. These notes
hold for it too, apart from what *Speke-TSR-2K* below gives. Its layout
N11 is signed off by release 3.0's release run V6 below, and its figures
come from the whole sign-off run S4, which V6 matched (not the run S4 of
release 1.0).

Release 3.0 of Speke-TSR, layout B8, keeps release 2.1's die, pad ring, pin
order, package and board timing. Release 3.0 is signed off by its release
run V6, in which ``make signoff`` from a clean checkout rebuilt B8 and N11
and ended SIGNOFF PASS under the 125 MHz grade, the 117.5 MHz part and the 2K, with
the same figures as the whole runs S8, S9 and S4 in the working area. The
hand-off views (*Hand-off views*) and output slacks (*Board timing*) are
B8's. Other figures below are release 2.1's unless a run of B8 is named.

Release 2.1 is a new mask set in release 2.0's die, pad ring, pin order and
package, and one layout serves both speed grades. It draws less power at the
same pins: every output pin is the same as release 2.0's in every cycle of
every testbench run at 8.0 and 8.51 ns. The figures below come from its
release run V5 unless another run is named. Release 2.1 is not signed off,
because it failed its release runs on one sign-off check (*Open items*). Release 2.0's figures, from runs W1 and V4, are kept under *Release
2.0*. The figures of release 1.2, from its release run V3, are in Release
1.2: metal-only change. Those of release 1.1, from run V2, are in Layout:
spare cells and decap, V2: the release run, and those of release 1.0, from
runs S4 and V1, in Sign-off: the closing whole run S4.

Release 2.1
-----------

Release 2.1 puts 161 more clock gates in the PSI builder, the PSI receiver,
the configuration unit, the ingest unit and the output units (353 in all).
Each gate is open while ``rst_n`` is low and whenever ``scan_en`` is high, so
resets, scan shift and test mode behave as in release 2.0 (Speke-TSR
specification, Clock gates). Nothing changes at the board: the pads, the
package pins, the board timing windows, the supplies and the constraints of
both grades are release 2.0's. The scan chains were stitched again (16
chains, *Test*), and no spare cell is in use.

The layout is E5 (layout variant ``grade125`` in ``build/flow-125``). The
release run V5, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of commit a5dc23b with an empty build folder, built it (routed DEF sha256
91c29bd99bf5d7756bcb1a57f8dd6c3bce5b4c793fed369caa52ed0c2a25dd1b), and each
configuration ended SIGNOFF FAIL on ``mutants`` alone, with 29 checks passed,
``record`` among them. The hand-off views were built after V5 in the same
clean clone (*Hand-off views*).

.. list-table::
   :header-rows: 1

   * - V5
     - 125 MHz grade
     - 117.5 MHz part
   * - sign-off command
     - 29 checks passed, ``mutants`` failed (listed)
     - 29 checks passed, ``mutants`` failed (listed)
   * - worst setup slack (functional, slow corner)
     - +0.208 ns (an SRAM read)
     - +0.703 ns (an SRAM read)
   * - worst hold slack (every mode and corner)
     - +0.063 ns
     - +0.063 ns
   * - outputs against the forwarded clock (slow corner)
     - setup +1.052 ns, hold +0.269 ns
     - setup +1.087 ns, hold +0.524 ns
   * - power (workload, typical corner)
     - 70.85 mW, of which the pads 32.98 mW
     - 68.17 mW, of which the pads 31.92 mW
   * - IR drop, VDD and VSS
     - 0.269%, 0.158%
     - 0.254%, 0.150%
   * - DRC markers
     - 0
     - 0
   * - LVS
     - 24 of 24 items without a fault
     - the same
   * - die and core
     - 2,834 x 2,834 um, 2112.96 x 2113.02 um
     - the same
   * - utilization after routing (sign-off count)
     - 54.4% of the core (cells 1.241 mm2, macros 1.189 mm2)
     - the same

Release 2.0 drew 102.3 and 97.7 mW in the same runs of the workload, so the
core's share fell from 69.3 to 37.9 mW at 125 MHz and from 65.8 to 36.2 mW
at 117.5 MHz. The pads' share is set by the board's 10 pF loads and did not
change. On the routed layout the clock report gives ``core_clk`` an insertion
delay of 2.403 ns and a skew of 0.487 ns over its flops and SRAMs at the slow
corner, and hold cells take 3.02% of the standard-cell area.

Release 2.0
-----------

.. list-table::
   :header-rows: 1

   * - grade
     - ``core_clk``
     - byte clocks
     - sign-off configuration
     - functional constraints
   * - 125 MHz grade
     - 8.0 ns
     - 16.0 ns
     - ``signoff/speke_tsr_125.toml``
     - ``constraints/func_125.sdc``
   * - 117.5 MHz part
     - 8.51 ns
     - 17.02 ns
     - ``signoff/speke_tsr.toml``
     - ``constraints/func.sdc``

Release 2.0 changes no RTL. Requirement C1, which release 1.2 added as a
metal-only change, is part of the RTL itself (Speke-TSR specification,
Changes after release 1.1). The chip was synthesized and laid out from
scratch against the 125 MHz grade's constraints, so every mask is new, and
the same layout is signed off at both grades. The constraints of the two
grades differ only in the figures that follow the core period (Speke-TSR
specification, Clocks and modes). The shift constraints are shared.

The flow holds release 1.2's outline (2,834 um die, core 2112.96 x 2113.02
um), and the pads, the package pins and the board stay as they were. Only
the output window differs between the grades, since it follows the byte
period (*Board timing*). The scan chains were stitched again and end on
other output bits (*Test*), and no spare cell is in use (*Spare cells*).

The layout is run G1, built in the working area at commit 25ba389 (layout
variant ``grade125`` in ``build/flow-125``). A clean clone of the same commit
rebuilt its routed DEF byte for byte (sha256
264ca50ab6a0e52e73530dad1405045226f10b3016226984b3bce7e128ad5e8b). Run W1 was
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in the working area on
the same commit. It signed off G1's layout under the 125 MHz grade's
configuration, then under the 117.5 MHz part's, and then ran the project's
own checks. W1 was not a release run. The release run V4, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit d349004 with an empty
build folder, rebuilt the same DEF, and each configuration ended SIGNOFF FAIL
on ``mutants`` alone with 29 checks passed, ``record`` among them. Every
figure of W1 below came out the same in V4. The hand-off views were built
after V4 in the same clean clone (*Hand-off views*).

.. list-table::
   :header-rows: 1

   * - W1
     - 125 MHz grade
     - 117.5 MHz part
   * - sign-off command
     - 28 checks passed, ``mutants`` open
     - 28 checks passed, ``mutants`` open
   * - worst setup slack (functional, slow corner)
     - +0.124 ns
     - +0.619 ns
   * - worst hold slack (every mode and corner)
     - +0.047 ns
     - +0.047 ns
   * - power (workload, typical corner)
     - 102.3 mW
     - 97.7 mW
   * - DRC markers
     - 0
     - 0
   * - LVS
     - 188,413 instances, 63,131 nets and 66 ports without a fault
     - the same
   * - die and core
     - 2,834 x 2,834 um, 2112.96 x 2113.02 um
     - the same
   * - utilization after routing (sign-off count)
     - 55.4% of the core (cells 1.283 mm2, macros 1.189 mm2)
     - the same

In each configuration DRC ran 863 of the kit's rules, the extra rules
included, and the density check, and counted no marker. A release run skips
the extra rules for a design of over 10,000 cells, as V3 did. The 1,104
markers inside the pad cells, where a bond pad meets its I/O cell, are not
counted. The sign-off count of utilization takes the logic and spare cells
and the macros, without decap and fill. The floorplan check counts 54.9% for
the logic and macros, 0.45% for the spares and 26.8% for the decap, and a
starting utilization of 51.9%.

Every project check after the two sign-off runs passed in W1: the floorplan
checks of the placed and the routed layout, the clock report, the hold share,
the scan shift simulation (16 of 16 chains), the four-state check at 8.0 and
8.51 ns, the layer check and the spare check, and the pin-trace comparison of
the five surviving mutants at both periods. The layer check, the spare check
and the pin-trace comparison each ran their damaged-copy tests as well.

The worst functional setup path at the slow corner is the ingest arbiter in
both grades (``s0_grant[0]`` to ``s1_word[27]`` in ``u_ingest``). How the
layout was closed at 8.0 ns is in the run record 125 MHz grade.

Release 1.2
~~~~~~~~~~~

Release 1.2 was a metal-only change of release 1.1 at 117.5 MHz. It added
C1, by which a packet whose ``transport_error_indicator`` (byte 1, bit 7) is
set is dropped whole on its input, whatever its PID. The output slot that it
would have used goes to another packet or to a null packet, so the output
rate is unchanged (Speke-TSR interface, Packet handling). Four spare gates
and one tie cell of the spare cluster ``spare_31`` took the term of C1,
their nets were routed again, and eight masks changed (Via1 to Via4 and
Metal2 to Metal5, with their fill). The patch and the choice of spares are in
the patch plan (Speke-TSR metal-only change). Its release run V3 was ``make
signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 30a3821. The
change stage is not part of the present build. Release 1.2 is rebuilt by
``make signoff`` from a checkout of commit 96178ac.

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
     - 125 MHz grade
     - 117.5 MHz part
   * - power, workload at the typical corner in functional mode
     - 102.33 mW (internal 60.0, switching 42.2 and leakage 0.094, of which
       the clock tree takes 22.7 and the pads 33.0)
     - 97.73 mW (internal 57.0, switching 40.7 and leakage 0.094, of which
       the clock tree takes 21.5 and the pads 31.9)
   * - static IR drop, ``VDD``
     - 0.3534% (4.24 mV), limit 3%
     - 0.3349% (4.02 mV), limit 3%
   * - static IR drop, ``VSS``
     - 0.2587% (3.10 mV), limit 3%
     - 0.2453% (2.94 mV), limit 3%
   * - decap
     - 98,954 cells (87,857 ``sg13g2_decap_8`` and 11,097
       ``sg13g2_decap_4``), 1.20 mm2, 26.8% of the core
     - the same
   * - decap capacitance, estimated
     - about 3,318 pF, 14 times the 235 pF switched in one core cycle
     - about 3,318 pF, 14 times the 240 pF switched in one core cycle

The power comes from the testbench's workload run on the routed netlist at
each grade's period (515 us of traffic at 8.0 ns and 517 us at 8.51 ns),
with activity on all 229,839 pins. The activity was taken without cell
delays, so glitch power is left out. The decap leaks 0.074 mW of the
0.094 mW of leakage, by the sign-off's power table of each instance. The
drop analysis feeds each core net at its seven pad pin shapes on TopMetal2
and leaves out the pads' own current. ``VDD`` drops most at the cell
``_042791_`` (1,222.9, 1,300.7 um) in both grades. ``VSS`` drops most at
``_041486_`` (1,385.4, 1,304.4 um) at 8.0 ns and at ``_042465_`` (1,381.4,
1,303.8 um) at 8.51 ns. ``IOVDD`` and ``IOVSS`` feed no core cell and were
not analysed.

Every gap of four sites or more in the core rows holds decap, which was
placed before detailed routing in the row space that placement, the clock
tree, hold repair and the spares left. The counts are those of G1's decap
step, and the share of the core is W1's floorplan check. The decap is the
charge nearest to each cell when the ``core_clk`` edges draw their current,
since the supply pads lie 500 um and more away. The kit gives no capacitance
for its decap cells, so the figure above is an estimate from the kit's
typical MOS models at 1.2 V and 27 C. The switched capacitance is the
workload's switching power over V^2 f at 1.2 V and the grade's core
frequency. The output pads take 29.0 mW of the switching power at 8.0 ns
and 28.1 mW at 8.51 ns. Against the 73 pF and 74 pF that the core and the
SRAMs switch without them, the decap is 45 times as large. The derivation is
in the floorplan note (Floorplan, power grid and scan, Decoupling
capacitance).

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - board requirement
   * - ``core_clk``
     - 125 MHz (8.0 ns) in the 125 MHz grade, 117.5 MHz (8.51 ns) in the
       117.5 MHz part
     - high time 45% to 55% of the period, rise and fall times of at most
       1.0 ns (*Duty cycle and edges*)
   * - ``ref_clk``
     - 27 MHz (37.037 ns)
     - the studio reference that PCRs count in
   * - ``in0_clk`` .. ``in7_clk``
     - 1 to 80 MHz (12.5 ns at most)
     - may stop, and a stopped input is held in reset and taken as absent

The four sources are asynchronous to each other. The forwarded byte clocks
``outa_clk`` and ``outb_clk`` are ``core_clk`` / 2 (16.0 ns in the 125 MHz
grade, 17.02 ns in the 117.5 MHz part) and need no board clock.

Duty cycle and edges
~~~~~~~~~~~~~~~~~~~~

Each byte clock rises on a falling edge of ``core_clk``, and the output pad
registers load on the next rising edge. The outputs therefore change one low
time of ``core_clk`` after the forwarded edge, and the delay of the
``core_clk`` pad on its falling edge moves that point as well. The pad's
rising delay hardly depends on the edge at its input, but its falling delay
grows by about half of any added edge time. The board must keep ``core_clk``
within these limits, which an ordinary crystal oscillator meets:

- a high time of 45% to 55% of the period, measured at half of IOVDD
- rise and fall times of at most 1.0 ns, from 10% to 90% of IOVDD, at the pin

A sharper edge needs no limit, because the constraints take the sharpest
edge in the pad's timing tables (0.12 ns).

The constraints time both limits. ``core_clk`` falls at 45% of its period,
where output setup is worst, and the forwarded clocks' uncertainty adds the
terms that move the change point toward the receiver's hold or setup limit:

.. list-table::
   :header-rows: 1

   * - term
     - 125 MHz grade
     - 117.5 MHz part
   * - falling edge of ``core_clk``
     - 3.6 ns
     - 3.8295 ns
   * - hold, range of the high time (10% of the period)
     - 0.8 ns
     - 0.851 ns
   * - hold, slower fall of the pad at a 1.0 ns edge
     - 0.45 ns
     - 0.45 ns
   * - hold uncertainty of ``outa_clk`` and ``outb_clk``, with 0.05 ns
     - 1.30 ns
     - 1.351 ns
   * - setup, faster fall of the pad at a 0.12 ns edge
     - 0.08 ns
     - 0.08 ns
   * - setup uncertainty of ``outa_clk`` and ``outb_clk``, with 3% of the
       byte period
     - 0.56 ns
     - 0.5906 ns

The edge terms were measured on the routed layout B7 with the sign-off
extraction and 5% derates, one corner at a time (``make edge-terms``). Each
case sets the edge at the pad pin and reads the worst output slack against
the constraints' own edge, which the driving cell gives the pad pin (0.41 ns
falling at the slow corner, 0.25 ns at the typical and 0.17 ns at the fast
one):

.. list-table::
   :header-rows: 1

   * - corner
     - pad fall delay, own edge
     - at 0.12 ns
     - at 1.0 ns
     - output hold lost at 1.0 ns
     - output setup lost at 0.12 ns
   * - slow
     - 0.799 ns
     - 0.693 ns
     - 1.107 ns
     - 0.315 ns
     - 0.077 ns
   * - typical
     - 0.512 ns
     - 0.460 ns
     - 0.913 ns
     - 0.403 ns
     - 0.039 ns
   * - fast
     - 0.333 ns
     - 0.307 ns
     - 0.780 ns
     - 0.448 ns
     - 0.018 ns

The delays are late values with the derate. The pad's rising delay changed
by less than 1 ps over the same edges. One uncertainty serves every corner,
so it takes the largest term of each kind, the fast corner's for hold and the
slow corner's for setup. The other corners are timed with up to 0.13 ns of
hold and 0.06 ns of setup in hand.

Clock arrivals
~~~~~~~~~~~~~~

The clock report reads the final routed layout with its own extraction, one
session a corner, and times it with the 125 MHz grade's constraints. The
arrivals follow the layout and not the period, so they hold for both grades.
The sign-off clock checks of the two configurations in W1 read the same
arrivals in every clock domain and at every corner. Insertion is a group's
latest arrival, measured from the core side of the clock pad, and spread is
its latest arrival less its earliest. The judged corner is the slow one. In
W1 every limit was met:

.. list-table::
   :header-rows: 1

   * - clock, figure
     - slow
     - typical
     - fast
     - limit
   * - ``core_clk`` insertion, flops and SRAMs
     - 2.497 ns
     - 1.575 ns
     - 1.062 ns
     - 3.5 ns
   * - ``core_clk`` skew, 9,540 flops (176 spare flops among them) and 10
       SRAMs
     - 0.344 ns
     - 0.216 ns
     - 0.147 ns
     - 0.6 ns
   * - worst input domain skew (``in2_clk``, 344 flops)
     - 0.175 ns
     - 0.110 ns
     - 0.076 ns
     - 0.5 ns
   * - ``ref_clk`` skew, 51 flops
     - 0.059 ns
     - 0.037 ns
     - 0.023 ns
     - none

The SRAM clock pins are meant to be clocked about 0.15 ns ahead of the mean
flop arrival, which helps the read paths and the SRAM input hold (Speke-TSR
specification, Clock tree budget). At the slow corner they sit 0.084 to
0.205 ns ahead of the mean flop arrival of 2.358 ns.

The 176 spare flops hang on the ``core_clk`` tree, so that a change can use
one without a new clock branch, and they count in the insertion and skew
above. At the slow corner they arrive from 2.230 to 2.447 ns.

An excerpt of W1's table, with every SRAM, the output port groups, the spare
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
     - 2.217
     - 0.000
     - 1.396
     - 0.948
   * - ``u_core/u_flow/u_way1``
     - 1
     - 2.191
     - 0.000
     - 1.378
     - 0.933
   * - ``u_core/u_pbuf/u_bank0``
     - 1
     - 2.273
     - 0.000
     - 1.431
     - 0.967
   * - ``u_core/u_pbuf/u_bank1``
     - 1
     - 2.196
     - 0.000
     - 1.384
     - 0.943
   * - ``u_core/u_pbuf/u_bank2``
     - 1
     - 2.274
     - 0.000
     - 1.431
     - 0.967
   * - ``u_core/u_pbuf/u_bank3``
     - 1
     - 2.153
     - 0.000
     - 1.359
     - 0.927
   * - ``u_core/u_psi_build/u_ram``
     - 1
     - 2.196
     - 0.000
     - 1.395
     - 0.952
   * - ``u_core/u_psi_rx/u_ram0``
     - 1
     - 2.177
     - 0.000
     - 1.372
     - 0.935
   * - ``u_core/u_psi_rx/u_ram1``
     - 1
     - 2.201
     - 0.000
     - 1.386
     - 0.942
   * - ``u_core/u_sched/u_desc``
     - 1
     - 2.203
     - 0.000
     - 1.398
     - 0.952
   * - outa pad registers
     - 10
     - 2.195
     - 0.036
     - 1.387
     - 0.934
   * - outa byte clock divider
     - 1
     - 2.268
     - 0.000
     - 1.426
     - 0.959
   * - outb pad registers
     - 10
     - 2.280
     - 0.039
     - 1.435
     - 0.972
   * - outb byte clock divider
     - 1
     - 2.359
     - 0.000
     - 1.490
     - 1.000
   * - status pad registers
     - 3
     - 2.163
     - 0.005
     - 1.365
     - 0.919
   * - spare flops
     - 176
     - 2.447
     - 0.217
     - 1.539
     - 1.039
   * - ``u_ingest`` flops
     - 1,052
     - 2.441
     - 0.115
     - 1.535
     - 1.039
   * - ``u_psi_rx`` flops
     - 1,267
     - 2.403
     - 0.091
     - 1.522
     - 1.039
   * - ``u_psi_build`` flops
     - 2,001
     - 2.393
     - 0.120
     - 1.504
     - 1.023
   * - ``u_sched`` flops
     - 2,543
     - 2.497
     - 0.267
     - 1.575
     - 1.062

Figures are in ns. ``make clock-report`` writes the whole table, with every
unit, each input domain and ``ref_clk``, to
``build/flow-125/clock/clock_arrivals.rpt``.

Hold repair added 1,332 cells (17,373 um2), which is 1.38% of the
standard-cell area of 1,263,423 um2 against a limit of 8% (``make hold-area``
in W1). The count takes the cells that hold repair names as its own, and the
46 delay cells under other names are not counted. The standard-cell
area leaves out the decap and the 1,144 spare and tie cells (19,958 um2),
since they belong to no logic. Release 2.0 uses none of them.

Board timing
------------

Inputs are timed against their own clock at the pin, and outputs against the
forwarded byte clock of their port at the pin. Every figure is at the package
pin, and every output carries 10 pF. The input window is the same in both
grades.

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
     - the chip changes them between 1.05 ns and 5.12 ns after the edge in
       the 125 MHz grade, for a receiver with 10.4 ns of setup and 1.0 ns of
       hold, and between 1.05 ns and 5.41 ns in the 117.5 MHz part, for
       11.1 ns of setup and 1.0 ns of hold
   * - ``outb_data``, ``outb_valid``, ``outb_sync``
     - rising ``outb_clk``
     - the same

The output window is the byte period less the receiver's setup and hold,
less 3% of the byte period for setup (0.48 ns in the 125 MHz grade, 0.5106 ns
in the 117.5 MHz part) and less 0.05 ns for hold (Speke-TSR specification,
Output timing). It holds over the whole range of duty cycle and edges in
*Duty cycle and edges*, whose terms the constraints add on top. The outputs
change one low time of ``core_clk`` after the forwarded edge, moved by the
pad's falling delay. That leaves these margins before skew, the difference
between the ``core_clk`` pad's own rising and falling delays, and the OCV of
the output pads:

.. list-table::
   :header-rows: 1

   * - figure
     - 125 MHz grade
     - 117.5 MHz part
   * - earliest change, shortest low time less the slower fall
     - 3.6 - 0.45 = 3.15 ns
     - 3.83 - 0.45 = 3.38 ns
   * - latest change, longest low time plus the faster fall
     - 4.4 + 0.08 = 4.48 ns
     - 4.68 + 0.08 = 4.76 ns
   * - hold margin, earliest change less 1.05 ns
     - 2.10 ns
     - 2.33 ns
   * - setup margin, end of the window less latest change
     - 5.12 - 4.48 = 0.64 ns
     - 5.41 - 4.76 = 0.65 ns

W1 timed ``core_clk`` at a 50% duty cycle with the driving cell's edge, so
its output figures below hold for such a clock alone. The present
constraints time the limits. The base's layout B8 of the repaired release
3.0 RTL (whole runs S8 and S9) and the 2K's whole run S4 on N11 gave these
functional slacks:

.. list-table::
   :header-rows: 1

   * - output slack (ns), slow / typical / fast
     - setup
     - hold
   * - 125 MHz grade (S8 on B8)
     - +0.751 / +0.737 / +0.687
     - +0.335 / +0.800 / +1.142
   * - 117.5 MHz part (S9 on B8)
     - +0.760 / +0.746 / +0.696
     - +0.565 / +1.030 / +1.372
   * - Speke-TSR-2K (S4 on N11)
     - +0.660 / +0.672 / +0.650
     - +0.627 / +1.092 / +1.415

The sign-off timing of W1 met the window in both modes at every corner in
both grades, with extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - functional mode, slack (ns), W1
     - slow
     - typical
     - fast
   * - 125 MHz grade, output setup
     - +1.077
     - +1.162
     - +1.181
   * - 125 MHz grade, output hold
     - +0.153
     - +1.050
     - +1.642
   * - 125 MHz grade, every path, setup
     - +0.124
     - +1.162
     - +1.181
   * - 125 MHz grade, every path, hold
     - +0.153
     - +0.123
     - +0.047
   * - 117.5 MHz part, output setup
     - +1.111
     - +1.196
     - +1.216
   * - 117.5 MHz part, output hold
     - +0.408
     - +1.305
     - +1.897
   * - 117.5 MHz part, every path, setup
     - +0.619
     - +1.196
     - +1.216
   * - 117.5 MHz part, every path, hold
     - +0.235
     - +0.123
     - +0.047

Shift mode has the same constraints in both configurations, and W1 gave the
same slacks in both:

.. list-table::
   :header-rows: 1

   * - shift mode, slack (ns), W1
     - slow
     - typical
     - fast
   * - output setup
     - +13.921
     - +17.327
     - +19.096
   * - output hold
     - +5.787
     - +3.022
     - +1.679
   * - every path, setup
     - +0.622
     - +1.526
     - +1.994
   * - every path, hold
     - +0.235
     - +0.123
     - +0.047

The worst functional output paths end at ``status_lock`` for setup and at
``outb_valid`` for hold, at every corner in both grades. At the typical and
fast corners an output path is the worst setup path of the functional mode.
At the slow corner of the 125 MHz grade the output hold path is also the
worst hold path of the mode. The every-path rows are the sign-off figures of
each mode and corner, and they count the recovery and removal checks of
asynchronous resets as well.

The input budgets are part of the same timing. In functional mode no input
path is the worst of its corner. In shift mode the worst setup-side path is
the recovery of ``rst_n`` at the byte clock divider of output A, and the
worst register path runs from ``scan_en`` to the scan enable of the same
divider (+3.359, +3.089 and +2.990 ns at the slow, typical and fast
corners).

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
     - 4 ``core_clk`` cycles (32 ns in the 125 MHz grade, 34 ns in the
       117.5 MHz part), with every clock that must leave reset running
     - each domain leaves reset two cycles of its own clock later, the core
       erases the flow table in 512 cycles (1,024 in the 2K), and both outputs send their first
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
are those of the scan netlist ``speke_tsr_scan.v``. Each release's chains
differ from the one before in their tails and in the lengths of the
``core_clk`` chains (release 2.0's from release 1.2's, release 2.1's from
release 2.0's), so scan patterns cannot be carried from one release to the
next. The table gives the chains of release 2.1's layout E5, whose scan
shift simulation passed on all 16 in V5.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - head
     - tail
     - flops
     - lockup latches
   * - 0
     - ``in0_clk``
     - ``in0_data``
     - ``outa_data[6]``
     - 344
     - 1
   * - 1
     - ``in1_clk``
     - ``in1_data``
     - ``outa_data[7]``
     - 344
     - 1
   * - 2
     - ``in2_clk``
     - ``in2_data``
     - ``outa_data[5]``
     - 344
     - 1
   * - 3
     - ``in3_clk``
     - ``in3_data``
     - ``outa_data[4]``
     - 344
     - 1
   * - 4
     - ``in4_clk``
     - ``in4_data``
     - ``outa_data[0]``
     - 344
     - 1
   * - 5
     - ``in5_clk``
     - ``in5_data``
     - ``outa_data[1]``
     - 344
     - 1
   * - 6
     - ``in6_clk``
     - ``in6_data``
     - ``outa_data[2]``
     - 344
     - 1
   * - 7
     - ``in7_clk``
     - ``in7_data``
     - ``outa_data[3]``
     - 344
     - 1
   * - 8
     - ``ref_clk``
     - ``in3_valid``
     - ``outb_data[7]``
     - 51
     - 1
   * - 9
     - ``core_clk``
     - ``in4_valid``
     - ``outb_data[1]``
     - 1,332
     - none
   * - 10
     - ``core_clk``
     - ``in5_valid``
     - ``outb_data[4]``
     - 1,330
     - none
   * - 11
     - ``core_clk``
     - ``in6_valid``
     - ``outb_data[0]``
     - 1,330
     - none
   * - 12
     - ``core_clk``
     - ``in1_valid``
     - ``outb_data[2]``
     - 1,330
     - none
   * - 13
     - ``core_clk``
     - ``in2_valid``
     - ``outb_data[3]``
     - 1,363
     - none
   * - 14
     - ``core_clk``
     - ``in0_valid``
     - ``outb_data[6]``
     - 1,326
     - none
   * - 15
     - ``core_clk``
     - ``in7_valid``
     - ``outb_data[5]``
     - 1,344
     - none

The 16 chains hold all 12,158 flops of the logic. The 176 spare flops are in
no chain. Their scan inputs, scan enables and resets are tied low, and they
stay in reset in both modes. The nine lockup latches (``scan_lockup_0`` to
``scan_lockup_8``, ``sg13g2_dllrq_1``) sit where an input or reference chain
hops into a core clock pad register. Each is open while the launching clock
is low, so it adds no shift cycle, and a chain shifts in exactly as many
cycles as it has flops.

Shift procedure:

1. With ``rst_n`` low, set ``test_mode`` = 1, then release ``rst_n``. In test
   mode the reset synchronizers pass ``rst_n`` straight through. ``test_mode``
   must fall again only while ``rst_n`` is low.
2. Set ``scan_en`` = 1 and drive all ten clock pins (``core_clk``,
   ``ref_clk``, ``in0_clk`` .. ``in7_clk``) with one 25 MHz waveform (40 ns
   period), high for 20 ns as the shift constraints time it. The limits of
   *Duty cycle and edges* are the board's, for functional mode. The byte
   clock pins ``outa_clk`` and ``outb_clk`` stay low.
3. Change each chain's head no earlier than 1.0 ns after a rising edge, and
   settle it no later than 16 ns after it. The tails are stable from 24 ns
   after a rising edge until 1.0 ns after the next one. These are the input
   and output delays of the shift constraints (16 ns, 40% of the period).
4. A full load or unload takes 1,365 cycles (54.6 us), the longest chain.
5. For capture, set ``scan_en`` = 0 with ``test_mode`` = 1 (Speke-TSR
   interface, Test mode).

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes into the
``handoff`` folder of the build folder (``build/handoff/`` by default). They
all come from one routed database, given as ``HANDOFF_DB``. By default this
is the flow's own routed layout (variant ``grade125`` in ``build/flow-125``),
with the GDS that the GDS step sealed and filled beside it and the chain list
that its scan stitch wrote. The views of release 3.0 were built by ``make
handoff`` from the routed database of layout B8 in the working area, and
checked against the report of B8's whole run S8 under the 125 MHz grade
(SIGNOFF PASS); every check passed. The views of releases 2.1 and 2.0 were
built in the same way after their release runs V5 and V4, each in its run's
clean clone.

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
     - one corner each, functional, 125 MHz grade
     - the timing model writer, one session a corner
   * - ``speke_tsr_slow_1p08V_125C.spef``, ``speke_tsr_typ_1p20V_25C.spef``,
       ``speke_tsr_fast_1p32V_m40C.spef``
     - one corner each
     - one extraction with the platform's rules, scaled for each corner
   * - ``speke_tsr_func.sdc``
     - functional, 125 MHz grade
     - a copy of ``constraints/func_125.sdc``
   * - ``speke_tsr_func_117.sdc``
     - functional, 117.5 MHz part
     - a copy of ``constraints/func.sdc``
   * - ``speke_tsr_shift.sdc``
     - shift, both grades
     - a copy of ``constraints/shift.sdc``
   * - ``README``
     - all
     - the list of these files, the database and the sign-off report

- Each timing model is written in a session with its own corner alone, from
  the 125 MHz grade's functional constraints without their
  ``set_driving_cell`` lines. A model would otherwise count the driving cell
  into every arc, and with several corners loaded every model takes the slow
  corner's clock-to-output delays. No timing model is written from the
  117.5 MHz part's constraints.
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
  therefore given by the slack tables under *Board timing*, not by the
  Liberty views.
- Each timing model session also times the design at its own corner without
  the driving cells. In the hand-off build of release 2.0, at 8.0 ns, these
  sessions gave a worst setup slack of +0.084, +1.104 and +1.120 ns and a
  worst hold slack of +0.234, +0.130 and +0.055 ns at the slow, typical and
  fast corners. In that of release 2.1 they gave +0.186, +1.109 and
  +1.116 ns of setup and +0.277, +0.141 and +0.057 ns of hold, and in that of
  release 3.0 (B8) +0.197, +0.692 and +0.639 ns of setup and +0.260, +0.125
  and +0.048 ns of hold. They are not sign-off figures.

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
  labels) or clock period (``speke_tsr_func.sdc``) that differs from the
  sign-off report, or a Liberty clock pin whose minimum period exceeds the
  signed-off period

The sign-off figures are read from the report of the 125 MHz grade's whole
sign-off run, ``build/signoff/speke_tsr_125/report.json``, or the one given as
``HANDOFF_SIGNOFF``. The views are read back whatever the report's verdict,
so the check prints the verdict and every item that failed or stands open as
notes beside its results. The report has figures for the die size and the clock
periods. It has none for the ports, so the count is taken from its LVS result,
and a run that left LVS out fails the check. A missing report fails it too.
The check reads ``speke_tsr_func.sdc`` and ``speke_tsr_shift.sdc`` onto the
netlist, and holds ``speke_tsr_func_117.sdc`` only to be present and not
empty.

``make handoff-check-test`` checks 13 damaged copies of the views from
``tests/cases/handoff_bad`` and passes only if the check fails on each with
the messages that the case lists, none of which the views as built may give:
a missing SDC, a truncated LEF, a LEF of the wrong die size, a LEF and a
Liberty file without a pin, a slower clock in a Liberty file and in the
functional SDC, an empty SPEF, a GDS without seal ring and fill, a GDS larger
than the die, a chain list with an unknown flop, no sign-off report, and a
report that counts one port fewer.

On release 3.0's views of B8 and the report of S8 every check passed
(``handoff-check passed``). What it read back:

.. list-table::
   :header-rows: 1

   * - view
     - read back (release 3.0, B8 and S8)
   * - sign-off report
     - verdict PASS, die 2,834.0 x 2,834.0 um, the ten clock periods
       (``core_clk`` 8.0 ns, ``ref_clk`` 37.037 ns, ``in0_clk`` to ``in7_clk``
       12.5 ns) and 66 ports from its LVS result
   * - ``speke_tsr.pg.v``, ``speke_tsr.v``
     - both link with 182,379 cells, the first with 66 ports and the second
       with 62, and the supply netlist adds ``IOVDD``, ``IOVSS``, ``VDD`` and
       ``VSS``
   * - ``speke_tsr_scan.v``
     - links with 61,766 cells and 13,075 scan flops (the 12,899 of the chains
       and the 176 spare flops)
   * - ``speke_tsr_scan_chains.txt``
     - 16 chains, every cell in the scan netlist
   * - ``speke_tsr_func.sdc``, ``speke_tsr_shift.sdc``
     - read with 14 and 5 clocks, the functional one with the ten signed-off
       periods
   * - the three SPEF files
     - every loaded driver annotated, and 880 drivers without load, the open
       outputs of the 880 unused spare gates and flops
   * - ``speke_tsr.lef``
     - a block of 2,834.0 x 2,834.0 um with 66 pins, the signal pins as in the
       netlist
   * - the three Liberty files
     - 62 pins and 4 supplies, 162 arc sets at 1.08, 1.20 and 1.32 V, and 10
       clock pins, each within its signed-off period
   * - ``speke_tsr.gds``
     - a die of 2,834.000 x 2,834.000 um, one seal ring, 1,608,264 metal fill
       instances of 14 kinds and 66 pin labels with every netlist port among
       them

``make handoff-check-test`` then passed on the same views: the check failed
each of the 13 damaged copies with all 17 messages that the cases list.

Spare cells
-----------

The core holds 88 spare clusters for a metal-only change, 85 on a 175 um
grid and 3 beside the macros, so that every row point lies within 149.3 um
of a cluster (G1's global placement). Each cluster has ten cells:

- one NAND2 (``sg13g2_nand2_1``) and one NOR2 (``sg13g2_nor2_1``)
- two inverters (``sg13g2_inv_1``) and one buffer (``sg13g2_buf_2``)
- one 2:1 multiplexer (``sg13g2_mux2_1``), one AND-OR-invert
  (``sg13g2_a22oi_1``) and one XOR (``sg13g2_xor2_1``)
- two scan flops with reset (``sg13g2_sdfrbpq_1``)

That makes 880 spare cells, 1.98% of the 44,414 logic cells. Their inputs
are tied low by 264 tie cells and their outputs are open. The gates and the
tie cells are ``dont_touch``. The flops are clocked from the ``core_clk``
tree and held in reset. The reasons for the mix and the pitch are in the
floorplan note (Floorplan, power grid and scan, Spare cells).

Release 2.0 uses no spare cell. Release 1.2 wired four gates and one tie cell
of ``spare_31`` for C1, which release 2.0 has in its RTL, so its patch list
(``flow/spares_used.csv``) is empty.

``doc/spare_cells.csv`` lists every spare and tie cell of the routed layout
with its cluster, master, place and state, and the function of each used one.
It is written from the routed database by ``make spare-table``, and it is the
list from which the next metal-only change takes its cells. ``make
spare-check``, part of ``make signoff``, holds the layout to it and to the
patch list. It fails if a listed spare is missing or of another master, if a
spare listed as unused is in use, if a used spare is not wired as the patch
list gives, or if the layout has a spare that the list lacks. In W1 it found
all 1,144 spare and tie cells of the 88 clusters present and of their
masters, and none of them in use. A change that uses spares must therefore
write the list again. A change after tape-out takes the spares, not the
decap.

Speke-TSR-2K
------------

Speke-TSR-2K is the base RTL with twice the flow sets and packet slots,
laid out as a level of its own (``speke_tsr_2k``, built with ``make
PART=2k``). At the board it is the 117.5 MHz part: the same 88-pin QFN,
pins, pad order, supplies, board timing windows, reset and bring-up. What
changes at the pins and registers is specified in the interface note
(Speke-TSR interface, Speke-TSR-2K). The layout is N11, built from the
repaired release 3.0 RTL with the constraints that time the outputs at the
duty-cycle and edge limits of ``core_clk`` (*Duty cycle and edges*). Its
DEF has the sha256 7af25b30e84a, which the whole sign-off run S4 lists among
its inputs. S4 ended SIGNOFF PASS with 29 checks passed. Figures in this
section come from S4 on N11 unless another source is named.

Pads
~~~~

The 2K places its pads from the base's table (``flow/pads.csv``), so every
pad, pad cell, package pin and supply pair in *Pads and package pins* holds
as it stands. The ring keeps 22 sites a side on the larger die, at a pitch
of 112.3 um (run N2, whose outline the flow holds for N11), and
``core_clk`` stays at south site 7. The same seven core and six I/O supply
pairs feed the die, and every supply pin must be connected as for the base.
The floorplan check of the routed N11 found all 88 pads on their sides in
the table's order.

Clocks
~~~~~~

The 2K has one grade. Its clock ports, domains and crossings are the
base's, and its constraints are the 117.5 MHz part's ``constraints/func.sdc``
and the shared ``constraints/shift.sdc``.

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
   * - ``core_clk``
     - 117.5 MHz (8.51 ns) only
   * - ``outa_clk``, ``outb_clk``
     - ``core_clk`` / 2 (17.02 ns), forwarded
   * - ``ref_clk``
     - 27 MHz (37.037 ns)
   * - ``in0_clk`` .. ``in7_clk``
     - 1 to 80 MHz (12.5 ns at most)

The board requirements of *Clocks* apply unchanged. On N11 the clock report
(``make PART=2k clock-report``, slow corner) gives ``core_clk`` an insertion
of 2.722 ns and a skew of 0.487 ns over 10,589 flops and 10 SRAMs, against
3.5 and 0.6 ns, and the worst input domain skew is 0.276 ns (``in3_clk``),
against 0.5 ns.

The 1024x64 read
~~~~~~~~~~~~~~~~

The flow ways and the packet buffer use six 1024x64 SRAMs, whose read at the
slow corner takes 7.63 to 7.78 ns with the 5% late derate. At 8.51 ns,
after the setup uncertainty (0.2553 ns) and the read register's setup
(0.36 ns), 7.89 ns are left, so the plan's margin is 0.01 to 0.20 ns once
the clock slew at the macro is counted (Speke-TSR specification, Read budget
of the 1024x64). Every 1024x64 output therefore drives a bare read register
at its pins.

The SRAMs take ``core_clk`` from the same tree as the flops, and no pin or
board setting reaches their clock. The plan aims them 0.15 ns ahead of the
mean flop arrival. On N11 the clock report puts the SRAM clock pins at 2.333
to 2.493 ns at the slow corner, 0.103 to 0.263 ns ahead of the mean flop
arrival (2.596 ns). In S4 the worst functional setup path at the slow
corner is the read of flow way 0 into ``rdata[47]``, at +0.199 ns, with a
read of 7.691 ns. The slow timing view (hand-off build on N11) gives a worst
setup slack of +0.203 ns and ``core_clk`` a minimum period of 8.307 ns.

For the board this means:

- Only 8.51 ns is judged by sign-off for ``core_clk``, and S4 leaves 0.199 ns of
  it at the slow corner, so a faster clock is not covered. The view's
  minimum period is not a sign-off figure. Clock jitter is covered only as
  far as the constraints' setup uncertainty of 3% of the period.
- The margin is that of the slow corner (1.08 V, 125 C). At the typical and
  fast corners S4 gave +0.672 and +0.650 ns of functional setup slack, both
  at the output ``outa_data[6]``, and 2.675 and 2.983 ns on the paths inside
  the core.
- S4 passed hold in both modes at every corner, the SRAM inputs included.
  The least hold slack is +0.031 ns at the fast corner, into a data input of
  packet buffer bank 3.

What differs from the base
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - Speke-TSR, 117.5 MHz part (V5 on E5)
     - Speke-TSR-2K (S4 on N11)
   * - die, core
     - 2,834 um square, 2112.96 x 2113.02 um
     - 3,110 um square, 2,389.44 x 2,388.96 um
   * - flows
     - 1,024, two ways of 512 sets
     - 2,048, two ways of 1,024 sets, ``set[9]`` = PID[9]
   * - packet slots
     - 85
     - 170
   * - ``QUOTA_A``: bits, reset
     - 6:0, 42
     - 7:0, 85
   * - ``QUOTA_B``: bits, reset
     - 6:0, 43
     - 7:0, 85
   * - configured-rate sum of each output
     - 26 bits
     - 27 bits
   * - flow table erase after ``rst_n``
     - 512 core cycles
     - 1,024 core cycles
   * - grades
     - 117.5 MHz, and 125 MHz from the same layout
     - 117.5 MHz
   * - SRAMs
     - 6 x 512x64, 1 x 256x32, 3 x 512x32 (1.19 mm2)
     - 6 x 1024x64, 1 x 256x48, 3 x 512x32 (1.89 mm2)
   * - logic cells, flops
     - 36,524, 12,158
     - 38,404, 13,121
   * - spare clusters, spare and tie cells
     - 88, 1,144
     - 131, 1,703
   * - power on the workload, typical corner
     - 68.17 mW, of which the pads 31.92 mW
     - 68.28 mW, of which the pads 31.77 mW
   * - static IR drop, ``VDD``
     - 0.254%
     - 0.272% (3.27 mV)
   * - ``core_clk`` insertion and skew, slow corner
     - 2.403 ns, 0.487 ns
     - 2.722 ns, 0.487 ns
   * - hold cells, share of cell area
     - 3.02%
     - 3.47%

The 2K's spare, clock and hold cell rows come from the project's own checks
on N11 (the spare check, ``make PART=2k clock-report`` and ``make PART=2k
hold-area``). The register widths and the erase are specified in the
interface note, and the rows here only repeat them. Because of the longer erase, no input is
ready before 1,026 core cycles after ``rst_n`` rises (8.7 us), against 514
in the base.

Test
~~~~

The 2K has 16 chains on the base's clocks and head pins, with the base's
shift procedure (*Test*). Not every tail, nor every head of a ``core_clk``
chain, is the base's, so its patterns are its own. The chains hold all
13,121 flops of the logic, with 9 lockup latches, and the 262 spare flops
stay out of them. The longest chain has 1,488 flops, so a full load takes
1,488 cycles (59.5 us at 25 MHz). The chain list of the views gives every
head, tail and length. The scan shift simulation passed on all 16 chains of
N11 (``make PART=2k scan-sim``).

View files
~~~~~~~~~~

``make PART=2k handoff`` writes the 2K's views into ``build/handoff-2k/``
from the level's routed database (variant ``part2k`` in
``build/flow-2k``), its sealed and filled GDS and its chain list. Every rule
of *Hand-off views* holds, with the 2K's names, and one set of constraints.

.. list-table::
   :header-rows: 1

   * - file
     - corner or mode
     - made from
   * - ``speke_tsr_2k.gds``
     - all
     - the GDS step (``make PART=2k gds``), with seal ring and metal fill
   * - ``speke_tsr_2k.lef``
     - all
     - the abstract writer, a block of 3,110 um with 62 signal pins and 4
       supplies
   * - ``speke_tsr_2k.v``, ``speke_tsr_2k.pg.v``
     - functional
     - the netlist writer, the second with supply connections
   * - ``speke_tsr_2k_scan.v``, ``speke_tsr_2k_scan_chains.txt``
     - shift
     - the netlist writer without bond pads and cells that have no signal
       pin, and the layout's scan stitch
   * - ``speke_tsr_2k_slow_1p08V_125C.lib``, ``speke_tsr_2k_typ_1p20V_25C.lib``,
       ``speke_tsr_2k_fast_1p32V_m40C.lib``
     - one corner each, functional, 117.5 MHz
     - the timing model writer, one session a corner, from
       ``constraints/func.sdc`` without its ``set_driving_cell`` lines
   * - ``speke_tsr_2k_slow_1p08V_125C.spef``, ``speke_tsr_2k_typ_1p20V_25C.spef``,
       ``speke_tsr_2k_fast_1p32V_m40C.spef``
     - one corner each
     - one extraction with the platform's rules, scaled for each corner
   * - ``speke_tsr_2k_func.sdc``
     - functional, 117.5 MHz
     - a copy of ``constraints/func.sdc``
   * - ``speke_tsr_2k_shift.sdc``
     - shift
     - a copy of ``constraints/shift.sdc``
   * - ``README``
     - all
     - the list of these files, the database and the sign-off report

There is no ``_func_117.sdc``, since the functional file is already the
117.5 MHz one. The fast view uses the kit's SRAM views at -55 C, as the
base's does. The models' sessions on N11 gave a worst setup slack of
+0.203, +0.630 and +0.607 ns and a worst hold slack of +0.240, +0.097 and
+0.023 ns at the slow, typical and fast corners, without driving cells.
They are not sign-off figures.

``make PART=2k handoff-check`` reads the views back with the rules of
*Hand-off check*, against ``build/signoff/speke_tsr_2k/report.json`` or the
report given as ``HANDOFF_SIGNOFF``. It also fails unless the handed-off GDS
is the file that the report judged, by the sha256 that the report lists
among its inputs, so that the views of a rebuilt layout fail against the
report of an earlier one. The views hold the functional mode alone, so a
miss in shift would not fail the check, which prints it among the report's
failed items. ``make PART=2k handoff-check-test`` runs the base's 13 damaged
copies with the 2K's names and die and a fourteenth, a report that judged
another GDS, and passes only if the check fails on each with all 18 messages
in ``tests/cases/handoff_bad/expected_2k``.

The GDS and the chain list must come from the same layout run as the
database. The hand-off build on N11 took both from ``build/flow-2k``, and
``make PART=2k handoff-check`` passed against the report of S4, the GDS
being the file that S4 judged (sha256 d5bd71ed382b).

.. list-table::
   :header-rows: 1

   * - view
     - read back (hand-off build on N11)
   * - ``speke_tsr_2k.pg.v``, ``speke_tsr_2k.v``
     - both link with 219,227 cells, the first with 66 ports and the second
       with 62
   * - ``speke_tsr_2k_scan.v``
     - links with 61,121 cells and 13,383 scan flops (the 13,121 of the
       chains and the 262 spare flops)
   * - ``speke_tsr_2k_scan_chains.txt``
     - 16 chains, every cell in the scan netlist
   * - ``speke_tsr_2k_func.sdc``, ``speke_tsr_2k_shift.sdc``
     - read with 14 and 5 clocks, the functional one with the ten periods of
       the report (``core_clk`` 8.51 ns)
   * - the three SPEF files
     - every loaded driver annotated, 1,327 drivers without load
   * - ``speke_tsr_2k.lef``
     - a block of 3,110.0 x 3,110.0 um with 66 pins, the signal pins as in
       the netlist
   * - the three Liberty files
     - 62 pins and 4 supplies, 162 arc sets at 1.08, 1.20 and 1.32 V, and 10
       clock pins within their periods (``core_clk`` 8.307 ns at the slow
       corner)
   * - ``speke_tsr_2k.gds``
     - a die of 3,110.000 x 3,110.000 um, one seal ring, 1,868,409 metal fill
       instances of 14 kinds and 66 pin labels with every netlist port among
       them

What S4 does not cover
~~~~~~~~~~~~~~~~~~~~~~

- Both equivalence checks hold ``scan_en`` at 0. Against the RTL, 3 of the
  41,769 compare points (CRC terms of the PSI builder and receiver) rest on
  64 random runs of 20,000 cycles, not on a proof.
- The workload power leaves out glitch power, because its activity comes
  from a run without cell delays.
- The bench gained one case after S4 (a flow move across load checks in
  the ``rate`` run), which the 2K passes. S4's bench, coverage and mutant
  figures are from the bench before it.

Open items
----------

The chip is not signed off. Release 2.1 failed its release runs V1 to V5 on
``mutants`` alone, under both configurations: 23 of the 30 mutants drawn over
all modules were caught, against 26 needed, and the command's proofs of the
survivors were stopped after 20 s of CPU time, so the pending list named the
fault as the command's and ``make mutant-pins`` stood in. The parameterized
RTL moved the draw, and a new soft reset case of the ``aborts`` run catches
the two slot return mutants of the new draw: the command now catches 27 of
30 under both configurations, and the control draw passes (run M8 at 8.0
and 8.51 ns, 17 of 20). The three survivors and the three control survivors
are listed in ``tests/mutants/list`` and found equal to the design at every
output pin by ``make mutant-pins`` at both periods. The release runs have not
been repeated on this RTL, which release 3.0 lays out again.

Note also that the parasitics of the slow and fast views are the nominal
extraction scaled, not an extraction at each corner. The sign-off timing uses
the same scaling.
