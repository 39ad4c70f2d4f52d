Sign-off of release 3.0: report excerpts
=========================================

The check lines and the verdict of each sign-off run of release 3.0's
repaired layouts, copied from the sign-off command's console output: V6 in
a clean clone, and the others in the working area. The notes under each
line and the figures line are left out. The figures are in
``runs/signoff.csv`` and in the README's tables. S8 and S9 were made one
after the other, with S10 beside S9. S4 was made earlier, beside other
jobs.

V6: the release run
-------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` from a clean clone
of commit a43f317, with ``build/`` and ``HOME`` empty, in 204 minutes. It
synthesized and laid out both parts from the committed files (the DEFs of
B8 and N11 byte for byte), ran the three configurations one after the
other, and ran every project check that ``make signoff`` lists, all of
which passed. In a release of over 10,000 cells the ``drc`` check runs the
kit's main rules and density only (591 rules), and notes that the kit's
extra rules were left out. ``record`` compared every figure with
``runs/signoff.csv``.

``signoff run signoff/speke_tsr_125.toml -j 12 --release``:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  placement    3 of 3 items passed, 47 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  crossings    13 of 13 items passed, 154 s
    PASS  bench        24 of 24 items passed, 182 s
    PASS  grid         11 of 11 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 260 s
    PASS  electrical   19 of 19 items passed, 261 s
    PASS  corners      12 of 12 items passed, 264 s
    PASS  slack        42 of 42 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 392 s
    PASS  exceptions   3 of 3 items passed, 548 s
    PASS  sdc          29 of 29 items passed, 549 s
    PASS  clocks       34 of 34 items passed, 551 s
    PASS  constrained  19 of 19 items passed, 603 s
    PASS  power        12 of 12 items passed, 638 s
    PASS  gatesim      24 of 24 items passed, 1006 s
    PASS  macros       15 of 15 items passed, 1015 s
    PASS  ir           2 of 2 items passed, 1287 s
    PASS  routing      4 of 4 items passed, 1488 s
    PASS  rtl          7 of 7 items passed, 1755 s
    PASS  mutants      2 of 2 items passed, 1850 s
    PASS  drc          3 of 3 items passed, 2768 s
    PASS  lvs          24 of 24 items passed, 3260 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS speke_tsr_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/speke_tsr.toml -j 12 --release``:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  placement    3 of 3 items passed, 53 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  bench        24 of 24 items passed, 186 s
    PASS  crossings    13 of 13 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  corners      12 of 12 items passed, 266 s
    PASS  slack        42 of 42 items passed, 267 s
    PASS  grid         11 of 11 items passed, 293 s
    PASS  coverage     3 of 3 items passed, 434 s
    PASS  exceptions   3 of 3 items passed, 450 s
    PASS  clocks       34 of 34 items passed, 451 s
    PASS  sdc          29 of 29 items passed, 451 s
    PASS  constrained  19 of 19 items passed, 451 s
    PASS  gatesim      24 of 24 items passed, 745 s
    PASS  power        12 of 12 items passed, 973 s
    PASS  macros       15 of 15 items passed, 1049 s
    PASS  ir           2 of 2 items passed, 1338 s
    PASS  rtl          7 of 7 items passed, 1561 s
    PASS  routing      4 of 4 items passed, 1606 s
    PASS  mutants      2 of 2 items passed, 1921 s
    PASS  drc          3 of 3 items passed, 2668 s
    PASS  lvs          24 of 24 items passed, 3423 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS speke_tsr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/speke_tsr_2k.toml -j 12 --release``:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  antenna      1 of 1 items passed, 127 s
    PASS  parasitics   3 of 3 items passed, 225 s
    PASS  electrical   19 of 19 items passed, 232 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  corners      12 of 12 items passed, 241 s
    PASS  slack        42 of 42 items passed, 244 s
    PASS  crossings    13 of 13 items passed, 267 s
    PASS  grid         11 of 11 items passed, 310 s
    PASS  bench        24 of 24 items passed, 332 s
    PASS  exceptions   3 of 3 items passed, 496 s
    PASS  sdc          29 of 29 items passed, 497 s
    PASS  constrained  19 of 19 items passed, 497 s
    PASS  clocks       34 of 34 items passed, 498 s
    PASS  coverage     3 of 3 items passed, 500 s
    PASS  gatesim      24 of 24 items passed, 1091 s
    PASS  power        12 of 12 items passed, 1494 s
    PASS  macros       15 of 15 items passed, 1621 s
    PASS  ir           2 of 2 items passed, 2043 s
    PASS  routing      4 of 4 items passed, 2313 s
    PASS  rtl          7 of 7 items passed, 2509 s
    PASS  mutants      2 of 2 items passed, 2634 s
    PASS  drc          3 of 3 items passed, 3265 s
    PASS  lvs          25 of 25 items passed, 3663 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS speke_tsr_2k: 30 passed; not applicable: frozen, rebuilt, levels, faults

S8: the base under the 125 MHz grade
------------------------------------

``signoff run signoff/speke_tsr_125.toml -j 10 --record``, layout B8, on commit e7f6146, 94 minutes.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  placement    3 of 3 items passed, 104 s
    PASS  antenna      1 of 1 items passed, 143 s
    PASS  crossings    13 of 13 items passed, 202 s
    PASS  bench        24 of 24 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 244 s
    PASS  electrical   19 of 19 items passed, 246 s
    PASS  corners      12 of 12 items passed, 253 s
    PASS  slack        42 of 42 items passed, 261 s
    PASS  grid         11 of 11 items passed, 558 s
    PASS  equiv        6 of 6 items passed, 602 s
    PASS  exceptions   3 of 3 items passed, 604 s
    PASS  constrained  19 of 19 items passed, 605 s
    PASS  sdc          29 of 29 items passed, 605 s
    PASS  clocks       34 of 34 items passed, 634 s
    PASS  gatesim      24 of 24 items passed, 1136 s
    PASS  macros       15 of 15 items passed, 1163 s
    PASS  coverage     3 of 3 items passed, 1164 s
    PASS  power        12 of 12 items passed, 1164 s
    PASS  ir           2 of 2 items passed, 1487 s
    PASS  routing      4 of 4 items passed, 1562 s
    PASS  rtl          7 of 7 items passed, 1766 s
    PASS  mutants      2 of 2 items passed, 2060 s
    PASS  lvs          24 of 24 items passed, 2822 s
    PASS  drc          3 of 3 items passed, 5588 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS speke_tsr_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

S9: the base at 117.5 MHz
-------------------------

``signoff run signoff/speke_tsr.toml -j 10 --record``, layout B8, on commit 79a4d07, 97 minutes.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  antenna      1 of 1 items passed, 96 s
    PASS  placement    3 of 3 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  grid         11 of 11 items passed, 288 s
    PASS  crossings    13 of 13 items passed, 310 s
    PASS  bench        24 of 24 items passed, 366 s
    PASS  parasitics   3 of 3 items passed, 450 s
    PASS  electrical   19 of 19 items passed, 451 s
    PASS  corners      12 of 12 items passed, 453 s
    PASS  slack        42 of 42 items passed, 456 s
    PASS  coverage     3 of 3 items passed, 461 s
    PASS  exceptions   3 of 3 items passed, 967 s
    PASS  constrained  19 of 19 items passed, 1059 s
    PASS  sdc          29 of 29 items passed, 1060 s
    PASS  clocks       34 of 34 items passed, 1060 s
    PASS  gatesim      24 of 24 items passed, 1100 s
    PASS  macros       15 of 15 items passed, 1130 s
    PASS  power        12 of 12 items passed, 1176 s
    PASS  ir           2 of 2 items passed, 1612 s
    PASS  routing      4 of 4 items passed, 1696 s
    PASS  rtl          7 of 7 items passed, 1866 s
    PASS  mutants      2 of 2 items passed, 2241 s
    PASS  lvs          24 of 24 items passed, 3041 s
    PASS  drc          3 of 3 items passed, 5824 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS speke_tsr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

S4: the 2K
----------

``signoff run signoff/speke_tsr_2k.toml -j 10 --record``, layout N11, with the bench of commit 407c1b1, 97 minutes.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  placement    3 of 3 items passed, 111 s
    PASS  antenna      1 of 1 items passed, 148 s
    PASS  grid         11 of 11 items passed, 214 s
    PASS  crossings    13 of 13 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  parasitics   3 of 3 items passed, 328 s
    PASS  electrical   19 of 19 items passed, 328 s
    PASS  slack        42 of 42 items passed, 337 s
    PASS  corners      12 of 12 items passed, 337 s
    PASS  bench        24 of 24 items passed, 434 s
    PASS  exceptions   3 of 3 items passed, 759 s
    PASS  constrained  19 of 19 items passed, 761 s
    PASS  sdc          29 of 29 items passed, 761 s
    PASS  clocks       34 of 34 items passed, 761 s
    PASS  gatesim      24 of 24 items passed, 1347 s
    PASS  power        12 of 12 items passed, 1356 s
    PASS  macros       15 of 15 items passed, 1419 s
    PASS  coverage     3 of 3 items passed, 1514 s
    PASS  ir           2 of 2 items passed, 1844 s
    PASS  routing      4 of 4 items passed, 2112 s
    PASS  rtl          7 of 7 items passed, 2325 s
    PASS  mutants      2 of 2 items passed, 2667 s
    PASS  lvs          25 of 25 items passed, 3405 s
    PASS  drc          3 of 3 items passed, 5828 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS speke_tsr_2k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

S10: the 2K, bench, coverage and mutants only
---------------------------------------------

``signoff run signoff/speke_tsr_2k.toml -j 4 --only bench,coverage,mutants --record``, layout N11's RTL, on commit 79a4d07 with the bench of commit bd24256, 21 minutes.

::

    PASS  bench        24 of 24 items passed, 289 s
    PASS  coverage     3 of 3 items passed, 381 s
    PASS  mutants      2 of 2 items passed, 1288 s
    N/A   record       5 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL speke_tsr_2k (not signed off): 3 passed; not applicable: record; not run: lock, design, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults
