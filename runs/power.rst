Power recovery at 125 MHz
=========================

Release 2.1 takes the core's share of the power down without changing the
function, the cycle timing, the die or the package. The figure of record is
sign-off's power check at 125 MHz in functional mode, at the typical corner
(``typ_1p20V_25C``), on the testbench's workload (``+test=workload``). The core
power is ``power_mw - pad_power_mw``, and its goal in
``signoff/speke_tsr_125.toml`` is 0.85 of release 2.0's figure.

Baseline (run E0)
-----------------

Run E0 is ``signoff run signoff/speke_tsr_125.toml --only power --out
build/power-base`` on release 2.0's routed layout (DEF sha256 264ca50a..., the
layout of run G1). Its figure lines:

::

    figures: power_mw=102.33
    internal_power_mw=60.0050635780597
    switching_power_mw=42.22786877225736
    leakage_power_mw=0.09362491354346097
    clock_power_mw=22.709081447699788
    sequential_power_mw=43.397343424516066
    combinational_power_mw=2.6257869044189914
    macro_power_mw=0.6032776003053186
    pad_power_mw=32.99106736175568
    workload_ns=515054.01
    workload_energy_nj=52703.70337775949

The core power is 102.327 - 32.991 = 69.335 mW, so the goal is at most
58.935 mW. The workload is held to 515,054.01 ns. Run E0g (``--only
power,goals`` on the same layout) shows the new goal failing on release 2.0:

::

    fail core_power_mw: 69.335 (at most 58.935)
    pass workload_ns/min: 5.1505e+05 (at least 5.1505e+05)
    pass workload_ns/max: 5.1505e+05 (at most 5.1505e+05)
    note: workload_energy_nj = 52704, with no bound

At 117.5 MHz the baseline is run E0s: release 2.0 rebuilt from a clean
checkout of d349004 with an empty build folder (the routed DEF came out byte
for byte, sha256 264ca50a...), then ``signoff run signoff/speke_tsr.toml
--only power``::

    power_mw=97.7276 pad_power_mw=31.9383 clock_power_mw=21.5115
    sequential_power_mw=41.1104 combinational_power_mw=2.5607
    macro_power_mw=0.6067 workload_ns=516726.81 workload_energy_nj=50498.4463

Its core power is 65.789 mW. The 117.5 MHz configuration carries no power
goal.

The three other goals of the limits (``bench_out_packet_cycles``,
``bench_dropped_packets`` and ``die_area_um2``) have no figure in a run that
leaves out the bench and the layout, so E0g lists them as errors. A whole run
measures them.

Where the power goes
--------------------

``make power-breakdown`` on E0 gives the table in
``runs/power_breakdown_e0.rst`` (generated, with the per-gate list in
``runs/power_gates_e0.csv``). Its rows add up to the run's 102.33 mW. By kind:

.. list-table:: Power by kind, run E0 (mW)
   :header-rows: 1

   * - kind
     - power
   * - flops and latches, clock pins included
     - 42.47
   * - clock buffers and inverters (3,332)
     - 11.47
   * - clock wire
     - 10.94
   * - clock gates (192)
     - 0.32
   * - combinational cells and data buffers
     - 2.56
   * - spare cells (176 flops on ``core_clk``)
     - 0.92
   * - SRAMs, by the command's weighting
     - 0.60
   * - pads and pad ring
     - 32.92
   * - decap, fill, antenna cells and clock input pads
     - 0.11

The core is flops and their clock. We read the causes from the table and
from ``power/instances.tsv``:

- 6,810 flops have a load enable that no clock gate serves (synthesis maps
  them as ``$_DFFE_*``, a flop with a hold mux). They draw 33.87 mW, 5.2 to
  5.4 uW each in ``core_clk`` and 4.1 to 4.4 uW in the 80 MHz input domains,
  whatever their data does. The workload writes most of these banks in under
  one cycle in 5,000.
- The 1,984 scheduler flops behind its 128 gates draw 0.019 mW in all. A
  gated flop whose D input toggles is not free: the input FIFO words, gated
  at a duty of 0.35%, draw 1.38 uW each because their data toggles at
  35 M/s.
- Core leaf buffers draw 12.32 mW. The 370 leaves behind gates draw almost
  nothing, so the rest falls on 7,566 ungated sinks, 1.63 uW each.
- The tree above the leaves (7.42 mW of buffers in ``core_clk``, 20 to 24
  stages) is not touched by gating banks.
- The SRAMs are enabled in few cycles. From the breakdown's counts and the
  Liberty's per-access energies they draw about 2.26 mW, 3.8 times the
  command's 0.60 mW. The four packet buffer banks hold 0.59 mW of the
  command's figure, because ``bank_addr`` and ``bank_wdata`` reload every
  cycle.
- Combinational power is 2.56 mW (glitches are not counted), and cells that
  repair upsized are small: 109 ``sdfrbpq_2`` at 0.52 mW and about 1.3 mW of
  data buffers. The 176 spare flops draw 0.92 mW.

Ranked by what the function does not need: ungated enable flops
(33.9 mW, with about 12 mW of leaf clock behind them), the spare flops'
clock (0.9 mW), and the packet buffer's address and data reloads (a few
tenths of a mW on the macro pins).

Fix plan
--------

The plan gates register banks whose enable is idle in most cycles. A gated
flop at enable duty d saves about (5.3 + 1.6)(1 - d) uW, less what its D
input's toggling still costs, against about 1.7 uW for each gate's own clock
pin (0.32 mW over 192 gates in E0) and its first buffer.

.. list-table:: Fixes and expected savings from E0, banks of 8 flops or more with one or a few write conditions
   :header-rows: 1

   * - fix
     - where
     - flops
     - flop power (mW)
     - with leaf share (mW)
     - group
   * - F1: section tables, CRC and entry banks of the PSI builder
     - ``tsr_psi_build``
     - 1,486
     - 7.79
     - 10.21
     - A
   * - F2: per-input write-back context and word registers of the PSI receiver
     - ``tsr_psi_rx``
     - 906
     - 4.71
     - 6.18
     - A
   * - F3: command parser and configuration registers
     - ``tsr_cfg``
     - 614
     - 3.29
     - 4.29
     - A
   * - F5: per-input header, stamp and slot banks of the ingest unit
     - ``tsr_ingest``
     - 764
     - 3.76
     - 5.01
     - B
   * - F6: word, section and packet banks of the output units
     - ``tsr_out``
     - 622
     - 2.83
     - 3.85
     - B

Group A is 18.2 mW of flop power against the 10.40 mW needed, so it is
expected to meet the goal alone. Group B adds margin. Each group is built and
measured on a routed layout of its own.

Deferred or not taken, with the reason:

- F4, the SRAM read registers (512 flops, 2.37 mW). Their read path is the
  binding class at 8.0 ns (+0.169 ns in run G1), their clock lead sets SRAM
  input hold (+0.047 ns), and their gate enable would change no pin on its
  own.
- F7, the flow table's ``result_entry`` and ``key`` (123 flops, 0.61 mW),
  for its size.
- The spare flops and the packet buffer's pin reloads, for their size.

Rules for every gate, after the design review of this plan (rows P1 to P18
of the design review):

- Each gate is a ``tsr_clock_gate`` with the scheduler's rule: enable
  ``load | ~rst_n`` from the unit's own reset, and test enable ``scan_en``.
- The enable is exactly release 2.0's load condition, and the bank's always
  block has no inner enable, as in the scheduler. Where a bank has several
  write sources, the enable is their OR and D keeps release 2.0's priority.
- Registers keep their names, so that flops keep theirs through synthesis.
- Left ungated: SRAM input and read registers, output pad registers and the
  byte clock divider, soft-reset and erase registers, registers that load in
  most cycles, the ingest unit's ``s1_word`` (the binding endpoint of the
  chip at 8.0 ns), and banks of fewer than eight flops.

Group A (run E1)
----------------

Run E1 is the RTL of commit 4b01adb (fixes F1 to F3), synthesized and laid
out in a build folder of its own with the flow of that commit, and signed off
with ``--only power,goals`` and ``--only slack,clocks,electrical``. Synthesis
gave 38,587 logic cells (44,414 in release 2.0) and 306 clock gates, because
the gated flops lose their hold muxes.

::

    figures: power_mw=80.279 core_power_mw=47.288
    note: workload_energy_nj = 41348, with no bound
    figures: period_ns=8 setup_slack_ns=0.066175 hold_slack_ns=0.006854
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.4115 ns (at most 1.2),
      u_core/u_timebase/count_gray[7]$_DFF_PN0_/CLK at 1.096, mean 2.508;
      393 of 12158 port registers over

Group A alone takes the core power from 69.34 to 47.29 mW, under the goal of
58.94 mW. The one failure is new: in shift, where one scan clock drives every
tree, the ``ref_clk`` tree and the ``in2_clk`` tree (50 and 343 registers)
arrive more than 1.2 ns before the mean, which the gated ``core_clk``
branches, one gate and a subtree deeper, have pulled later.

Groups A and B (run E2)
-----------------------

Run E2 is the RTL of commit 4ab7404 (F1 to F3, F5 and F6) in the working
area. Its first try stopped at the scan stitch: timing repair at the
floorplan had put seven inverters on ``scan_en``, and the stitch allows only
one load beside the tree it builds. The stitch now takes the buffers and
inverter pairs of earlier repair out before it builds the tree (61 cells in
E2), and stops on a load behind an odd number of inverters.

::

    figures: power_mw=71.379 core_power_mw=38.394
    fail slew/func/slow_1p08V_125C: 2 pins over; worst
      u_core/u_psi_build/fetch_slots[0].u_slot_data_gate/u_cell/GATE 2.565 ns (at most 2.507)
    fail setup/func/slow_1p08V_125C: -0.099291 ns (at least 0),
      u_core/u_ingest/s0_grant[4]$_DFF_PN0_/Q to u_core/u_ingest/s1_word[9]$_DFFE_PN0P_/D;
      12 of 25668 endpoints miss, by 0.5219 ns in all

The core power is 38.39 mW, 55% of release 2.0's. The breakdown of E2
(``runs/power_breakdown_e2.rst``) against E0:

.. list-table:: Power by kind, E0 against E2 (mW)
   :header-rows: 1

   * - kind
     - E0
     - E2
   * - flops and latches
     - 42.47
     - 19.33
   * - clock buffers and inverters
     - 11.47
     - 7.39
   * - clock wire
     - 10.94
     - 6.84
   * - clock gates
     - 0.32 (192)
     - 0.62 (353)
   * - combinational cells and data buffers
     - 2.56
     - 2.62
   * - SRAMs, by the command's weighting
     - 0.60
     - 0.60
   * - spare cells
     - 0.92
     - 0.93
   * - core (run's ``power_mw - pad_power_mw``)
     - 69.34
     - 38.39

.. list-table:: Power by unit, E0 against E2 (mW)
   :header-rows: 1

   * - unit
     - E0
     - E2
     - flops behind a gate in E2
     - flop-weighted duty in E2
   * - ``u_psi_build``
     - 10.38
     - 2.15
     - 1,571 of 2,001
     - 0.012%
   * - ``u_psi_rx``
     - 6.63
     - 1.85
     - 939 of 1,267
     - 0.071%
   * - ``u_ingest``
     - 5.55
     - 1.51
     - 870 of 1,052
     - 0.860%
   * - ``u_cfg``
     - 3.70
     - 0.33
     - 630 of 691
     - 0.060%
   * - ``u_outa`` and ``u_outb``
     - 4.64
     - 2.02
     - 626 of 887
     - 1.06 and 1.08%
   * - ``u_sched``, ``u_pbuf``, ``u_flow``, inputs, timebase
     - 14.13
     - 14.09
     - unchanged
     -
   * - clock network
     - 22.77
     - 14.89
     -
     -

Every SRAM's enabled, read and write cycles are the same in E0 and E2, as
they must be for one function, so the SRAMs draw 2.26 mW by their counts in
both and 0.60 mW by the command's weighting.

Closing the layout (runs E3 and E4)
-----------------------------------

E2's misses had two causes, and E1's port skew one:

- Repair after the tree and at global route reads nominal capacitance, and
  sign-off's slow corner reads 12% more (Final report against sign-off on
  the SRAM read). With the margins at zero, the ingest arbiter and one clock
  gate's enable net (``fetch_slots[0]``, 1 mm from its driver) came out short.
  Repair now fixes slew and capacitance after the tree too, with 0.2 ns of
  setup margin and 20% off the slew and capacitance limits.
- The shallow trees of ``ref_clk`` and the input clocks arrive early in
  shift against the core flops, whose mean the gated branches moved later.
  After the tree, delay cells at the root of each such tree bring its mean
  within 0.5 ns of the core flops' (one to three cells a domain).

Run E3 had both changes and missed hold by 0.010 ns at an SRAM input at the
fast corner (``u_pbuf/bank_wdata[11]`` to ``u_bank0`` ``A_DIN[43]``) and by
0.003 ns at a scan enable pin in shift, with a hold margin of 0.1 ns. Run E4
repairs hold with a margin of 0.15 ns.

.. list-table:: Sign-off timing at 125 MHz, E1 to E4
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - failing items
     - core power (mW)
   * - E1 (group A)
     - +0.066
     - +0.007
     - shift port skew 1.41 ns (1.2)
     - 47.29
   * - E2 (groups A and B)
     - -0.099
     - passed
     - setup, slew at one gate enable
     - 38.39
   * - E3
     - +0.037
     - -0.010
     - hold, func fast and shift
     - 38.52
   * - E4
     - +0.049
     - +0.041
     - none
     - 38.55

On E4 the project's checks give core_clk insertion 2.778 ns and skew
0.385 ns over 9,540 flops and 10 SRAMs at the slow corner (0.344 ns in
release 2.0), every input domain under 0.27 ns, hold cells 3.53% of the
standard-cell area (4,512 cells, most of them on the input ports' data paths
behind the later input clocks), 16 chains shifting and the floorplan held.
``make path-classes`` with sign-off's slow parasitics puts the SRAM reads
lowest (+0.044 ns), then the output unit (+0.251 ns) and the ingest arbiter
(+0.301 ns). The gate enables' class is at +0.916 ns (``u_ingest``
``u_psi_gate``).

The core power of E4 is 38.547 mW against the goal of 58.935 mW, and the
workload is 515,054.01 ns as before::

    pass core_power_mw 38.547 (at most 58.935)
    pass workload_ns/min 5.1505e+05 (at least 5.1505e+05)
    pass workload_ns/max 5.1505e+05 (at most 5.1505e+05)
    figures: power_mw=71.518 ... workload_energy_nj=36835.573 core_power_mw=38.547

Whole run and hand-off trial (runs W2 and H1)
---------------------------------------------

Run W2 is ``make signoff SIGNOFF_FLAGS=--record`` started on commit 875d206
with E4's layout (every flow stage's inputs unchanged). Its run under
``signoff/speke_tsr_125.toml`` ended::

    PASS  goals        6 of 6 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=71.518 period_ns=8 setup_slack_ns=0.049224
      hold_slack_ns=0.041006 ... core_power_mw=38.547
    SIGNOFF OPEN speke_tsr_125 (not signed off): 28 passed; open: mutants

The 117.5 MHz configuration's run was restarted on its own with twelve jobs
in place of four, since the make target's run would not have ended within the
working session, and the make target's own checks after it were not run
there. Those checks ran on the same layout by their targets (E4) and in CI.
That run, W3, is ``signoff run signoff/speke_tsr.toml -j 12 --record`` on the
same layout (66 minutes)::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=68.819 period_ns=8.51 setup_slack_ns=0.54392
      hold_slack_ns=0.041006 ...
    SIGNOFF OPEN speke_tsr (not signed off): 28 passed; open: mutants

At 117.5 MHz the core power is 36.90 mW (65.79 mW in release 2.0, run
E0s).

Run H1 is ``make handoff`` on E4, checked against W2's report at 125 MHz:
``handoff-check passed`` (66 ports, 16 chains, the timing views at each
corner in a session of its own), and ``make handoff-check-test`` saw all 17
messages. It is a trial: the hand-off of record is built from the release
run's database.

The clean build (layout E5)
---------------------------

The first start of the release run from a clean checkout of f5329ca built a
layout that differed from E4 (DEF sha256 91c29bd9... against 873284b5...,
183,531 components against 184,287), from the same synthesis netlist. The
floorplan logs gave the cause: E4's floorplan had been repaired with setup
margin 0 and hold margin 0.1 ns, the clean one with 0.2 and 0.15 ns.
``flow/config.mk`` includes ``flow/config_cts.mk`` and
``flow/config_route.mk``, and their margins reach the repair of the
floorplan and placement stages too, but the floorplan's stamp did not hash
those two files. When the margins changed for E3 and E4, the working area
kept its floorplan and placement, so E4 and the whole runs W2 and W3 on it
were made on a layout that the committed files no longer build. That start
was stopped once the DEF was compared. Commit 58a3c7b makes both files inputs
of the floorplan; the working area then rebuilt from the floorplan and gave
the clean checkout's DEF byte for byte. That layout is E5.

E5 was signed off with ``--only size,placement,routing,power,slack,clocks,
electrical,constrained,exceptions,goals --record`` under both configurations,
which renewed the layout figures of ``runs/signoff.csv`` (commit a5dc23b; the
bench figures stay those of W2 and W3, on the same RTL). Against E4:

.. list-table:: E4 against E5
   :header-rows: 1

   * - figure
     - E4 (W2, W3)
     - E5
   * - setup at 8.0 ns, slow corner
     - +0.049 ns
     - +0.208 ns
   * - setup at 8.51 ns, slow corner
     - +0.544 ns
     - +0.307 ns
   * - hold, fast corner
     - +0.041 ns
     - +0.063 ns
   * - core power at 125 MHz
     - 38.547 mW
     - 37.871 mW
   * - standard-cell area
     - 1,254,594 um2
     - 1,241,492 um2
   * - wire length
     - 4,115,284 um
     - 4,112,000 um

The worst setup path under the 117.5 MHz configuration on E5 is in shift:
the recovery check of ``rst_n`` at ``u_outb``'s falling-edge byte clock
divider (+0.307 ns at the slow corner), which does not depend on the core
period and is the same under both configurations. The functional paths have
+0.703 ns at 8.51 ns (E4: +0.544 ns).

The release run (V5)
--------------------

Run V5 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` from a
clean checkout of a5dc23b with ``build/`` and ``HOME`` empty (99 minutes).
The flow rebuilt E5 (DEF sha256 91c29bd9...). Under
``signoff/speke_tsr_125.toml``::

    PASS  slack        42 of 42 items passed, 145 s
    PASS  power        12 of 12 items passed, 503 s
    PASS  ir           2 of 2 items passed, 921 s
    FAIL  mutants      1 of 2 items passed, 1606 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1952 s
    PASS  lvs          24 of 24 items passed, 2696 s
    PASS  goals        6 of 6 items passed, 0 s
            note: workload_energy_nj = 36490, with no bound
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=70.846 period_ns=8 setup_slack_ns=0.20833
      hold_slack_ns=0.063415 ... core_power_mw=37.871
    SIGNOFF FAIL speke_tsr_125 (not signed off): 29 passed; failed: mutants;
      not applicable: frozen, rebuilt, levels, faults

and under ``signoff/speke_tsr.toml``::

    FAIL  mutants      1 of 2 items passed, 1640 s
    figures: ... power_mw=68.172 period_ns=8.51 setup_slack_ns=0.30699
      hold_slack_ns=0.063415 ...
    SIGNOFF FAIL speke_tsr (not signed off): 29 passed; failed: mutants;
      not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so the listed ``mutants`` rows fail
there. V5 tried them again: the command's proof of each of the ten
survivors left an empty log after its 20 s of CPU time, as in M5, and its
draw and verdicts were M5's. The core power at 117.5 MHz is 36.25 mW
(power_mw 68.172, pad_power_mw 31.923, workload 516,726.81 ns,
35,226 nJ).

Every project check of ``make signoff`` passed on E5 in V5::

    ok   utilization: held outline 2112.96 x 2113.02 um core, 2834 um die; starting 50.4% against the 52% target
    ok   core_clk at slow_1p08V_125C: insertion 2.403 ns (limit 3.5), skew 0.487 ns over 9540 flops and 10 SRAMs (limit 0.6)
    ok   in5_clk at slow_1p08V_125C: skew 0.137 ns over 344 flops (limit 0.5), insertion 2.123 ns
    ok   hold area: 3897 hold cells, 36834 um2 of 1221534 um2 standard-cell area, 3.02% (limit 8%)
    scan-sim: 16 passed, 0 failed
    xcheck: PASS (and the run with test_mode undriven fails: control output unknown 7.4 core cycles after rst_n fell)
    signal layers: 56482 nets, 56480 wired, 0 shapes above Metal5
    ok   spares: 1144 spare cells in 88 clusters, all present and of their masters, 0 used as the patch list gives and 1144 unused
    mutant pins: 10 equal, 0 failed                 (8.0 and 8.51 ns)
    pins vs 2.0 at 8.0 ns: current against release_2.0, 12 runs compared, 1703026 lines compared, PASS
    pins-vs-2.0-test: PASS at 8.0 ns, the pins differ in 4 of 12 runs, and the bench passes in 12 of 12 runs under the shift
    gates-vs-2.0: PASS, 7 proofs against release 2.0 (d349004)
    gates-vs-2.0-test: PASS, 3 bad gate enables refuted

with the tests of the layer, spare, mutant-pin, pins-vs-2.0 and
gates-vs-2.0 checks failing their damaged inputs as they must. ``make handoff`` in the
same checkout built the views from V5's routed database with the timing
models at 125 MHz (worst slack in the views' own timing: setup +0.186 ns
slow, hold +0.057 ns fast, each corner in a session of its own) and its
check passed against V5's report of the 125 MHz grade; ``make
handoff-check-test`` saw all 17 messages.

``make power-breakdown`` on V5's power run at 125 MHz is
``runs/power_breakdown_v5.rst``; its gate list is ``runs/power_gates_v5.csv``.
Its first try stopped on an instance row whose internal power the command
wrote as -3.6e-17 W (an antenna cell), which the script had read as
unparsed. The script now reads a part down to -1e-15 W as a rounding residue
and fails beyond it (its test has a twelfth case, a row at -2 nW). The test's
truncated, uncounted and total cases named cells and sums of the release 2.0
layout; they now name only what every layout of this netlist has.
