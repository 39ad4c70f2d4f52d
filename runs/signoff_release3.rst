Sign-off of release 3.0: report excerpts
=========================================

The check lines and the verdict of each sign-off run of release 3.0's
repaired layouts, copied from the sign-off command's console output in the
working area. The notes under each line and the figures line are left out;
the figures are in ``runs/signoff.csv`` and in the README's tables. S8 and
S9 were made one after the other, with S10 beside S9; S4 was made earlier,
beside other jobs.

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
