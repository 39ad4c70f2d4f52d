Closure: register match, clock tree and the routed clock report
===============================================================

These runs took the layout of run S2 (commit fe03383) to the closing sign-off.
Each part gives what failed, its cause, the fix and the figures before and
after. Figures are at the slow corner (``slow_1p08V_125C``) unless a corner is
named.

Register match
--------------

Before: the sign-off ``rtl`` check failed in S1 and S2.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2333 s
           fail registers: 1 of 12151 registers' next states differ from the RTL: u_core.u_psi_rx.check_term_valid

Cause: ``rtl/tsr_psi_rx.v`` cleared ``check_term_valid`` at the start of a
section check, and later in the same clocked block always loaded it from
``check_word_valid``. The clear was dead code, and the check read it.

Fix: the dead assignment is gone (commit e41beca). The equivalence proof of
the frozen netlist of commit e73af4a against the changed RTL passed
(``make equiv`` with that netlist, verdict EQUIVALENT), and synthesis of the
changed RTL gave a byte-identical netlist, so no layout changed.

After: ``signoff run --only rtl`` on S2's layout with the changed RTL:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 259 s

The clock report on the routed layout
-------------------------------------

The clock arrival report and the hold-buffer share were measured on the clock
tree database with placement estimates. Both now read the final routed
database with its own extraction (``make final-parasitics``: the hand-off's
RC rules, capacitance scaled by 1.12, 1 and 0.88 for the slow, typical and
fast corners), one session a corner, and the report gives each SRAM, each
unit's flops, each output port's pad registers and byte clock divider, each
input domain and ``ref_clk``. On S2's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - tree database, estimates
     - routed, extracted
   * - core_clk skew over flops and SRAMs
     - 0.875 ns
     - 0.893 ns
   * - core_clk insertion
     - 2.888 ns
     - 2.798 ns
   * - hold cells
     - 1,000 (1.11%)
     - 1,248 (1.29%)

Core clock skew
---------------

Before (S2, routed): 0.893 ns against 0.6 ns. The latest flops were 164 of
the configuration, ingest and input 5 units at about 2.79 ns, against a mean
of 2.29 ns; the earliest sink was the SRAM ``u_psi_rx/u_ram0`` at 1.905 ns.

Cause. Every late flop hung below one tree cell, ``clkbuf_17_6_0``, a
``sg13g2_buf_1`` that the tree builder had put in to balance its branch. The
SRAM lead step had fed the clock buffer of ``u_psi_rx/u_ram1`` from that
cell's net, 300 um away, and the extra wire took the buffer's delay from about
0.1 ns to 0.5 ns (0.51 ns at the slow corner on the routed layout), for that
SRAM and the 164 flops alike. Leaf cluster size, the trunk's buffer distance
and clock gate stages played no part: the same groups' other flops sat at the
mean.

K1 (working tree on commit 6b0dde4). New branches take only nets of x8 and
x16 tree cells, and give up a source whose own loads they slow by more than
0.05 ns. Each SRAM's buffer was chosen, with its size, among the strong tree
nets within 600 um, for a lead of 0.3 ns. At the tree the spread of flops
and SRAMs fell to 0.446 ns; routed it was 0.665 ns, with insertion 2.506 ns:
the output port A branch (its pad registers and the status pad registers)
came out 0.36 ns ahead of the flop mean, the SRAMs 0.13 to 0.38 ns ahead,
and the flops other than the port registers spread over 0.41 ns (2.10 to
2.51 ns). Timing the branches showed why: the port branch reached its source
over 1 mm, and the placement estimates put that wire, the branch buffer and
its leaves 0.28 ns later than extraction did, against about 0.1 ns for the
rest of the tree.

A second try set the clock wire estimate to the upper layers' resistance
(``set_wire_rc -clock``). The tree and every arrival came out identical: the
router's estimator prices clock trunks by the layers on which they will be
routed, not by that setting. The change was dropped.

K2 (commit 55a3b0a). The port branches are fed, like the SRAMs, from strong
tree nets near them (within 1,000 um), ranked by the stages below the new
buffer as timed, and aim at the mean flop arrival; a source net with eight
loads is passed over, since the kit's fanout limit of 8 holds on clock nets.
The SRAM lead is 0.15 ns, and the tree builder's skew bound 0.15 ns (from
0.3 ns). A first K2 run without the fanout rule failed sign-off's
``electrical`` check on one tree net with nine loads; the run below has it.

.. code-block:: text

   ok   core_clk at slow_1p08V_125C: insertion 2.292 ns (limit 3.5), skew 0.311 ns over 9364 flops and 10 SRAMs (limit 0.6)
        SRAMs at slow_1p08V_125C: 1.981 to 2.080 ns, earliest 0.199 ns and latest 0.100 ns ahead of the mean flop arrival of 2.179 ns
        core_clk at typ_1p20V_25C: insertion 1.445 ns (limit 3.5), skew 0.198 ns over 9364 flops and 10 SRAMs (limit 0.6)
        core_clk at fast_1p32V_m40C: insertion 0.973 ns (limit 3.5), skew 0.132 ns over 9364 flops and 10 SRAMs (limit 0.6)
   ok   hold area: 1045 hold cells, 13784 um2 of 1246072 um2 standard-cell area, 1.11% (limit 8%)

Sign-off ``--only slack,electrical`` on K2's layout passed both (42 of 42 and
19 of 19): setup +0.150 ns (``u_core/u_ingest/s0_grant[0]`` to
``u_core/u_ingest/s1_word[21]``), hold +0.039 ns at the fast corner
(``u_core/u_flow/way_wdata[48]`` to the ``A_DIN[48]`` pin of
``u_core/u_flow/u_way1``). S2 had +0.212 ns and +0.019 ns.

The worst input domain is ``in2_clk`` at 0.206 ns (limit 0.5 ns), and
``ref_clk`` spreads over 0.042 ns.

Run S3: the first whole run on the rebalanced tree
---------------------------------------------------

S3 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit a3a8ea1 (K2's tree). It was stopped once these had ended, and its
folder was not kept beyond these lines of its log:

.. code-block:: text

   ERROR power        0 of 1 items passed, 648 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: 86311.3 ns ERROR outb pins changed 37584.415 ns after the byte clock rising edge
   ERROR ir           0 of 1 items passed, 648 s
   ERROR lvs          18 of 19 items passed, 955 s
           error run: magic exited with -11: Switching to BOX tool.
   FAIL  equiv        4 of 6 items passed, 982 s
           fail registers: 10 of 12159 registers' next states differ from the synthesised netlist: u_core.u_outb.pad_data[0], ...
           fail clocks: 1 of 12158 registers' clocks and edges differ from the synthesised netlist: u_core.u_outb.byte_clock_div

Lock, design, size, structure, placement, crossings, antenna, parasitics,
electrical, corners, slack, bench, coverage, grid, exceptions, constrained,
sdc, clocks and routing had passed.

Causes. The output port B branch hung from ``clknet_2_1_0__000883_``, a net of
the subtree behind a clock gate (``_000883_`` is the gate's ``GCLK``). That
net carries ``core_clk`` as well, and K2's source filter asked only for that,
so the port's pad registers and divider took the gate's enable: the
equivalence check and the gate-level workload, which power and IR drop need,
failed on it. K2's ``--only slack,electrical`` could not show it. The LVS
error was the run's own: it was started with ``HOME`` unset, and Magic
crashes at start-up without it (seen again alone: exit 139 without ``HOME``,
0 with an empty one). CI and the later runs start with an empty ``HOME``.

Fix (commit f79c273, run K3). A new branch's source must hang from the same
cell as the pins it replaces (the clock pad, a clock gate or the byte clock
mask), through buffers and inverters alone and with the same parity, and a
buffer's own branch is no longer among its sources.

.. code-block:: text

   ok   core_clk at slow_1p08V_125C: insertion 2.291 ns (limit 3.5), skew 0.309 ns over 9364 flops and 10 SRAMs (limit 0.6)
        SRAMs at slow_1p08V_125C: 1.982 to 2.083 ns, earliest 0.192 ns and latest 0.091 ns ahead of the mean flop arrival of 2.174 ns (aim 0.15)

``signoff run --only equiv,slack,electrical`` on K3's layout: equiv 6 of 6,
slack 42 of 42 (setup +0.226 ns, hold +0.031 ns), electrical 19 of 19.

Hold margin
-----------

The flow repairs hold to a margin of 0.1 ns (``HOLD_SLACK_MARGIN``) after the
tree and again after global routing, in both modes at the slow and fast
corners, on estimated wires. Sign-off, on extracted wires one corner at a
time, then measured +0.031 ns at the fast corner in S4 (K3's layout; +0.039 ns
in K2, +0.019 ns in S2), the worst path being an SRAM data input in each (in
S4 ``u_core/u_psi_rx/ram_data[13]`` to ``A_DIN[13]`` of ``u_ram0``). With the smaller SRAM lead the fast corner's SRAMs sit 0.04 to 0.08 ns
ahead of the flop mean, and hold cells make up the rest: 1,014 cells, 1.08%
of the cell area in S4. The margin was kept at 0.1 ns: about 0.07 ns of it
goes between the flow's estimates and sign-off's extraction.

Mutants
-------

Before (S2): the ``mutants`` check caught 24 of the 30 mutants drawn over
all modules (26 needed) and 16 of the 20 in control logic (14 needed). The
removal of the dead clear in the reassembly unit left the draw unchanged.

Attempt 1 (the earlier sessions' tests, S2's bench): 24 of 30. The six
survivors were ``u_sched.outputs[0].best_head`` and ``u_psi_build.byte10``
never reset (7 and 25), the condition of ``u_pbuf.b_select`` inverted (12),
the read registers of ``u_sched.u_desc`` and ``u_pbuf.u_bank1`` loading after
a write as well as after a read (14 and 17), and the input 5 reset bypass
held in reset (11).

Attempt 2 (commits 490c9a9 and 92c3d5f). The interface note now says what
the pins show in capture (``test_mode`` high, ``scan_en`` low): the reset
synchronizers are bypassed, ``rst_n`` resets every domain directly and the
first sync after reset comes two cycles earlier, and the byte clocks are held
low. The reference model follows it, and the ``testmode`` run enters capture
in mid-traffic, asserts ``rst_n`` there, releases it before a packet on all
eight inputs and requires every input, input 5 among them, to lock and
forward. That caught mutant 11: 25 of 30, control 16 of 20
(``signoff run --only lock,design,bench,coverage,mutants``; coverage 98.3% of
lines and 96.9% of branches).

Attempt 3 (same commits). The outputs count in every cycle: every run now
requires the data pins to be 0x00 while valid is low, the first sync after
each reset at a fixed number of core cycles after its domain leaves reset,
and, in test mode, the pins judged on the edges where the byte clocks would
rise. Each new check was seen to fail on a hand-mutated copy of the RTL (an
input held in reset in capture, no reset bypass, data left on the pins while
valid is low, a 12 ns core period). None of the five remaining survivors was
caught. All twelve runs were then simulated on each of the five mutated
netlists that the check builds, with every pin change logged: each log equals
the design's own. The five change nothing at the pins:

- ``best_head`` is loaded on the edge that sets ``best`` and read only while
  ``best`` is set; ``byte10`` is written in the PMT header state before it is
  read, and sections under 12 bytes fail earlier, in the reassembly unit.
- ``b_rd_bank`` changes only with a read, and output B's next read comes four
  cycles later, while the word is taken three cycles after its request, so a
  ``b_select`` that follows one cycle late still selects the right bank.
- On a write the SRAM leaves its output as the last read left it, so a read
  register that loads after a write takes the value it already holds.

Attempt 4 (runs M1 and M2). The configuration now gives ``patience = 10``
for a design of this size (about 47,600 cells with ten SRAMs), and the
check ran alone: ``signoff run signoff/speke_tsr.toml --only mutants -j 8
--out build/signoff-mut-p10`` (M1, 440 s), and once more from a scratch
copy of the configuration with ``patience = 30`` (M2, 572 s). The seed, the
RTL and the bench runs were left as they were. Both ended as before: 25 of
30 over all modules and 16 of 20 in control logic, with mutant 29 proved
equivalent and 92 in control logic too.

================ ======================= ======================= =================
Mutant           Before (S4, V1)         After (M1, M2)          Proof
================ ======================= ======================= =================
7 ``best_head``  survived                survived                stopped at 20 s
12 ``b_select``  survived                survived                stopped at 20 s
14 ``u_desc``    survived                survived                stopped at 20 s
17 ``u_bank1``   survived                survived                stopped at 20 s
25 ``byte10``    survived                survived                stopped at 20 s
================ ======================= ======================= =================

The command writes each proof's command line beside its log
(``mutants/proofs/proofN.log.cmd``). For all five it is the same in S4, V1,
M1 and M2: ``prlimit --cpu=20`` ahead of the proof, so each is stopped after
20 s of CPU time whatever the patience, and its log stays empty. No mutant was
settled, so none was replaced and no new mutant was drawn. Patience does not
reach this proof, which makes the open item a fault of the command.
``patience = 10`` stays in the configuration for the other tools.

The item stays open in ``signoff/pending`` at 25 of 30, with a reason that
starts with 'tool:'.

Pin-trace comparison
--------------------

The project's own check stands in for the five survivors. Each mutation is
a patch of its own in ``tests/mutants`` on a copy of the RTL, made in the
drawn instance only (mutant 17 by a parameter set at ``u_pbuf.u_bank1``
alone). ``make mutant-pins`` builds the design and the five copies, runs all
twelve bench runs of each with every output pin change logged
(``+pinlog``), and compares each mutant's log with the design's, run by run.
It fails on a difference, a run that does not end within 120 s, a missing or
empty log, a design run that does not end with BENCH PASS, or a patch that
does not apply. The simulator starts every register unknown, so a register
without its reset (7 and 25) would show as unknown pins if its value ever
reached them.

===================== =============================================== =====
Run                   Result                                          Time
===================== =============================================== =====
``mutant-pins``       5 equal in all 12 runs (1,228,394 pin changes)  95 s
``mutant-pins-test``  mutant 0 differs in workload, psi and sections  38 s
===================== =============================================== =====

In the workload run mutant 0 first differs at 221,543.815 ns, where
``outa_data`` reads 11001000 in the design and unknown in the mutant. Both
targets run in CI and in ``make signoff``.
