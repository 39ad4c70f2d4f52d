Final report against sign-off on the SRAM read
==============================================

Runs T1 to T7 time one path of run G1's routed layout at the slow corner in
functional mode. It is the read of ``u_core/u_psi_build/u_ram/u_macro``
(``RM_IHPSG13_1P_512x32_c2_bm_bist``) through ``A_DOUT[18]`` into
``u_core/u_psi_build/u_ram/rdata[18]$_DFFE_PP_/D``, the worst SRAM read at
sign-off. The grade's record gives the flow's final report as -0.29 ns on an
SRAM read against sign-off's +0.169 ns, and we looked for the 0.46 ns
between them.

Report lines
------------

The flow's final report of G1 (``6_finish.rpt``) has a single worst slack of
-0.29 ns, and it belongs to the scan head bound of design review row G5. The
SRAM read follows it in the same report and meets::

  wns max -0.29
  Startpoint: in4_valid (input port clocked by in4_clk)
  Endpoint: u_core/u_flow/way_wdata[1]$_DFFE_PP_
                                   -0.29   slack (VIOLATED)
  Startpoint: u_core/u_psi_build/u_ram/u_macro
  Endpoint: u_core/u_psi_build/u_ram/rdata[18]$_DFFE_PP_
                                    0.18   slack (MET)
  finish critical path delay
  12.4446
  finish critical path slack
  -0.2929

The critical path delay is the arrival at that ``SCD`` pin. The report's two
setup violations (TNS -0.48 ns) are both bounds from an input pad to an
``SCD`` pin: ``in4_valid`` to ``u_flow/way_wdata[1]`` (-0.293 ns) and
``in3_valid`` to ``u_outa/sec_word[17]`` (-0.185 ns). Sign-off's setup report
for ``func/slow_1p08V_125C`` gives the same SRAM path::

  Startpoint: u_core/u_psi_build/u_ram/u_macro
  Endpoint: u_core/u_psi_build/u_ram/rdata[18]$_DFFE_PP_
                                        0.1690   slack (MET)

The gap on the SRAM read is therefore 0.014 ns. The 0.46 ns comes from
pairing the scan head's figure with the SRAM read's.

Sessions
--------

We replayed both set-ups on the path with ``report_checks -path_delay max
-fields {slew cap input_pins nets} -digits 3``. The flow's set-up is that of
its final report: both corners' libraries in one session, ``6_final.odb``,
``6_1_fill.sdc``, the platform's RC script and ``6_final.spef``, run in the
flow's timer. Sign-off's is its ``sta.tcl`` for ``func/slow_1p08V_125C``: its
five slow libraries, its ``layout/final.odb`` (written from the same DEF),
``constraints/func_125.sdc`` sourced with the tree built, and its own SPEF,
run in OpenROAD. T1 gives the final report's figures again (+0.183 and
-0.293 ns). We then swapped and scaled the parasitics. A scaled copy
differs from its source only in the SPEF's ``C_UNIT`` line.

.. list-table::
   :header-rows: 1

   * - run
     - set-up
     - parasitics
     - slack (ns)
   * - T1
     - flow's final report
     - flow's extraction (nominal)
     - +0.183
   * - T2
     - sign-off
     - sign-off's extraction (capacitance x 1.12)
     - +0.169
   * - T3
     - flow's final report
     - sign-off's extraction
     - +0.169
   * - T4
     - sign-off
     - flow's extraction
     - +0.184
   * - T5
     - flow's final report
     - flow's extraction, capacitance x 1.12
     - +0.163
   * - T6
     - sign-off
     - sign-off's extraction, capacitance x 1
     - +0.189
   * - T7
     - flow's final report with the corner scales below
     - a fresh extraction, byte for byte ``6_final.spef``
     - +0.163

T1 with the slow corner alone in the session also gave +0.183 ns.

Side by side
------------

The path as T1 and T2 report it. Sign-off's capacitances include its 1.12
scale. Times are in ns.

.. list-table::
   :header-rows: 1

   * - item
     - flow's final report (T1)
     - sign-off (T2)
   * - ``core_clk`` port net, launch (capture)
     - 1.864 pF, 2.143 (1.888)
     - 0.244 pF, no parasitics, 0.300 (0.221)
   * - clock at ``A_CLK``, launch
     - 4.453
     - 2.730
   * - ``A_CLK`` to ``A_DOUT[18]``, slow_1p08V_125C view
     - 6.745
     - 6.748
   * - net ``_000867_``
     - 7.3 fF, 40 ohm, wire 0.000
     - 8.1 fF, 94 ohm, wire 0.001
   * - ``rebuffer13634`` (``sg13g2_buf_2``)
     - 0.191
     - 0.197
   * - net ``net13531``
     - 29.5 fF, 112 ohm, wire 0.002
     - 32.6 fF, 256 ohm, wire 0.005
   * - ``remap13378`` (``sg13g2_nand2_1``)
     - 0.119
     - 0.124
   * - ``_053537_`` (``sg13g2_o21ai_1``), nets ``_018395_`` and ``_018396_``
     - 0.106, 2.6 and 4.3 fF
     - 0.107, 2.9 and 4.4 fF
   * - data after the macro, cells and wires
     - 0.418
     - 0.435
   * - clock at the read register's ``CLK``, capture
     - 4.064
     - 2.517
   * - launch minus capture clock, less CRPR
     - 0.389 - 0.335 = 0.054
     - 0.213 - 0.164 = 0.049
   * - setup uncertainty
     - 0.240
     - 0.240
   * - library setup time
     - 0.360
     - 0.361
   * - slack
     - +0.183
     - +0.169

Both set-ups agree on everything but the parasitics:

- The standard cells come from the platform's ``slow_1p08V_125C`` library in
  both. Both load the kit's ``RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C``
  view for this macro. Sign-off's 512x64 view is a run-time copy equal to the
  kit's.
- The I/O cells come from the platform's copy in the flow and from the kit's
  in sign-off. The kit's adds ``dont_use`` attributes and one table template,
  and the ``core_clk`` pad reads 0.138 against 0.137 ns.
- ``6_1_fill.sdc`` is the flow's own write of ``constraints/func_125.sdc``.
  Both have ``set_timing_derate -early 0.95 -late 1.05``, 0.24 ns of setup
  uncertainty on ``core_clk``, propagated clocks and no clock latency.
- The flow's session also holds the fast corner. The path is reported at the
  slow one, and a session with the slow corner alone gives the same slack.

Cause
-----

With the same parasitics the two set-ups agree within 0.001 ns (T1 and T4,
T2 and T3), so the whole 0.014 ns comes from the parasitics. It is made of
two items:

- The flow's final report reads its one nominal extraction (``C_UNIT 1 PF``)
  into both corners, while sign-off times the slow corner with 12% more
  capacitance (``C_UNIT 1.12 PF``, from the same rules file). Scaling the
  flow's extraction by 1.12 costs 0.020 ns (T1 to T5). Most of it is in the
  data after the macro (0.418 to 0.439 ns).
- The remaining extraction differences give back 0.006 ns (T5 against T3, and
  T1 against T6). Sign-off sets 20 ohm on each Via1 to Via4 cut, where the
  flow's database holds 2 ohm or less, so its nets carry about twice the
  resistance at nearly the same nominal capacitance (``net13531`` 29.1 fF
  against 29.5 fF). Its extraction also leaves the 62 pad nets without
  parasitics.

The ``core_clk`` pad net carries 1.62 pF of extracted capacitance in the flow,
as in row G5, and puts 1.8 ns more on the port. It lies on the common clock
path, so CRPR (0.335 against 0.164 ns) takes it out again.

The flow's final report
-----------------------

On this path the flow's figure is 0.014 ns optimistic, which matters little.
The cause is a real fault of the flow's final report, though, because its
slow corner is timed at nominal capacitance. Sign-off's worst path, the
ingest arbiter (``s0_grant[0]`` to ``s1_word[27]``), runs through a chain of
``sg13g2_buf_1`` and four cells that hold repair put in, and it is far more
sensitive to the capacitance:

.. list-table::
   :header-rows: 1

   * - endpoint
     - T1
     - T5 and T7
     - T3
     - sign-off (T2)
   * - ``u_ingest/s1_word[27]``, ingest arbiter
     - +0.370
     - +0.084
     - +0.124
     - +0.124
   * - ``u_psi_build/u_ram/rdata[18]``, SRAM read
     - +0.183
     - +0.163
     - +0.169
     - +0.169
   * - ``u_pbuf/u_bank1/rdata[32]``, SRAM read
     - +0.201
     - +0.184
     - not read
     - +0.199

The flow's final report thus puts its worst ``core_clk`` path on the SRAM
read (+0.183 ns). Its own extraction at sign-off's scale reads +0.084 ns on
the arbiter, and sign-off reads +0.124 ns there. The flow repairs from its own figures. At the tree
and after global routing these come from the platform's layer RC estimates,
which carry no corner scale either, so the repair also aims at nominal wires.
The final report itself repairs nothing, and G1 passes sign-off at
+0.124 ns.

Proposed fix
------------

A hook before the flow's final report (``PRE_FINAL_REPORT_TCL``) would make
its ``read_spef`` read one copy of the extraction per corner, with the
hand-off's scales (slow 1.12, fast 0.88). It is not applied. T7 replays the
final report's steps with it in a scratch session: the libraries by corner,
``6_1_fill.odb`` and its SDC, the platform's RC script, the hook and a fresh
extraction with the platform's rules. That extraction wrote a SPEF equal to
``6_final.spef`` byte for byte. Sign-off's setup figures below are from T2's
set-up, and its hold figures from its own slack tables of the slow and fast
corners.

.. list-table::
   :header-rows: 1

   * - figure
     - final report (T1)
     - with the corner scales (T7)
     - sign-off
   * - SRAM read, ``rdata[18]`` (ns)
     - +0.183
     - +0.163
     - +0.169
   * - worst ``core_clk`` setup (ns)
     - +0.183 (SRAM read)
     - +0.084 (arbiter)
     - +0.124 (arbiter)
   * - worst setup, scan head ``way_wdata[1]`` (ns)
     - -0.293
     - -0.735
     - +2.689
   * - setup TNS (ns)
     - -0.478
     - -1.670
     - 0
   * - failing setup endpoints
     - 2
     - 3 (adds ``in7_valid`` to ``u_sched/queues[6].head[5]``)
     - 0
   * - worst hold, ``outb_valid`` output at the slow corner (ns)
     - -1.055
     - -1.270
     - +0.153
   * - hold at the fast corner, ``u_psi_rx/u_ram0`` ``A_DIN[24]`` (ns)
     - +0.078
     - +0.058
     - +0.047

With the fix the flow's core_clk figures come within 0.040 ns of sign-off's,
on the pessimistic side. The scan head bounds and the output hold move further
from sign-off, because the flow annotates the pad nets and sign-off does not.

The fix is in the flow: ``flow/final_corners.tcl`` is the final report's
``PRE_FINAL_REPORT_TCL``, set on the finish stage's command line by
``flow/route.mk``. Run T8 is ``make finish`` on G1's routed database with it.
The routed DEF is byte for byte the same (sha256 264ca50a...), and the final
report reads as T7 predicted::

  tns max -1.67
  wns max -0.73

Not checked
-----------

- Repair from corner-scaled estimates was not tried, so we do not know how
  the layout or its sign-off slack would change.
- The output hold gap on ``outb_valid`` (-1.055 ns in the flow against
  +0.153 ns at sign-off) was not analysed. In the flow's set-up with
  sign-off's parasitics it reads +0.118 ns, so it also follows the
  parasitics, most likely the pad nets of row G5.
- Which pad net capacitance is right is still open, as in row G5.
- Other SRAM reads were compared only through the endpoint lists below
  0.2 ns. Hold at the fast corner with the 0.88 scale was read at the three
  worst endpoints of each group only.

The scripts and logs are in ``build/sram_read_timing`` and are not committed.
