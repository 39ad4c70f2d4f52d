Integration notes
=================

Speke-TSR is a complete die: the pad ring, the seal ring and the core in one
layout, bonded into an 88-pin QFN that keeps the line card's footprint. These
notes give what the board and the package need, in the order of bring-up.
What the chip does at its pins is in the interface note (Speke-TSR interface),
and the pads with their package pins in *Pads and package pins*.

Supplies
--------

- Core supply VDD (1.2 V nominal, 1.08 V at the slow corner) enters through
  seven ``sg13g2_IOPadVdd``/``sg13g2_IOPadVss`` pairs, two on each side but
  the south, which has one.
- Pad supply IOVDD (3.3 V) enters through six
  ``sg13g2_IOPadIOVdd``/``sg13g2_IOPadIOVss`` pairs, with an I/O pair after at
  most six switching outputs along the ring.
- Every supply pin of the package must be connected. The core grid and the
  SRAM straps are fed only from the core supply pads, and the static drop
  target (3% per rail) counts on all seven pairs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - board requirement
   * - ``core_clk``
     - 117.5 MHz (8.51 ns)
     - edge rate near 0.2 ns at the pad, because the pad's rise and fall delays differ and the output window depends on them
   * - ``ref_clk``
     - 27 MHz
     - the studio reference that PCRs count in
   * - ``in0_clk`` .. ``in7_clk``
     - 1 to 80 MHz
     - may stop; a stopped input is held in reset and taken as absent

The four sources are asynchronous to each other. The forwarded byte clocks
``outa_clk`` and ``outb_clk`` are ``core_clk`` / 2 and need no board clock.

Board timing
------------

- Inputs are sampled on the rising edge of their own clock at the pin, with
  5.0 ns of setup and 1.0 ns of hold available to the board.
- Outputs change between 1.05 ns and 5.41 ns after the rising edge of their
  forwarded clock at the pin, for a receiver that needs 11.1 ns of setup and
  1.0 ns of hold, with up to 10 pF of load on each pin.

Bring-up
--------

1. Hold ``rst_n`` low for at least 4 ``core_clk`` cycles with all clocks
   running, ``test_mode`` = 0 and ``scan_en`` = 0.
2. After ``rst_n`` rises, the chip erases its flow table for 512 ``core_clk``
   cycles and starts sending null packets on both outputs.
3. Send configuration packets (PID 0x1FFE) on any input: registers first
   (quotas, PSI intervals, TSIDs, budgets), then the flows. ``status_cfg``
   reports a command that failed, and ``status_alarm`` a load over an
   output's rate bound.
4. ``status_lock`` rises once every input named in ``LOCK_MASK`` is aligned.

Test
----

Scan uses only functional pins. With ``test_mode`` = 1 the reset
synchronizers pass ``rst_n`` straight through and the byte clocks are held
low. With ``scan_en`` = 1 the tester shifts at 25 MHz, driving all ten clock
pins with one waveform. Chains start at ``in{k}_data`` (the chain of input
k's clock domain) and at ``in{k}_valid`` (``core_clk`` and ``ref_clk``
chains), and end at ``outa_data[7:0]`` and ``outb_data[7:0]``. The chain list
of a build is ``build/flow/scan_chains.txt``.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes into
``build/handoff/``. They all come from one routed database, given as
``HANDOFF_DB`` (by default the flow's own ``6_final.odb``), and the GDS is the
sealed and filled one that the GDS step wrote beside it.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``speke_tsr.gds``
     - layout with seal ring and metal fill
   * - ``speke_tsr.lef``
     - abstract of the die, with the 62 signal pins on their bond pads, the
       supplies ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``, and every routing
       layer blocked elsewhere
   * - ``speke_tsr.v``
     - netlist
   * - ``speke_tsr.pg.v``
     - netlist with supply connections
   * - ``speke_tsr_slow_1p08V_125C.lib``, ``speke_tsr_typ_1p20V_25C.lib``, ``speke_tsr_fast_1p32V_m40C.lib``
     - timing model of the die at each corner
   * - ``speke_tsr_slow_1p08V_125C.spef``, ``speke_tsr_typ_1p20V_25C.spef``, ``speke_tsr_fast_1p32V_m40C.spef``
     - parasitics at each corner
   * - ``speke_tsr_func.sdc``
     - functional mode, a copy of ``constraints/func.sdc``
   * - ``speke_tsr_shift.sdc``
     - scan shift mode, a copy of ``constraints/shift.sdc``
   * - ``README``
     - the list of these files and the database that they came from

- Each timing model is written in a session with its own corner alone, from
  the functional constraints without their ``set_driving_cell`` lines. A model
  would otherwise count the driving cell into every arc, and with several
  corners loaded every model takes the slow corner's clock-to-output delays.
- The fast corner uses the kit's SRAM views at -55 C, since the kit has none
  at -40 C.
- The parasitics come from one extraction with the platform's rules. The slow
  corner takes the capacitance 12% higher and the fast corner 12% lower, as
  the sign-off timing does.
- The models have no arc to ``outa_clk`` and ``outb_clk``, because the timer
  treats the forwarded byte clocks as generated clocks, not as data. The
  window of the outputs against these clocks is given under Board timing.
  ``scan_en`` and ``test_mode`` have no arc either, since the functional mode
  holds them by case analysis.
- The target fails when a file is missing or empty, when a netlist does not
  link, when an SDC or SPEF file does not read onto the netlist, or when the
  LEF or a Liberty file does not read back in a fresh session with the
  netlist's ports (and each model with its corner's voltage).
