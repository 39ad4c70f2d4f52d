125 MHz grade
=============

The grade runs core_clk at 8.0 ns (0.24 ns setup uncertainty) and the byte
clocks at 16.0 ns, with the output window ending at 10.4 ns. Its functional
constraints are ``constraints/func_125.sdc``, written by ``make grade-files``
from the 117.5 MHz file. All figures below are setup slack at the slow corner
(``slow_1p08V_125C``) in functional mode, with scan flops, clock gates, 5% OCV
derates and the grade's uncertainties, unless a row says otherwise.

Path classes
------------

``scripts/path_classes.tcl`` (``make path-classes``) gives every endpoint's
worst path the first class whose rule matches its start and end, and counts
any other path under the unit it ends in. The classes are those that the
grade was expected to bind: SRAM reads (clock to ``A_DOUT`` into the read
register), SRAM address, data and enable setup, the ingest arbiter
(``s0_grant`` to ``s1_word``), the scheduler's deadline search, the CRC, the
pad flops against their forwarded clock, and the crossing and ``rst_n``
bounds.

Run G0 is the release 1.2 layout (117.5 MHz netlist and repair) timed against
the grade's constraints, with the project's own extraction of its routed
wires. Run G1 is the present RTL synthesized and laid out with the grade's
constraints, inside release 1.2's outline. Its placed row is before timing
repair and with ideal clocks, so the output rows there are not meaningful.
Its routed row uses sign-off's own parasitics (``signoff run
signoff/speke_tsr_125.toml --only timing``).

.. list-table:: Worst setup slack by class (ns), failing endpoints in brackets
   :header-rows: 1

   * - class
     - G0 routed (release 1.2)
     - G1 placed, before repair
     - G1 after the tree
     - G1 routed
   * - ingest arbiter (``s0_grant`` to ``s1_word``)
     - -0.297 (3)
     - -1.331 (7)
     - +0.054
     - +0.124
   * - SRAM read (``A_DOUT`` to read register)
     - +0.119
     - -0.335 (90)
     - +0.060
     - +0.169
   * - SRAM address, data and enable setup
     - over +3.0
     - over +0.3
     - over +0.3
     - over +3.0
   * - ingest, other (FIFO read to ``s1_word``)
     - +0.451
     - +0.129
     - over +0.3
     - +0.220
   * - scheduler deadline search
     - +0.987
     - over +0.3
     - over +0.3
     - +1.893
   * - CRC
     - +1.089
     - +0.290
     - over +0.3
     - +1.203
   * - output pad flops to forwarded clock
     - +0.783
     - ideal clocks
     - over +0.3
     - +1.020
   * - crossings and ``rst_n`` bounds
     - +1.817
     - over +0.3
     - over +0.3
     - +1.405
   * - PSI builder (``u_psi_build``, other)
     - +0.811
     - -2.650 (85)
     - over +0.3
     - +1.125
   * - PSI receiver (``u_psi_rx``)
     - +0.767
     - -2.347 (39)
     - over +0.3
     - +0.791
   * - output units (``next_byte`` to ``pad_data``)
     - +0.654
     - -2.962 (8)
     - over +0.3
     - +0.378

"over" means that the class has no endpoint below that slack in the run's
table. The crossing rule was first placed after the ingest rules, so the
FIFO words' crossings into ``s1_word`` counted as "ingest, other"; the rows
above come from the tables run again with the crossing rule first. The table
counts setup only: hold, shift and reset recovery are in sign-off's figures
below. The tables are in ``build/classes`` of each run and are not
committed. Excerpt of G1's routed table::

  class                                      endpoints   worst ns  worst path
  ingest arbiter (s0 to s1)                        30      0.124  u_core/u_ingest/s0_grant[0]$_DFF_PN0_/Q -> u_core/u_ingest/s1_word[27]$_DFFE_PN0P_/D
  SRAM read (clock to A_DOUT)                     512      0.169  u_core/u_psi_build/u_ram/u_macro/A_DOUT[18] -> u_core/u_psi_build/u_ram/rdata[18]$_DFFE_PP_/D
  ingest, other                                   669      0.220  u_core/u_in3/read_bin[2]$_DFFE_PN0P_/Q -> u_core/u_ingest/s1_word[13]$_DFFE_PN0P_/D
  other, ending in u_outa                         130      0.378  u_core/u_outa/next_byte[0]$_DFFE_PN0P_/Q -> u_core/u_outa/pad_data[1]$_DFFE_PN0P_/D

Causes and fixes
----------------

Only one class fails on the release 1.2 layout at 8.0 ns: the ingest
arbiter, by 0.297 ns on three endpoints. Its path runs from a grant flop
through the 8-way AND-OR select of the FIFO words into the first-stage
register, and the FIFO words come from the eight input units on all four
sides of the die. Release 1.2's synthesis and repair were aimed at 8.51 ns,
so they left this select as it was built for that period.

The SRAM reads already end in a read register beside each macro (one clock to
``A_DOUT``, about 6.5 ns at the slow corner, and a short wire), and the SRAM
clock pins lead the flops by 0.15 ns. They keep +0.119 ns on release 1.2's
layout at 8.0 ns, so no SRAM output is used in the cycle it is read, and no
RTL change is needed for them.

Fix, run G1: the present RTL is synthesized against the grade's constraints,
and the flow repairs against them, with no other change. Synthesis then
builds the arbiter's select and the other deep cones for 8.0 ns, and the
tree-stage repair closes what placement left (PSI builder, PSI receiver,
output units and SRAM reads, all failing before repair). The floorplan holds
release 1.2's outline, and the netlist starts at 52.0% of it. No RTL change
was needed, so the specification's fixed latencies and the 376-cycle packet
are unchanged, and DEPART_OFFSET stays 7 ticks for both grades.

Sign-off timing of G1 (``--only timing``) passed 8 of 8 checks::

  figures: period_ns=8 setup_slack_ns=0.1244 hold_slack_ns=0.046596 timed_endpoints=81733 exceptions=15 excepted_endpoints=972 max_delays_ns=20.5 multicycles=3
  slack setup/func/slow_1p08V_125C pass 0.1244 ns (at least 0), u_core/u_ingest/s0_grant[0]$_DFF_PN0_/Q to u_core/u_ingest/s1_word[27]$_DFFE_PN0P_/D
  slack output_setup/func/slow_1p08V_125C pass 1.077 ns (at least 0), u_core/u_outa/pad_status[2]$_DFFE_PN0P_/Q to status_lock
  slack hold/func/fast_1p32V_m40C pass 0.046596 ns (at least 0), u_core/u_psi_rx/ram_data[24]$_DFF_P_/Q to u_core/u_psi_rx/u_ram0/u_macro/A_DIN[24]

The flow's own final report reads worse on a scan head bound (-0.29 ns). Its
SRAM read is +0.183 ns, within 0.014 ns of sign-off's (run record "Final
report against sign-off on the SRAM read"). The scan head bound (``in4_valid`` through its pad to
an ``SCD`` pin, 12.5 ns) reads -0.293 ns with the flow's parasitics and
+2.688 ns with sign-off's. The flow's extraction puts 1.62 pF on each of the
62 nets between bond pad and pad cell, and sign-off leaves them without
parasitics, so the input pad sees a slower edge in the flow. Which figure the
board will give was not settled; sign-off's is the one judged. The path also
carries four hold delay cells (2.7 ns at the slow corner) that shift-mode hold
repair put in.

The same layout timed at 8.51 ns (``signoff run signoff/speke_tsr.toml
--only timing``) passed 8 of 8 with setup +0.619 ns and hold +0.0466 ns.

The project's own checks of the routed layout passed on G1: the floorplan
checks (start 51.9% in the check's count), the clock report (core_clk
insertion 2.497 ns and skew 0.344 ns over 9,540 flops and 10 SRAMs, input
domains 0.054 to 0.175 ns, all at the slow corner), the hold share (1,332
cells, 1.38%), scan shift (16 of 16 chains), the four-state check at 8.0 and
8.51 ns, the layer check, the spare check (1,144 spare cells, none used) and
the pin-trace comparison of the five surviving mutants at both periods. The
clock report's scan-enable rule first refused 120 clock gates whose enable
passes a hold delay cell (``sg13g2_dlygate4sd3_1``) that shift-mode hold
repair put on the tree. A delay cell is a buffer, so the rule now takes it
as one; ``make clock-checks-test`` still sees its damaged enable fail.

Mutants under the grade's configuration (``--only mutants``, run G2, 942 s):
25 of 30 caught with the same draw, verdicts and survivors (7, 12, 14, 17
and 25) as release 1.2's run M4, control 17 of 20. Each survivor's proof
again ran under ``prlimit --cpu=20`` with an empty log.

Checks of the grade's own files
-------------------------------

``scripts/grade_files.py`` stops on a source whose figures do not match its
table: with one of the two ``-max 11.1`` output delays changed to 11.2, it
failed with ``'-max 11\.1 ' matched 1 times, 2 expected``.
``scripts/path_classes.tcl`` fails with ``FAIL inputs`` when an input is
missing, and with ``FAIL limit`` when the endpoints read reach ``LIMIT``
(seen with ``LIMIT=3`` on G1 at ``SLACK_MAX=0.2``, where 7 endpoints lie).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - G0
     - release 1.2's routed layout, timed with the grade's constraints
     - ingest arbiter -0.297 ns on 3 endpoints, all other classes met
   * - G1
     - present RTL, synthesis and flow at the grade's constraints, outline held
     - 44,414 logic cells, start 52.0%, routed with 0 DRC markers, sign-off
       timing 8 of 8, setup +0.1244 ns, hold +0.0466 ns
   * - G2
     - ``signoff run signoff/speke_tsr_125.toml --only mutants`` on G1's RTL
     - 25 of 30 against 26, survivors 7, 12, 14, 17 and 25, control 17 of 20
   * - W1
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` in the working
       area on commit 25ba389, on G1 (stages unchanged)
     - both configurations SIGNOFF OPEN, 28 passed, ``mutants`` open; every
       own check passed; 147 minutes
   * - V4
     - ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` from a clean
       clone of commit d349004, ``build/`` and ``HOME`` empty, then ``make
       handoff`` and ``make handoff-check-test``
     - same DEF as G1; both configurations SIGNOFF FAIL on ``mutants`` alone,
       29 passed, ``record`` 19 of 19; every own check passed; hand-off check
       passed; 89 minutes for the sign-off

Whole runs W1
-------------

W1 ran the whole sign-off under ``signoff/speke_tsr_125.toml`` and then under
``signoff/speke_tsr.toml`` on G1, with ``--record``, and then the project's
own checks. Every layout stage found its inputs unchanged, and CI's clean
clone of commit 25ba389 rebuilt G1's routed DEF byte for byte (sha256
264ca50a...). The lines of the two verdicts::

  figures: bench_out_packet_cycles=376 bench_dropped_packets=0 bench_pcr_error_ticks=0.93 synth_cells=47565 die_area_um2=8.0316e+06 core_area_um2=4.4647e+06 cell_area_um2=1.2834e+06 wire_length_um=4.5673e+06 power_mw=102.33 period_ns=8 setup_slack_ns=0.1244 hold_slack_ns=0.046596 timed_endpoints=81733 exceptions=15 excepted_endpoints=972 max_delays_ns=20.5 multicycles=3
  SIGNOFF OPEN speke_tsr_125 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_out_packet_cycles=376 bench_dropped_packets=0 bench_pcr_error_ticks=1.45 synth_cells=47565 die_area_um2=8.0316e+06 core_area_um2=4.4647e+06 cell_area_um2=1.2834e+06 wire_length_um=4.5673e+06 power_mw=97.728 period_ns=8.51 setup_slack_ns=0.61911 hold_slack_ns=0.046596 timed_endpoints=81733 exceptions=15 excepted_endpoints=972 max_delays_ns=21.01 multicycles=3
  SIGNOFF OPEN speke_tsr (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The sign-off command wrote both configurations' figures to
``runs/signoff.csv`` (``record`` is not compared in a run that records). DRC
ran the main deck with the kit's extra rules and density, 863 rules, in
4,470 s and 3,993 s. The mutants' draw and verdicts equal release 1.2's M4
line for line under both configurations, and each survivor's proof again ran
under ``prlimit --cpu=20`` with an empty log. The own checks' lines::

  ok   core_clk at slow_1p08V_125C: insertion 2.497 ns (limit 3.5), skew 0.344 ns over 9540 flops and 10 SRAMs (limit 0.6)
  ok   hold area: 1332 hold cells, 17373 um2 of 1263423 um2 standard-cell area, 1.38% (limit 8%)
  scan-sim: 16 passed, 0 failed
  xcheck: PASS (and the run with test_mode undriven fails: control output unknown 7.4 core cycles after rst_n fell)
  ok   spares: 1144 spare cells in 88 clusters, all present and of their masters, 0 used as the patch list gives and 1144 unused
  mutant pins: 5 equal, 0 failed

Release run V4
--------------

V4 rebuilt the layout from a clean clone of commit d349004 (the routed DEF's
sha256 264ca50a..., as G1's) and ran the sign-off with the release bars under
both configurations. The release bars count an open item as a failure, so
each ended on ``mutants``::

  SIGNOFF FAIL speke_tsr_125 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL speke_tsr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Their figure lines equal W1's, and ``record`` passed 19 of 19 in both. The
release run's DRC ran the main deck and density only (2,089 s and 2,096 s),
as the command does in a release run above 10,000 cells; W1 ran the extra
rules on the same layout without a marker. The own checks gave the same
lines as in W1. The hand-off build after it wrote the timing models at
125 MHz, and its check passed::

  slow_1p08V_125C: worst slack max 0.084
  fast_1p32V_m40C: worst slack min 0.055
  ok   signoff: period core_clk 8.0
  ok   gds: 66 pin labels, every netlist port among them, as signed off
  handoff-check passed
  handoff-check-test passed: handoff-check failed the damaged views with each of the 17 messages
