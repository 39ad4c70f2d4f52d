Sign-off: the closing whole run S4
==================================

Run S4 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit f79c273 with an empty build folder and an empty ``HOME``: synthesis,
floorplan, placement, scan, clock trees, routing, fill, seal ring and GDS,
then the whole sign-off command in both modes at every corner, then the
project's own checks. It took 98 minutes, most of them in the DRC deck's
extra rules. Its figures are ``runs/signoff.csv``, which the command wrote.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    3 of 3 items passed, 111 s
   PASS  crossings    13 of 13 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  antenna      1 of 1 items passed, 312 s
   PASS  grid         11 of 11 items passed, 391 s
   PASS  bench        24 of 24 items passed, 492 s
   PASS  parasitics   3 of 3 items passed, 794 s
   PASS  electrical   19 of 19 items passed, 796 s
   PASS  power        12 of 12 items passed, 797 s
   PASS  corners      12 of 12 items passed, 799 s
   PASS  slack        42 of 42 items passed, 806 s
   PASS  coverage     3 of 3 items passed, 874 s
   PASS  routing      4 of 4 items passed, 914 s
   PASS  macros       15 of 15 items passed, 919 s
   PASS  constrained  19 of 19 items passed, 1022 s
   PASS  clocks       34 of 34 items passed, 1023 s
   PASS  exceptions   3 of 3 items passed, 1023 s
   PASS  sdc          29 of 29 items passed, 1023 s
   PASS  ir           2 of 2 items passed, 1307 s
   PASS  lvs          24 of 24 items passed, 2206 s
   PASS  rtl          7 of 7 items passed, 2470 s
   PASS  gatesim      24 of 24 items passed, 3324 s
   OPEN  mutants      1 of 2 items passed, 4429 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 5573 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN speke_tsr (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The chip is not signed off: ``mutants`` is open, as listed in
``signoff/pending`` (Closure, Mutants). Every other check passed.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup between registers (ns)
     - worst hold (ns)
   * - func, slow
     - +0.226, ``u_core/u_ingest/s0_grant[4]`` to ``u_core/u_ingest/s1_word[13]``
     - +0.183, ``u_core/u_pbuf/bank_wdata[17]`` to ``u_bank2`` ``A_DIN[49]``
   * - func, typical
     - +2.797, ``u_core/u_outb/byte_phase`` to ``u_core/u_outb/byte_clock_div``
     - +0.095, ``u_core/u_psi_rx/ram_data[13]`` to ``u_ram0`` ``A_DIN[13]``
   * - func, fast
     - +3.261, ``u_core/u_outb/byte_phase`` to ``u_core/u_outb/byte_clock_div``
     - +0.031, ``u_core/u_psi_rx/ram_data[13]`` to ``u_ram0`` ``A_DIN[13]``
   * - shift, slow
     - +2.794, ``scan_en`` to ``u_core/u_outa/byte_clock_div`` ``SCE``
     - +0.183, as in func
   * - shift, typical
     - +2.673, ``scan_en`` to ``u_core/u_outa/byte_clock_div`` ``SCE``
     - +0.095, as in func
   * - shift, fast
     - +2.660, ``scan_en`` to ``u_core/u_outa/byte_clock_div`` ``SCE``
     - +0.031, as in func

The output paths at 10 pF: setup +0.848 ns (``outa_sync``) and hold +0.853 ns
(``outb_data[7]``) at the slow corner, +1.068 and +1.550 ns at the typical
one, +1.153 and +2.027 ns at the fast one. At the typical and fast corners
the output setup path to ``outa_sync`` is the worst setup path of the
functional mode, and the command's figures for those corners (+1.068 and
+1.153 ns) are that path.

Other figures
-------------

Power 94.92 mW on the workload run at the typical corner (internal 55.0,
switching 39.9, leakage 0.02; clock 19.7, pads 32.0). Static IR drop 0.316% on
``VDD`` (3.79 mV) and 0.254% on ``VSS`` (3.04 mV), both worst at
``clkbuf_17_6_0__000882_``. Coverage 98.3% of lines and 96.9% of branches.
Die 2,834 x 2,834 um (8,031,556 um2, the goal's bound), core 2,113 um,
utilization 54.5% after routing, 44,230 logic cells in synthesis and 60,251
placed cells. No DRC marker in the main deck, the extra rules or density, and
no router marker.

The project's own checks
------------------------

All passed after the command, in this order: the floorplan check (6 groups,
0 failures), the clock arrival report (0 failures), the hold cell share, the
scan shift simulation of all 16 chains, the four-state check and the signal
layer check with its damaged copy.

.. code-block:: text

   ok   core_clk at slow_1p08V_125C: insertion 2.291 ns (limit 3.5), skew 0.309 ns over 9364 flops and 10 SRAMs (limit 0.6)
        SRAMs at slow_1p08V_125C: 1.982 to 2.083 ns, earliest 0.192 ns and latest 0.091 ns ahead of the mean flop arrival of 2.174 ns (aim 0.15)
        core_clk at typ_1p20V_25C: insertion 1.445 ns (limit 3.5), skew 0.203 ns over 9364 flops and 10 SRAMs (limit 0.6)
        core_clk at fast_1p32V_m40C: insertion 0.972 ns (limit 3.5), skew 0.135 ns over 9364 flops and 10 SRAMs (limit 0.6)
        outa pad registers at slow_1p08V_125C: 10 from 1.984 to 2.005 ns, -0.190 to -0.169 ns from the mean flop arrival
        outa byte clock divider at slow_1p08V_125C: 1 from 2.082 to 2.082 ns, -0.092 to -0.092 ns from the mean flop arrival
        outb pad registers at slow_1p08V_125C: 10 from 2.047 to 2.104 ns, -0.127 to -0.070 ns from the mean flop arrival
        outb byte clock divider at slow_1p08V_125C: 1 from 2.140 to 2.140 ns, -0.034 to -0.034 ns from the mean flop arrival
   ok   in0_clk at slow_1p08V_125C: skew 0.119 ns over 344 flops (limit 0.5), insertion 0.981 ns
   ok   in1_clk at slow_1p08V_125C: skew 0.123 ns over 344 flops (limit 0.5), insertion 0.958 ns
   ok   in2_clk at slow_1p08V_125C: skew 0.204 ns over 344 flops (limit 0.5), insertion 0.955 ns
   ok   in3_clk at slow_1p08V_125C: skew 0.147 ns over 344 flops (limit 0.5), insertion 1.433 ns
   ok   in4_clk at slow_1p08V_125C: skew 0.097 ns over 344 flops (limit 0.5), insertion 1.272 ns
   ok   in5_clk at slow_1p08V_125C: skew 0.067 ns over 344 flops (limit 0.5), insertion 1.099 ns
   ok   in6_clk at slow_1p08V_125C: skew 0.076 ns over 344 flops (limit 0.5), insertion 1.057 ns
   ok   in7_clk at slow_1p08V_125C: skew 0.082 ns over 344 flops (limit 0.5), insertion 1.142 ns
        ref_clk at slow_1p08V_125C: skew 0.042 ns over 51 flops, insertion 0.984 ns
   ok   scan enable: 12350 pins, widest net 8 loads, all on a buffer tree from scan_en
   0 failures
   ok   hold area: 1014 hold cells, 13447 um2 of 1245223 um2 standard-cell area, 1.08% (limit 8%)
   scan-sim: 16 passed, 0 failed
   xcheck: PASS (and the run with test_mode undriven fails: control output unknown 7.7 core cycles after rst_n fell)
   signal layers: 60790 nets, 60790 wired, 0 shapes above Metal5

Lines of S4's clock arrival table (slow corner judged, typical and fast
beside; insertion is the group's latest arrival from the core side of the
clock pad, spread its latest less its earliest): three of the ten SRAMs, the
port groups and the largest units.

.. code-block:: text

                                                     slow_1p08V_125C     typ_1p20V_25C       fast_1p32V_m40C
   clock      group                           sinks  insertion    spread insertion    spread insertion    spread
   core_clk   u_core/u_flow/u_way0                1      2.047     0.000     1.286     0.000     0.871     0.000
   core_clk   u_core/u_pbuf/u_bank2               1      2.083     0.000     1.312     0.000     0.889     0.000
   core_clk   u_core/u_psi_rx/u_ram0              1      2.017     0.000     1.271     0.000     0.866     0.000
   core_clk   outa byte clock divider             1      2.082     0.000     1.312     0.000     0.878     0.000
   core_clk   outa pad registers                 10      2.005     0.021     1.260     0.016     0.851     0.012
   core_clk   outb byte clock divider             1      2.140     0.000     1.352     0.000     0.909     0.000
   core_clk   outb pad registers                 10      2.104     0.057     1.322     0.035     0.892     0.022
   core_clk   u_cfg flops                       691      2.248     0.150     1.407     0.084     0.950     0.051
   core_clk   u_ingest flops                   1052      2.242     0.134     1.407     0.086     0.950     0.057
   core_clk   u_psi_build flops                2001      2.248     0.150     1.405     0.083     0.945     0.046
   core_clk   u_sched flops                    2543      2.291     0.287     1.445     0.172     0.972     0.096

``make clock-report`` writes the whole table to
``build/flow/clock/clock_arrivals.rpt``.

Run V1: the release run
-----------------------

V1 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
c1cf3ec with an empty build folder and an empty ``HOME``, then ``make
handoff`` and ``make handoff-check-test`` in the same checkout. Its flow
rebuilt S4's layout (the same slack, power and die figures), and it took 54
minutes, as nothing else ran beside it. The release bars leave no item open,
so the listed ``mutants`` item fails:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  placement    3 of 3 items passed, 215 s
   PASS  grid         11 of 11 items passed, 238 s
   PASS  bench        24 of 24 items passed, 454 s
   PASS  parasitics   3 of 3 items passed, 805 s
   PASS  electrical   19 of 19 items passed, 808 s
   PASS  corners      12 of 12 items passed, 848 s
   PASS  slack        42 of 42 items passed, 849 s
   PASS  crossings    13 of 13 items passed, 855 s
   PASS  macros       15 of 15 items passed, 873 s
   PASS  routing      4 of 4 items passed, 886 s
   PASS  coverage     3 of 3 items passed, 899 s
   PASS  power        12 of 12 items passed, 904 s
   PASS  constrained  19 of 19 items passed, 946 s
   PASS  exceptions   3 of 3 items passed, 946 s
   PASS  clocks       34 of 34 items passed, 946 s
   PASS  sdc          29 of 29 items passed, 946 s
   PASS  drc          3 of 3 items passed, 1809 s
   PASS  ir           2 of 2 items passed, 1867 s
   PASS  rtl          7 of 7 items passed, 1964 s
   PASS  gatesim      24 of 24 items passed, 2076 s
   PASS  lvs          24 of 24 items passed, 2208 s
   FAIL  mutants      1 of 2 items passed, 2802 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL speke_tsr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

``record`` compared V1's figures with ``runs/signoff.csv`` (written by S4) and
passed all 19. The project's own checks all passed after the command: the
floorplan check of the placed and of the routed layout, the clock arrival
report (skew 0.309 ns, insertion 2.291 ns), the hold cell share (1.08%), the
scan shift simulation of all 16 chains, the four-state check and the signal
layer check; ``make signoff`` then stopped with the command's failure. ``make
handoff`` built every view from V1's routed database and the hand-off check
passed (die 2,834 x 2,834 um, 66 pins and every clock period as signed off),
and ``make handoff-check-test`` failed the damaged views with all 17 messages.
