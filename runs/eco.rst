Release 1.2: metal-only change
==============================

Release 1.2 adds requirement C1 (packets with a transport error are dropped)
to the layout of release 1.1 in metal and via layers alone. The logic change,
the spares chosen and the change stage are in the patch plan (Speke-TSR
metal-only change). These runs built and judged it.

Runs
----

=== ================================================================ ==========================
Run What                                                             Result
=== ================================================================ ==========================
B1  ``make eco-gds`` in the working area: release 1.1 rebuilt from   DEF equal to release 1.1's
    the reverse RTL patch, every layout stage unchanged
X1  change stage with the first patch list (three spares), commit    routed, 0 markers;
    9b7d174; sign-off ``--only frozen,equiv,rtl,...``                ``equiv`` failed
X2  change stage with the second patch list (four spares), commit    routed, 0 markers;
    7775b3a; sign-off ``--only frozen,equiv,rtl``                    all three passed
M3  sign-off ``--only mutants`` on the release 1.2 RTL               25 of 30, the same draw
S7  ``signoff run``, every check, on X2's layout (stopped before     27 passed, ``design``
    ``mutants``, ``goals`` and ``record`` had ended)                 failed (13 bench runs)
V3  ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout   SIGNOFF FAIL, 30 passed,
    of commit 30a3821 with an empty build folder and ``HOME``        ``mutants`` failed
M4  sign-off ``--only mutants`` again on commit e493130, the         25 of 30, the same draw;
    'tool:' row tried again with signoff 1.6d                        the five proofs undecided
=== ================================================================ ==========================

B1: release 1.1 rebuilt
-----------------------

The release 1.1 RTL is the present RTL with ``eco/release-1.1-rtl.patch``
applied. Its synthesis from ``build/release-1.1/rtl`` is byte for byte the
netlist of release 1.1 (44,230 logic cells), and every layout stage reported
its inputs unchanged:

::

    floorplan: inputs unchanged
    ...
    gds: inputs unchanged
    ok base: the rebuilt release 1.1 DEF equals the release's (3b90590cc5991f84a61ad30ffe11183341a003c1a7b206673c53d32d01fa2359)

The synthesis of the release 1.2 RTL, which sign-off takes as
``files.synth``, has 44,320 logic cells.

X1: the first patch list
------------------------

The first list used three spares of ``spare_31`` (inverter, NOR2, mux2) and
moved the three gates on ``u_core/u_ingest/s1_word[32]``, the inverter
``_037437_`` among them. The router finished in seconds with no marker and
no antenna violation, and ``frozen`` passed with no cell added, removed,
resized or moved. ``equiv`` failed on one register:

::

    fail registers: 1 of 12158 registers' next states differ from the synthesised netlist: u_core.u_ingest.s1_word[32]

``_037437_`` also feeds the hold multiplexer of ``s1_word[32]`` itself, so
the register held ``s1_type[0]`` instead of its own bit while no word was
taken. The pins cannot show it, since a held word keeps bits 23 and 33, and
the review of the change found the same fault (design review, E1).

X2: the second patch list
-------------------------

The second list leaves ``_037437_`` and the hold path on the register and
adds ``spare_31_inv_1`` for the complement, which two other readers of the
type take. ``equiv`` (6 of 6, 12,158 registers) and ``rtl`` (7 of 7) passed,
and ``frozen`` passed with these figures:

=================== =====
figure              value
=================== =====
``cells_added``     0
``cells_removed``   0
``cells_resized``   0
``cells_moved``     0
``nets_rerouted``   15
=================== =====

The change touched ten nets, and the router moved five neighbouring ones
while it cleared four first-pass shorts on Metal2 and Metal4. ``make
check-masks`` found eight masks changed (Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4, Metal5, each with its metal fill) and no other layer, in 8 s.

M3: mutants on the release 1.2 RTL
----------------------------------

The draw did not move: the 30 mutants over all modules and the 20 in control
logic are the same as in M1 and M2, line for line in ``mutants.csv``, and so
are the verdicts, with 25 of 30 and the five survivors 7, 12, 14, 17 and 25
(none in ``tsr_ingest``). Signoff 1.6d still runs each proof under
``prlimit --cpu=20``.

=== ============================================================ ============ ============
no. mutation                                                     M1 (1.1 RTL) M3 (1.2 RTL)
=== ============================================================ ============ ============
7   ``tsr_sched.v:519``, ``best_head`` of output 0 never reset   survivor     survivor
12  ``tsr_pbuf.v:136``, ``b_select`` load condition inverted     survivor     survivor
14  ``tsr_sram_256x32.v:38``, ``~we`` stuck at 1 (descriptors)   survivor     survivor
17  ``tsr_sram_512x64.v:38``, bank 0 ``we`` stuck at 0 in bank 1 survivor     survivor
25  ``tsr_psi_build.v:377``, ``byte10`` never reset              survivor     survivor
=== ============================================================ ============ ============

The five patches of ``tests/mutants`` touch none of the changed lines and
apply to the release 1.2 RTL as they stand. ``make mutant-pins`` on the release 1.2 RTL and bench
found all five equal at every output in all twelve runs (1,622,200 pin
changes), and ``make mutant-pins-test`` saw mutant 0 differ in the workload,
psi, sections and errors runs. M3 ran on the bench of commit bb2f954 (13
runs); the bench of the release has the reset sweep inside the resets run and
more cases in the errors run, and V3 judges the mutants with it.

S7: sign-off of X2
------------------

Every check that ended passed but ``design``:

::

    fail bench/runs: 13 runs (at most 12)

The bench had gained the ``errors`` run beside the twelve of release 1.1,
and sign-off takes twelve at most. The reset sweep now runs inside the
``resets`` run, after a chip reset, with all its checks, so the bench has
twelve runs again. Timing gave +0.2305 ns of setup (slow, functional, from
``s0_grant[3]`` to ``s1_word[0]``, a path that the router's neighbour moves
touched; +0.255 ns in V2) and +0.049 ns of hold (fast), power 97.16 mW and
IR drop 0.3455% and 0.248%. S7 was stopped while ``mutants``, ``goals`` and
``record`` were still running, so that V3 could start; M3 and V3 cover them.

V3: the release run
-------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
30a3821, with ``build/`` and ``HOME`` empty, took 75 minutes. It rebuilt
release 1.1 and matched the checksum, ran the change, and judged the result:

::

    ok base: the rebuilt release 1.1 DEF equals the release's (3b90590c...)
    PASS  frozen       11 of 11 items passed, 905 s
    PASS  equiv        6 of 6 items passed, 260 s
    PASS  rtl          7 of 7 items passed, 2972 s
    PASS  gatesim      24 of 24 items passed, 3066 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 3808 s
    SIGNOFF FAIL speke_tsr (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

``mutants`` failed because the release bars allow no open item: 25 of 30
over all modules (the same five survivors) and 17 of 20 in control logic.
Every project check passed: floorplan (placed and routed), clock report, hold
share, scan shift (16 of 16), four-state, signal layers and their test,
spare check and its test, pin-trace comparison and its test, and the mask
check (12 layers changed, all metal or via, in 7 s) and its test. The
changed DEF equals the working area's byte for byte
(sha256 894cdb70...). ``record`` passed against ``runs/signoff.csv``, so the
file was not renewed.

=============================== ============ ============
figure                          V2 (1.1)     V3 (1.2)
=============================== ============ ============
setup slack, slow, functional   +0.255 ns    +0.2305 ns
hold slack, fast                +0.050 ns    +0.049 ns
power, workload, typical        97.17 mW     97.16 mW
IR drop VDD / VSS               0.345/0.248% 0.3455/0.248%
core_clk insertion / skew, slow 2.346/0.288  2.346/0.288 ns
hold cell share                 1.19%        1.19%
cells added/removed/moved       (none)       0 / 0 / 0
nets rerouted                   (none)       15
=============================== ============ ============

The ``errors`` run passed at RTL and on both gate-level netlists (the
synthesis of the release 1.2 RTL and the changed layout's), from three random
starts and from all ones.

M4: the mutants' 'tool:' row tried again
----------------------------------------

``signoff run --only mutants -j 8`` on commit e493130 (release 1.2, 11
minutes) ended OPEN: 25 of 30 caught, mutant 29 proved equivalent, the five
survivors 7, 12, 14, 17 and 25 as in M3 and V3, and the control draw 17 of
20. The command is still signoff 1.6d: each proof command in
``mutants/proofs/proofN.log.cmd`` runs under ``prlimit --cpu=20``, and the
five survivors' proof logs are empty, so none is settled. The 'tool:' row in
``signoff/pending`` stays, with M4 named in it.
