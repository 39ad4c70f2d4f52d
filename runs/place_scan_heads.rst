Placement: scan chain heads and pad registers
=============================================

Runs P0, P1 and E1. P0 is the first placement of the full netlist, P1 the
placement after the fixes below, and E1 the first early sign-off run on the
globally placed DEF.

Failing paths
-------------

The flow's own report of P0 gave a worst slack of -7.79 ns (TNS -278.78 ns).
The two worst paths were these:

.. code-block:: text

   Startpoint: in5_valid (input port clocked by in5_clk)
   Endpoint: u_core/u_timebase/u_ref_reset/stage1$_DFF_PN0_ (clocked by ref_clk), at its SCD pin
   [WARNING STA-1010] clocks ref_clk and in5_clk have no common period in reach.
                                    -7.79   slack (VIOLATED)

   Startpoint: u_core/u_in2/u_write_sync/stage2[1]$_DFF_PP0_ (clocked by core_clk)
   Endpoint: u_core/u_ingest/s1_word[5]$_DFFE_PP0P_ (clocked by core_clk)
                                    14.60   data arrival time
                                    -6.71   slack (VIOLATED)

Diagnosis
---------

- The first path is a scan shift hop. In shift the in{k}_valid pads carry the
  scan inputs of the ref and core chains, and the liberty's SCD checks carry
  no condition on SCE, so holding scan_en low in functional mode does not
  remove them. The timer then paired in5_clk with ref_clk, which share no
  period, and the slack means nothing. In functional mode these paths are
  false, but the sign-off crossing rule wants every path between clocks
  bounded.
- The second path is not the FIFO crossing. It starts at the synchronized
  write pointer in core_clk and runs through the FIFO empty test, the ingest
  round-robin choice and the select of the 32-bit FIFO read mux, about 40
  cells with slews up to 1.8 ns before any timing repair. The crossing itself
  (FIFO entry word to s1_word, bounded at 8.51 ns) read -0.17 ns in the same
  run. The RTL change that registers the ingest choice before the FIFO pop
  took this path out.
- With the new netlist the scan stitch stopped with FLW-0935
  (``outa_data[0] is not driven by a scan flop``): the floorplan's timing
  repair had put an inverter pair between the pad register and its pad,
  because the output paths fail under ideal clocks.

Fix
---

- ``constraints/func.sdc`` bounds the paths from the in{k}_valid ports into
  SCD pins at 12.5 ns with ``set_max_delay -ignore_clock_latency`` and cuts
  their hold. A first version used ``set_false_path``; E1 then failed the
  early sign-off on eight crossings, among them ``in2_clk to ref_clk: no
  bound on the paths to u_core/u_timebase/count_gray[5]$_DFF_PN0_/SCD``. With the
  bound the early run gives SIGNOFF PARTIAL with every check passed.
- The flow's repair keeps the scan hops inside one clock domain, whose SCD
  hold checks stand in functional mode too. Our timing reports put every path
  into an SCD pin in a group of its own (scan_shift), so the functional
  figures leave them out.
- ``flow/floorplan.tcl`` holds the nets between the output pad registers and
  their pads, and the scan swap and stitch lift that hold only while they
  reconnect.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - P0
     - P1
   * - worst setup slack, all groups (ns)
     - -7.79
     - -1.16 (core_clk register to register)
   * - scan_shift group (ns)
     - -7.79
     - +3.10
   * - bounded crossings, worst (ns)
     - -0.17 (FIFO entry word to s1_word)
     - +1.41
   * - early sign-off
     - not run
     - FAIL (E1), then PARTIAL

P1 was timed with the kit's copy of the cell library. Its TNS and area were
not kept.

Placed timing of the current netlist
------------------------------------

The flow repairs setup only after the clock tree, so placed figures come
before any timing repair. On the 44,146-cell netlist the placed worst slack
of core_clk register-to-register paths is -1.59 ns (TNS of all groups
-157.9 ns, most of it output paths under ideal clocks). These path families
miss by more than 5% of the period at placement:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - placed slack (ns)
     - endpoints
   * - ``u_outb/next_byte[*]``
     - ``u_outb/pad_data[*]``
     - -1.59
     - 7
   * - ``u_sched/outputs[*].deadline[*]``
     - ``u_sched/outputs[*].best_stamp[*]``, ``best_deadline[*]``, ``best_head[*]``
     - -1.42
     - 54
   * - ``u_in3/read_bin[*]``
     - ``u_ingest/s1_word[*]``
     - -1.21
     - 5
   * - ``u_psi_build/target_region[*]``
     - ``u_psi_build/write_data[*]``
     - -1.03
     - 4
   * - ``u_cfg/input_reset[*]``
     - ``u_psi_rx/result_live``, ``result_valid``, ``result_ok``, ``offer_length[*]``
     - -0.96
     - 7

After the tree and repair all of them meet (runs C8 and C11). A setup repair
at placement alone, tried in a session of its own on the 44,402-cell netlist,
took the worst placed slack from -2.55 to -0.94 ns and left only output A's
``next_byte[*]`` to ``pad_data[*]`` paths failing (-0.94, -0.56 and
-0.51 ns). Not checked: routed and extracted timing, which may take back part
of the margin that the tree stage shows.
