Layout runs
===========

Each row is one run of the layout flow that decided something. Timing is at
the slow corner (``slow_1p08V_125C``) in functional mode with scan flops, clock
gates, 5% OCV derates and the specification's uncertainties, from placement
estimates of the wires. Before the clock tree the clocks are ideal, so output
paths there are not meaningful and the placed figures leave them out. Hold is
the worst of the slow and fast corners. From C9 on the repair also sees the
shift mode, whose figures are in its record. The placement and clock tree
runs were not routed, so they have no overflow or DRC count. Area is the
design area that the flow reports (cells, macros and pads), at the end of
placement, of the tree build or of routing.

.. list-table::
   :header-rows: 1

   * - run
     - netlist (logic cells)
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - P0
     - 52,328
     - detailed placement
     - -7.79
     - -278.78
     - ideal clocks
     - not routed
     - not routed
     - 2,777,073
     - Placement: scan chain heads and pad registers
   * - P1
     - 48,258
     - detailed placement
     - -1.16
     - not kept
     - ideal clocks
     - not routed
     - not routed
     - not kept
     - Placement: scan chain heads and pad registers
   * - E1
     - 48,258
     - global placement, early sign-off
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
     - Placement: scan chain heads and pad registers
   * - C1
     - about 48,100
     - clock tree and repair
     - +0.25
     - 0.00
     - -3.48
     - not routed
     - not routed
     - 2,610,488
     - Clock tree: output port cells at their pads
   * - C2
     - about 48,100
     - clock tree and repair
     - +0.15
     - 0.00
     - +0.02
     - not routed
     - not routed
     - 2,427,943
     - Clock tree: output port cells at their pads
   * - C3
     - 44,212
     - clock tree and repair
     - not kept
     - not kept
     - not kept
     - not routed
     - not routed
     - 2,426,952
     - Clock tree: insertion delay and trunk buffer distance
   * - C4
     - 44,212
     - clock tree and repair
     - not kept
     - not kept
     - not kept
     - not routed
     - not routed
     - 2,422,902
     - Clock tree: insertion delay and trunk buffer distance
   * - C5
     - 44,146
     - clock tree and repair
     - +0.23
     - 0.00
     - +0.01
     - not routed
     - not routed
     - 2,422,022
     - Clock tree: SRAM clock lead
   * - C6
     - 44,236
     - clock tree and repair
     - +0.18
     - 0.00
     - +0.05
     - not routed
     - not routed
     - not kept
     - Clock tree: SRAM clock lead
   * - C7
     - 44,236
     - clock tree and repair
     - +0.50
     - 0.00
     - +0.10
     - not routed
     - not routed
     - not kept
     - Clock tree: output port branches, cell library and scan enable tree
   * - C8
     - 44,146
     - clock tree and repair
     - +0.64
     - 0.00
     - +0.10
     - not routed
     - not routed
     - 2,421,001
     - Clock tree: output port branches, cell library and scan enable tree
   * - C9
     - 44,363
     - clock tree and repair, both modes
     - +0.13 (flow)
     - 0.00
     - +0.10 (flow)
     - not routed
     - not routed
     - not kept
     - Clock tree: repair in both modes
   * - C10
     - 44,363
     - clock tree and repair, both modes
     - +0.12
     - 0.00
     - +0.10
     - not routed
     - not routed
     - not kept
     - Clock tree: repair in both modes
   * - C11
     - 44,402
     - clock tree and repair, both modes
     - +0.31
     - 0.00
     - +0.10
     - not routed
     - not routed
     - 2,442,391
     - Clock tree: repair in both modes
   * - R1
     - 52,328
     - GDS, stock tree
     - -5.89 (flow)
     - -5.89
     - +0.04 (flow)
     - 85 gcell edges, 95 tracks
     - 0 router markers
     - 2,817,672
     - Routing: global route capacity, metal fill and first sign-off checks
   * - R2
     - 52,328
     - GDS, stock tree
     - -5.89 (flow)
     - -5.89
     - +0.09 (flow)
     - 0
     - 0 router markers, Metal2 density 30.3%
     - 2,811,870
     - Routing: global route capacity, metal fill and first sign-off checks
   * - R3
     - 44,146
     - GDS from the C8 tree, sign-off slack
     - +0.78
     - 0.00
     - -1.15 (shift)
     - 1 gcell edge, 1 track
     - 0 router markers
     - 2,419,710
     - Routing: global route capacity, metal fill and first sign-off checks
   * - R4
     - 44,402
     - GDS from the C11 tree, sign-off slack, DRC and LVS
     - +0.34
     - 0.00
     - +0.06
     - 0
     - 0 (router, main deck and density)
     - 2,431,460
     - Routing: global route capacity, metal fill and first sign-off checks
   * - S1
     - 44,230
     - whole sign-off from a clean checkout (commit 676190f)
     - +0.320
     - 0.00
     - +0.061
     - 0
     - 0 (router, main and extra rules, density)
     - 2,428,503
     - Sign-off: first whole run and the fixes after it
   * - F1
     - 44,230
     - GDS with the layout fixes, sign-off of the failed checks
     - +0.212
     - 0.00
     - +0.019
     - 0
     - 0 router markers
     - 2,430,568
     - Sign-off: first whole run and the fixes after it
   * - S2
     - 44,230
     - whole sign-off from a clean checkout (commit fe03383)
     - +0.212
     - 0.00
     - +0.019
     - 0
     - 0 (router, main and extra rules, density)
     - 2,430,568
     - Sign-off: first whole run and the fixes after it
   * - P2
     - 44,230
     - F1's placement with setup repair on estimates
     - +0.564 (core)
     - not kept
     - ideal clocks
     - not routed
     - not routed
     - not kept
     - Sign-off: first whole run and the fixes after it
   * - K1
     - 44,230
     - GDS, branches from strong tree cells, SRAM lead 0.3 ns
     - not judged
     - not judged
     - not judged
     - 2 gcell edges, 2 tracks
     - 0 router markers
     - 2,430,842
     - Closure: register match, clock tree and the routed clock report
   * - K2
     - 44,230
     - GDS, branches near their pins, SRAM lead 0.15 ns, skew bound 0.15 ns
     - +0.150
     - 0.00
     - +0.039
     - 2 gcell edges, 2 tracks
     - 0 router markers
     - 2,435,334
     - Closure: register match, clock tree and the routed clock report
   * - S3
     - 44,230
     - whole sign-off from a clean checkout (commit a3a8ea1), stopped
     - slack passed, figures not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - Closure: register match, clock tree and the routed clock report
   * - K3
     - 44,230
     - GDS, branch sources under the pins' own clock cell
     - +0.226
     - 0.00
     - +0.031
     - 5 gcell edges, 5 tracks
     - 0 router markers
     - 2,434,485
     - Closure: register match, clock tree and the routed clock report
   * - S4
     - 44,230
     - whole sign-off from a clean checkout (commit f79c273)
     - +0.226
     - 0.00
     - +0.031
     - 5 gcell edges, 5 tracks
     - 0 (router, main and extra rules, density)
     - 2,434,485
     - Sign-off: the closing whole run S4
   * - V1
     - 44,230
     - whole sign-off with the release bars from a clean checkout (commit c1cf3ec)
     - +0.226
     - 0.00
     - +0.031
     - 5 gcell edges, 5 tracks
     - 0 (router, main rules, density; the release run skips the extra rules)
     - 2,434,485
     - Sign-off: the closing whole run S4
   * - S5
     - 44,230
     - GDS with spares and decap (L1), whole sign-off in the working area
     - +0.255
     - 0.00
     - +0.050
     - 1 gcell edge, 1 track
     - 0 (router, main and extra rules, density)
     - 2,461,430
     - Layout: spare cells and decap
   * - V2
     - 44,230
     - whole sign-off with the release bars from a clean checkout (commit ca630af)
     - +0.255
     - 0.00
     - +0.050
     - 1 gcell edge, 1 track
     - 0 (router, main rules, density; the release run skips the extra rules)
     - 2,461,430
     - Layout: spare cells and decap
   * - X2
     - 44,230 (release 1.1) with 4 spare gates wired in
     - metal-only change on V2's routed database, commit 7775b3a
     - +0.231
     - 0.00
     - +0.049
     - incremental, 0
     - 0 (router); main and extra rules and density in S7
     - 2,461,430
     - Release 1.2: metal-only change
   * - V3
     - 44,230 (release 1.1) with 4 spare gates wired in
     - whole sign-off with the release bars from a clean checkout (commit 30a3821)
     - +0.231
     - 0.00
     - +0.049
     - incremental, 0
     - 0 (router, main rules, density; the release run skips the extra rules)
     - 2,461,430
     - Release 1.2: metal-only change
   * - G1
     - 44,414 (release 1.2 RTL, synthesized for 125 MHz)
     - GDS of release 2.0, flow with the grade's constraints in release 1.2's outline, commit 25ba389
     - +0.124 at 8.0 ns, +0.619 at 8.51 ns
     - 0.00
     - +0.047
     - 14 gcell edges, 14 tracks
     - 0 (router); main and extra rules and density in W1
     - 2,472,644
     - 125 MHz grade
   * - W1
     - 44,414
     - whole sign-off under both configurations in the working area (commit 25ba389)
     - +0.124 at 8.0 ns, +0.619 at 8.51 ns
     - 0.00
     - +0.047
     - 14 gcell edges, 14 tracks
     - 0 (router, main and extra rules, density)
     - 2,472,644
     - 125 MHz grade
   * - V4
     - 44,414
     - whole sign-off under both configurations with the release bars from a clean checkout (commit d349004)
     - +0.124 at 8.0 ns, +0.619 at 8.51 ns
     - 0.00
     - +0.047
     - 14 gcell edges, 14 tracks
     - 0 (router, main rules, density; the release run skips the extra rules)
     - 2,472,644
     - 125 MHz grade
   * - E1
     - 38,587 (release 2.1 group A RTL)
     - GDS, gates in the PSI builder, PSI receiver and configuration unit, commit 4b01adb in a build folder of its own
     - +0.066 at 8.0 ns (sign-off)
     - 0.00
     - +0.007
     - 0
     - 0 (router)
     - 2,419,106
     - Power recovery at 125 MHz
   * - E2
     - 36,524 (release 2.1 RTL)
     - GDS, groups A and B (commit 4ab7404) with the scan enable fix
     - -0.099 at 8.0 ns (sign-off)
     - -0.52
     - passed
     - not kept
     - 0 (router)
     - not kept
     - Power recovery at 125 MHz
   * - E3
     - 36,524
     - GDS, shift delay cells at the shallow domains' roots and repair margins
     - +0.037 at 8.0 ns (sign-off)
     - 0.00
     - -0.010
     - not kept
     - 0 (router)
     - not kept
     - Power recovery at 125 MHz
   * - E4
     - 36,524
     - GDS, hold margin 0.15 ns (commit 7d4401c)
     - +0.049 at 8.0 ns (sign-off)
     - 0.00
     - +0.041
     - 0
     - 0 (router)
     - 2,443,857
     - Power recovery at 125 MHz
   * - W2
     - 36,524
     - whole sign-off under the 125 MHz configuration with ``--record`` on E4 (started on commit 875d206)
     - +0.049 at 8.0 ns
     - 0.00
     - +0.041
     - 0
     - 0 (router, main and extra rules, density)
     - 2,443,857
     - Power recovery at 125 MHz
   * - W3
     - 36,524
     - whole sign-off under the 117.5 MHz configuration with ``--record`` on E4
     - +0.544 at 8.51 ns
     - 0.00
     - +0.041
     - 0
     - 0 (router, main and extra rules, density)
     - 2,443,857
     - Power recovery at 125 MHz
   * - E5
     - 36,524
     - GDS, the clean build: floorplan and placement repaired with the margins of E4's tree and routing stages (commit 58a3c7b)
     - +0.208 at 8.0 ns, +0.307 at 8.51 ns (sign-off)
     - 0.00
     - +0.063
     - 3 tracks on 3 gcell edges
     - 0 (router)
     - 2,430,755
     - Power recovery at 125 MHz
   * - V5
     - 36,524
     - whole sign-off under both configurations with the release bars from a clean checkout (commit a5dc23b), on E5 rebuilt byte for byte
     - +0.208 at 8.0 ns, +0.307 at 8.51 ns
     - 0.00
     - +0.063
     - 3 tracks on 3 gcell edges
     - 0 (router, main rules, density; the release run skips the extra rules)
     - 2,430,755
     - Power recovery at 125 MHz
   * - N1
     - 36,646 (2K)
     - detailed placement of the 2K's trial, read registers where the placer put them
     - -0.469 (1024x64 read)
     - not recorded
     - ideal clocks
     - not routed
     - not routed
     - not recorded
     - Speke-TSR-2K: trial and first full pass
   * - N2
     - 36,646 (2K)
     - GDS of the trial, read registers moved to their pins before repair
     - +0.094 (project extraction)
     - not recorded
     - +0.036 (fast)
     - 0 after two extra iterations (15,300 tracks at first)
     - 0 (router)
     - not recorded
     - Speke-TSR-2K: trial and first full pass
   * - N3
     - 36,747 (2K)
     - GDS from commit 92b7e93 (``make PART=2k gds``)
     - +0.022 (sign-off, S1)
     - 0.00
     - -0.305 (shift, slow; 148.3 ns in all)
     - 0
     - 0 (router)
     - 3,171,630
     - Speke-TSR-2K: trial and first full pass
   * - S1
     - 36,747 (2K)
     - whole sign-off of the 2K on N3 (SIGNOFF FAIL on ``slack``, ``mutants`` and ``record``)
     - +0.022
     - 0.00
     - -0.305 (shift, slow)
     - 0
     - 0 (router, main and extra rules, density)
     - 3,171,630
     - Speke-TSR-2K: trial and first full pass
   * - N4
     - 36,747 (2K)
     - GDS, estimates at sign-off's corner scales, scan enable branches, old margins
     - +0.228 (sign-off)
     - 0.00
     - +0.049 (fast)
     - 0
     - 0 (router)
     - 3,162,812
     - Speke-TSR-2K: trial and first full pass (Closing the 2K)
   * - N5
     - 36,747 (2K)
     - GDS, no setup, slew or capacitance margin
     - +0.099 (sign-off)
     - 0.00
     - +0.067 (fast)
     - 0
     - 0 (router)
     - 3,171,929
     - Speke-TSR-2K: trial and first full pass (Closing the 2K)
   * - N6
     - 36,747 (2K)
     - GDS, far SRAM leads fed from within 800 um
     - +0.279 (sign-off)
     - 0.00
     - +0.046 (fast)
     - 0
     - 0 (router)
     - 3,169,692
     - Speke-TSR-2K: trial and first full pass (Closing the 2K)
   * - N7
     - 38,026 (2K, full-rate parser)
     - GDS in the held outline
     - -0.030 (sign-off, 1024x64 read)
     - -0.78
     - -0.00003 (fast, divider scan hop)
     - 0
     - 0 (router)
     - 3,217,453
     - Speke-TSR-2K: trial and first full pass (Closing the 2K)
   * - N8
     - 38,026 (2K)
     - GDS, far SRAM leads beside their source, divider hop buffer
     - +0.332 (sign-off)
     - 0.00
     - +0.023 (slow)
     - 0
     - 0 (router)
     - 3,223,963
     - Speke-TSR-2K: trial and first full pass (Closing the 2K)
   * - N9
     - 38,026 (2K)
     - GDS, hop buffer moved with its divider
     - +0.329 (sign-off)
     - 0.00
     - +0.050 (slow)
     - 0
     - 0 (router)
     - 3,225,988
     - Speke-TSR-2K: trial and first full pass (Closing the 2K)
   * - B1
     - 36,524 (base)
     - GDS of the base with N6's flow
     - +0.176 at 8.0 ns, +0.670 at 8.51 ns (sign-off)
     - 0.00
     - +0.065
     - 0
     - 0 (router)
     - 2,440,161
     - Speke-TSR-2K: trial and first full pass (Closing the 2K)
   * - B2
     - 37,559 (base, full-rate parser)
     - GDS of the base with N8's flow
     - +0.150 at 8.0 ns, +0.645 at 8.51 ns (sign-off)
     - 0.00
     - -0.081 (output hold at 8.0 ns)
     - 0
     - 0 (router)
     - 2,497,568
     - Speke-TSR-2K: trial and first full pass (Closing the 2K)
   * - B3
     - 37,559 (base)
     - GDS of the base with N9's flow
     - +0.114 at 8.0 ns, +0.608 at 8.51 ns (sign-off)
     - 0.00
     - +0.085
     - 0
     - 0 (router)
     - 2,503,311
     - Speke-TSR-2K: trial and first full pass (Closing the 2K)
   * - B4
     - 37,559 (base)
     - GDS, constraints at the duty-cycle and edge limits
     - +0.088 at 8.0 ns, +0.582 at 8.51 ns (sign-off)
     - 0.00
     - -0.163 (output hold at 8.0 ns)
     - 0
     - 0 (router)
     - 2,502,186
     - Outputs at the duty-cycle and edge limits of core_clk
   * - B5
     - 37,559 (base)
     - GDS, pad registers with a core tap, masks at double strength
     - +0.148 at 8.0 ns (sign-off)
     - 0.00
     - +0.058 (output hold at 8.0 ns)
     - 0
     - 0 (router)
     - 2,502,988
     - Outputs at the duty-cycle and edge limits of core_clk
   * - B6
     - 37,559 (base)
     - GDS, dividers on their port branches
     - +0.178 at 8.0 ns, +0.672 at 8.51 ns (sign-off)
     - 0.00
     - +0.035
     - 0
     - 0 (router)
     - 2,502,050
     - Outputs at the duty-cycle and edge limits of core_clk
   * - B7
     - 37,559 (base)
     - GDS, setup edge term 0.08 ns
     - +0.090 at 8.0 ns, +0.585 at 8.51 ns (sign-off)
     - 0.00
     - -0.004 (SRAM input, fast)
     - 0
     - 0 (router)
     - 2,510,389
     - Outputs at the duty-cycle and edge limits of core_clk
   * - N10
     - 38,026 (2K)
     - GDS of the 2K with B7's flow
     - +0.253 (sign-off)
     - 0.00
     - +0.015 (fast)
     - 0
     - 0 (router)
     - 3,236,352
     - Outputs at the duty-cycle and edge limits of core_clk
   * - B8
     - 38,115 (base, repaired)
     - GDS of the base with B7's flow, whole runs S8 and S9 (and S7 and S6, all but ``drc``), release run V6
     - +0.207 at 8.0 ns, +0.551 at 8.51 ns (sign-off)
     - 0.00
     - +0.065 (fast)
     - 0
     - 0 (router), 0 (sign-off, S8 and S9)
     - 2,526,558
     - Three faults found at the pins
   * - N11
     - 38,404 (2K, repaired)
     - GDS of the 2K with B7's flow, whole run S4, release run V6
     - +0.199 (sign-off)
     - 0.00
     - +0.031 (fast)
     - 0
     - 0 (router), 0 (sign-off)
     - 3,239,630
     - Three faults found at the pins

The figures of P0 are the flow's own report. P1 and C1 to C6 were timed by
our report with the kit's own copy of the cell library; from C7 on the report
reads the flow platform's copy, which the flow and sign-off read, as the
record of C7 and C8 explains. The RTL changed between
several runs, as the netlist column shows, so figures of different netlists
compare only roughly. R1 and R2 give the flow's report at global route, R3 and
R4 the sign-off command's timing in both modes at every corner.

``runs/signoff.csv`` holds the figures that the sign-off check ``record``
compares against. It is written by the sign-off command itself and is not
edited by hand: in the whole run S4 (``make signoff SIGNOFF_FLAGS=--record``),
and for the layout with spares and decap in run S6, which renewed the
figures of the checks that S5 had moved (Layout: spare cells and decap).
For release 2.1 the whole runs W2 and W3 wrote it on E4, and the ``--only``
runs on E5 renewed its layout figures (the size, placement, routing, power,
slack, clock, constraint and exception checks, and the core power goal), since
E4 is not what the committed files build (Power recovery at 125 MHz, The
clean build). For release 3.0 it was written by the 2K's whole run S4 on
N11, the base's ``--only`` runs S7 and S6 on B8, and the base's whole runs S8
and S9 on B8, which wrote the same figures as S7 and S6; the 2K's run S10
(bench, coverage and mutants on the final bench) wrote the same bench
figures as S4. The release run V6 compared its figures with the file under
all three configurations, and ``record`` passed in each.
