Layout: spare cells and decap
=============================

Release 1.0 had neither spare cells nor decap: the rows were closed with plain
fill after routing. These runs put both into the one layout that ``make
signoff`` builds, with the same netlist, outline and 52% starting
utilization. The reasons for the pitch, the mix and the decap rule are in the
floorplan document (Floorplan, Spare cells and Decoupling capacitance).

Runs
----

=== ================================================================ ==========================
Run What                                                             Result
=== ================================================================ ==========================
L1  ``make gds`` in the working area, from the spare and decap       routed, 0 router markers
    hooks of commit 3834c0d; synthesis and floorplan unchanged
S5  ``signoff run`` on L1, every check (-j 6)                        28 passed, ``record``
                                                                     failed, ``mutants`` open
S6  ``signoff run --only bench,size,placement,routing,power,slack,   figures written
    constrained,exceptions --record`` on L1
V2  ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of   SIGNOFF FAIL, 29 passed,
    commit ca630af with an empty build folder and ``HOME``           ``mutants`` failed
=== ================================================================ ==========================

L1: the layout
--------------

The spare hook placed 88 clusters, 85 of them on the 175 um grid and 3 beside
macros, with 880 spare cells and 264 tie cells; the farthest sampled row
point lay 149.3 um from a cluster. The decap hook, before detailed routing,
placed 89,021 ``sg13g2_decap_8`` and 10,657 ``sg13g2_decap_4`` cells
(3,351 pF by the figures of ``DECAP_CELLS``); the routed layout holds
89,020 and 10,655. Global routing ended with 1 track over on 1 gcell edge
(5 in V1), and detailed routing went from 479 markers to none in six
passes. The flow's estimate at global route was +0.691 ns of setup and
+0.100 ns of hold, with 253 hold buffers added there (204 in V1).

The flow's own final report reads -0.58 ns on the bound of 8.51 ns from
``rst_n`` to the reset bypass multiplexers, with the port's board ramp of the
flow constraints. Sign-off times the same paths at +2.37 ns with the
specification's driving cell, and judges them; the flow's report is not a
sign-off figure.

S5: sign-off of L1
------------------

Every check passed but two: ``mutants`` open as listed (25 of 30, the same
five survivors), and ``record``, since the cell area (+2.2%) and the power
(+2.4%) had moved beyond 2% of the figures of release 1.0.

=============================== =================== ====================
Figure                          V1 (release 1.0)    S5
=============================== =================== ====================
setup slack, worst              +0.226 ns           +0.255 ns
hold slack, worst               +0.031 ns           +0.050 ns
power (workload, typical)       94.92 mW            97.17 mW
clock power                     19.66 mW            20.97 mW
leakage                         0.019 mW            0.094 mW
IR drop VDD / VSS               0.316% / 0.254%     0.345% / 0.248%
cell area (no decap, no fill)   1,245,223 um2       1,272,167 um2
wire length                     4,451,436 um        4,486,018 um
DRC (main, extra, density)      3 of 3              3 of 3
LVS                             24 of 24            24 of 24, 188,414
                                                    instances
=============================== =================== ====================

The spares need no entry in the sign-off configuration: ``structure`` (7 of
7), ``equiv`` (6 of 6), ``rtl`` (7 of 7) and ``gatesim`` (24 of 24) passed
with them. The decap cells are in LVS's instance count and pass it.

The project's checks on L1, with the commits that followed S5:

- ``make clock-report``: ``core_clk`` insertion 2.346 ns and skew 0.288 ns
  over 9,540 flops (the 176 spare flops among them) and 10 SRAMs at the slow
  corner, 0.183 ns at typical and 0.117 ns at fast; the spare flops arrive
  from 2.106 to 2.322 ns. Input domains at most 0.145 ns (``in7_clk``). The
  SRAMs lead the mean flop arrival by 0.074 to 0.180 ns.
- ``make hold-area``: 1,138 hold cells, 1.19% of 1,252,208 um2, with the
  1,144 spare and tie cells (19,958 um2) left out.
- ``make check-floorplan``, ``check-floorplan-final``: all groups pass; after
  routing 54.7% of the core is logic and macros, 0.45% spares, 27.1% decap.
- ``make spare-check`` and ``spare-check-test`` (four faults seen),
  ``make scan-sim`` (16 of 16), ``make check-layers-test``.
- ``make handoff`` from S5's report and its check passed;
  ``make handoff-check-test`` saw all 17 messages.

S6: the record
--------------

S6 renewed ``runs/signoff.csv`` for the checks whose figures S5 had moved,
on the same layout: cell area 1.27217e+06 um2, hold +0.049507 ns, power
97.1699 mW, setup +0.255078 ns, wire length 4.48602e+06 um. The other
figures were written again unchanged.

V2: the release run
-------------------

V2 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
ca630af with an empty build folder and an empty ``HOME``. It took 80 minutes.
Its routed DEF is byte for byte that of L1, and every figure of its report
equals S5's but the bench's run time. ``record`` compared its figures with
S6's ``runs/signoff.csv`` and passed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    3 of 3 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  crossings    13 of 13 items passed, 232 s
   PASS  antenna      1 of 1 items passed, 350 s
   PASS  grid         11 of 11 items passed, 655 s
   PASS  parasitics   3 of 3 items passed, 934 s
   PASS  electrical   19 of 19 items passed, 935 s
   PASS  corners      12 of 12 items passed, 976 s
   PASS  slack        42 of 42 items passed, 977 s
   PASS  power        12 of 12 items passed, 2032 s
   PASS  exceptions   3 of 3 items passed, 2380 s
   PASS  clocks       34 of 34 items passed, 2380 s
   PASS  constrained  19 of 19 items passed, 2380 s
   PASS  sdc          29 of 29 items passed, 2380 s
   PASS  bench        24 of 24 items passed, 2650 s
   PASS  lvs          24 of 24 items passed, 2653 s
   PASS  coverage     3 of 3 items passed, 2825 s
   PASS  macros       15 of 15 items passed, 2904 s
   PASS  drc          3 of 3 items passed, 3086 s
   PASS  routing      4 of 4 items passed, 3118 s
   PASS  ir           2 of 2 items passed, 3308 s
   PASS  rtl          7 of 7 items passed, 3380 s
   PASS  gatesim      24 of 24 items passed, 3388 s
   FAIL  mutants      1 of 2 items passed, 4229 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL speke_tsr (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release bars allow no open item, so ``mutants`` fails there as it did in
V1: 25 of 30, the same five survivors, each proof stopped at 20 s of CPU time
(``prlimit --cpu=20`` in its command line). Every project check after the
command passed: the floorplan checks of the placed and the routed layout, the
clock report, the hold share, the scan shift simulation (16 of 16), the
four-state check, the layer check and its test, the spare check and its test,
and the pin-trace comparison (5 equal) with its test. The FAIL lines that
those tests print are their damaged copies failing, as they must.

``make handoff`` in the same checkout then built every view from V2's routed
database, and the hand-off check passed against V2's report (``handoff-check
passed``); ``make handoff-check-test`` saw all 17 messages.

The chip is not signed off: ``mutants`` stays in ``signoff/pending``.
