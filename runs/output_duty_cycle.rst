Outputs at the duty-cycle and edge limits of core_clk
=====================================================

Runs B4 to B7 of the base and N10 of the 2K, from the release 3.0 RTL with 8
threads. The constraints now time ``core_clk`` at a high time of 45% to 55%
and at edges of up to 1.0 ns (integration notes, Duty cycle and edges). Each
layout was timed by ``signoff run --only slack`` under each configuration, in
a folder of its own. B7 and N10 are what the present files build.

The limits on the old flow (B4)
-------------------------------

With the new constraints and no other change, output hold missed at the slow
corner of the 125 MHz grade and passed at 8.51 ns by 0.067 ns:

::

    fail output_hold/func/slow_1p08V_125C: -0.16286 ns (at least 0), u_core/u_outa/pad_status[1]$_DFFE_PN0P_/Q to status_alarm; 13 of 23 endpoints miss, by 1.023 ns in all

Every miss was on output A. Its forwarded clock leaves through the clock
mask, a ``sg13g2_nor2b_1``, whose rising output reached the 16 mA pad with a
0.88 ns edge. The pad's rising delay grows by about 0.5 ns for each ns of
input edge, so ``outa_clk`` left its pad 5.04 ns after the mask:

::

     1   45.7110    0.8795    0.5682    8.1697 ^ u_core/u_outa/u_byte_clock/u_cell/Y (sg13g2_nor2b_1)
     2 10000.0000    3.7487    5.0364   13.2061 ^ u_pad_outa_clk/u_cell/pad (sg13g2_IOPadOut16mA)

Output setup had only +0.250 ns, at ``outb_valid``. Every pad register also
feeds core logic, and seven of them a scan input, so a register's net to its
pad could reach across the core (248 fF for ``outb_valid``), and its rising
edge came late:

::

     3  248.1597    0.7982    0.9416    4.0486 ^ u_core/u_outb/pad_valid$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     2 10000.0000    3.7487    4.9900    9.0386 ^ u_pad_outb_valid/u_cell/pad (sg13g2_IOPadOut16mA)

Swapping both masks to double strength in a timing session on B4 gave output
hold +0.173 ns but output setup -0.036 ns at ``outb_valid``. Both edges into
the output pads had to be sharpened.

Fixes
-----

- B5: before the tree, each pad register keeps its pad alone and drives its
  other loads through a ``sg13g2_buf_4`` beside it (all 23 registers had
  such loads), and both clock masks become ``sg13g2_nor2b_2``
  (``flow/cts_sinks.tcl``). The window at each output pad grew from 0.54 to
  0.80 ns to 1.06 to 1.11 ns, but the balance moved to setup: +0.840 ns,
  with hold at +0.058 ns.
- B6: the divider hangs from its port's branch buffer, a leaf stage ahead of
  the pad registers (``flow/cts_repair.tcl``). The forwarded edges leave
  about 0.15 ns earlier, which moved that much from output setup to output
  hold.
- B7: the setup edge term of the constraints went from 0.10 ns, read from the
  pad's tables, to the 0.08 ns that B6's timing gave. The change of the
  constraints ran synthesis and the whole layout again.

On B7 the forwarded edge leaves the mask with a 0.54 ns edge, and the pad
takes 4.79 ns:

::

     3  208.2748    0.1492    0.2356    6.8670 v outa_port_branch/X (sg13g2_buf_8)
     1   43.9410    0.5393    0.3643    7.6997 ^ u_core/u_outa/u_byte_clock/u_cell/Y (sg13g2_nor2b_2)
     2 10000.0000    3.7487    4.7921   12.4918 ^ u_pad_outa_clk/u_cell/pad (sg13g2_IOPadOut16mA)

Before and after
----------------

.. list-table:: Sign-off timing, slow corner unless named (ns)
   :header-rows: 1

   * - figure
     - B4
     - B5
     - B6
     - B7
   * - output hold, 8.0 ns
     - **-0.163**
     - +0.058
     - +0.213
     - +0.245
   * - output setup, 8.0 ns
     - +0.250
     - +0.840
     - +0.714
     - +0.675
   * - output hold, 8.51 ns
     - +0.067
     - not run
     - +0.443
     - +0.474
   * - output setup, 8.51 ns
     - +0.259
     - not run
     - +0.723
     - +0.684
   * - setup, every path, 8.0 ns
     - +0.088
     - +0.148
     - +0.178
     - +0.090
   * - hold, every path but the outputs, fast
     - +0.088
     - +0.070
     - +0.035
     - **-0.004**
   * - recovery of the core reset at a divider, 8.0 ns
     - +1.593
     - +0.535
     - +0.854
     - +0.301
   * - routed DEF sha256
     - 688fa388...
     - 372e760c...
     - abf1f9f7...
     - 1cdc10f1...

The divider's reset is released on a rising edge and taken on the next
falling one, so its recovery now has the shortest high time (3.6 ns) and
follows the reset tree's routing from run to run.

B7 under both configurations and N10 under the 2K's:

.. list-table:: Sign-off slack by mode and corner, B7 and N10 (ns)
   :header-rows: 1

   * - mode, corner
     - setup, 8.0 / 8.51 / 2K
     - hold, every path but the outputs
     - output setup, 8.0 / 8.51 / 2K
     - output hold, 8.0 / 8.51 / 2K
   * - func, slow
     - +0.090 / +0.585 / +0.253
     - +0.115 / +0.115 / +0.073
     - +0.675 / +0.684 / +0.667
     - +0.245 / +0.474 / +0.467
   * - func, typical
     - +2.067 / +2.281 / +2.950
     - +0.029 / +0.029 / +0.045
     - +0.684 / +0.693 / +0.684
     - +0.748 / +0.977 / +0.990
   * - func, fast
     - +2.569 / +2.783 / +3.166
     - **-0.004** / **-0.004** / +0.015
     - +0.654 / +0.663 / +0.649
     - +1.117 / +1.347 / +1.364
   * - shift, slow
     - +2.803 / +2.803 / +3.359
     - +0.115 / +0.115 / +0.073
     - +14.849 / +14.849 / +14.511
     - +5.670 / +5.670 / +5.899
   * - shift, typical
     - +2.882 / +2.882 / +3.107
     - +0.029 / +0.029 / +0.045
     - +17.867 / +17.867 / +17.613
     - +2.949 / +2.949 / +3.102
   * - shift, fast
     - +2.910 / +2.910 / +3.003
     - **-0.004** / **-0.004** / +0.015
     - +19.375 / +19.375 / +19.188
     - +1.629 / +1.629 / +1.753

N10's routed DEF has sha256 7521da3f.... The edge terms were measured on B6
and B7 with one corner loaded a session, and both gave the figures in the
integration notes to within 0.1 ps. They follow the pad's own edge, which the
extraction of the ``core_clk`` port net sets. The flow's own extraction of
B7 gives that net more capacitance than sign-off's, a 0.455 ns own falling
edge at the slow corner against 0.412 ns, and so terms of 0.295 ns for hold
and 0.094 ns for setup there. ``make edge-terms`` therefore reads a sign-off
run's layout and parasitics.

What failed or was not checked
------------------------------

- B7 misses hold at an SRAM input at the fast corner in both modes and
  configurations, by 0.004 ns on 2 endpoints
  (``u_pbuf/bank_addr[7]`` into ``banks.u_bank1`` ``A_ADDR[7]``). The tree
  stage estimated at least +0.150 ns there, and bank 1's clock came out
  0.03 ns after the mean flop arrival instead of ahead of it. This is the
  estimate error at SRAM inputs for which the hold margin is kept, 0.004 ns
  beyond it (floorplan note, Wire estimates and repair margins). The SRAM
  lead and the hold margin were not
  changed, and N10's thinnest hold is the same kind of endpoint (+0.015 ns,
  ``banks.u_bank1`` ``A_DIN[46]``). A control layout from B7's own placement
  with the tree stage's hooks as they were before B5 (routed DEF sha256
  2ad7566a...) held the SRAM inputs at +0.049 ns, with 11 of their 1,014
  endpoints under 0.1 ns against B7's 4, and missed output hold by 0.239 ns.
  B7's miss is one outlier of the tree, not a drift of the SRAM inputs.
- Only the sign-off checks ``slack`` (all layouts) and ``clocks`` (B7, both
  port skew and clock slew passed) and the early sign-off of B7's placement
  under both configurations were run. No whole sign-off, equivalence,
  DRC, LVS or power run was made on these layouts.
- The project's own checks on B7 passed: the placed design check in both
  modes, the routed floorplan check (starting utilization 51.4%), the layer
  check, the spare check (1,144 cells, none used), the clock report
  (``core_clk`` insertion 2.596 ns and skew 0.494 ns, the dividers 0.213 and
  0.378 ns ahead of the mean flop arrival at the slow corner, their pad
  registers 0.143 to 0.255 ns ahead), the hold area (3.88%)
  and the scan shift simulation (16 of 16 chains, each hop out of a pad
  register through its core tap). None was run on N10.
