Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it: pin and area counts against the floorplan, timing budgets
across the clock boundaries and corners, the clock and power plans, and the
design's own hazards. Each row is a fault that the case showed, with its fix
and the test or run that covers it. A second round took further cases from a
reading of the plan (rows S1 to S5), and the specification's own derivation
found rows D1 to D3.

Requirement C1 of release 1.2 (Speke-TSR specification, Changes after
release 1.1) was reviewed on its own against the specification, the model
and the patch plan, in three groups: ordinary operation, errors with resets
and scan, and timing. The review ran while the first patch list was tried in
the change stage. Rows E1 to E7 are its findings, and rows T1 to T6 the
cases that the ``errors`` run of the testbench covers.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A ``-divide_by 2`` byte clock is timed from rising edges. With 10 pF pads every output shows a false 2.6 ns hold miss, and hold repair then breaks the true setup at the receiver by about 1.1 ns.
     - high
     - ``outa_div`` and ``outb_div`` on the clock mask output with ``-edges {2 4 6}``, the port clocks from them, and the clock pins' input transition set.
     - output setup and hold at both corners in every placed run; the pin assertion of the testbench
   * - R2
     - Nine of sixteen chains end on ``core_clk`` pad registers. The last hop from a short input tree into the core tree misses hold by about 2 ns, or is untimed with asynchronous shift clocks.
     - high
     - One shift clock ``scan_clk`` on all ten clock pins; a hop into another domain's pad register passes a lockup latch.
     - shift hold at both corners; scan shift simulation of every chain
   * - R3
     - In shift the byte clock pads, driven from chain registers, miss a 16 ns output budget by 4.7 ns and meet no shift clock entry.
     - high
     - The clock mask holds each byte clock low while ``test_mode`` is 1.
     - sign-off ``sdc``, ``constrained`` and ``slack`` in shift
   * - R4
     - Draft limits had no shift port budgets, rounded uncertainties, 37.03 ns for ``ref_clk`` and no divider clock entry.
     - high
     - Locked limits carry exact figures and optional divider entries.
     - ``signoff validate``; the early sign-off run in CI in both modes
   * - R5
     - A soft reset or resync in mid-packet leaves a slot in no queue and not free. After 85 such events every packet is dropped.
     - high
     - Ingest returns the open slot on every abort, and a soft reset is done only after that.
     - testbench: 200 mid-packet aborts, then 85 free slots
   * - R6
     - Output A at 102% of its rate takes all 85 slots, and output B then drops.
     - medium
     - A slot quota per output (``QUOTA_A``, ``QUOTA_B``).
     - testbench: A overloaded while B drops nothing
   * - R7
     - Flows at exactly the output rate plus its PSI packets fill the buffer within about a second.
     - medium
     - The load includes the output's PSI packets, and ``status_alarm`` reports a load over 312,500 packets a second.
     - testbench: rate bound with PSI, at and above the bound
   * - R8
     - A count synchronized into a 2 Mbit/s input clock stamps packets 13.5 to 27 ticks early.
     - medium
     - The input toggles a flag with the last bit of byte 10, and the core stamps it from the same count copy as the departure.
     - testbench: PCR error at 80 Mbit/s and at 1 Mbit/s
   * - R9
     - A status pin that changes on the other core edge lands 6.8 ns short of the receiver's setup, while the timer passes it under the output multicycle.
     - medium
     - Status pad registers use the byte-phase enable.
     - testbench pin assertion on all 25 output pins
   * - R10
     - SRAMs clocked 0.5 ns early leave 0.1 ns of skew budget for the flops, and SRAM input hold is 1.05 to 1.38 ns at the slow corner.
     - medium
     - SRAMs 0.15 ns ahead of the mean flop arrival at the tree (0.09 to 0.19 ns once routed), hold cells on the SRAM inputs for the rest, and the lead derived from the skew budget in the specification (Floorplan, Clock tree budget).
     - clock arrival report per SRAM and flop group; hold-buffer area
   * - R11
     - 20 um halos around ten SRAMs failed global routing. With 40 um halos the four section macros fill the core width.
     - medium
     - 40 um halos, and the descriptor SRAM beside the scheduler.
     - global route without overflow
   * - R12
     - With ``core_clk`` in the middle of the south side, output B's 11 pads and an I/O pair do not fit in the east half.
     - low
     - Output B runs west from the south-east corner. With an I/O pair after at most six switching outputs, output B and its pairs take south sites 8 to 22, so ``core_clk`` sits at site 7, next to them.
     - floorplan check of pad sides and order
   * - R13
     - The output pads' Liberty limits (2.1 pF, 1.2 ns) lie below the 10 pF board load.
     - low
     - The pad pins are listed as macro pins held to their tables' range.
     - sign-off ``electrical``
   * - S1
     - One reassembly buffer per input and PMTs interleaved A1 B1 A2 B2: if the newer section takes the buffer only B completes, and if the older keeps it B never does. A PAT between PMT packets collides the same way.
     - high
     - The buffer is held by one PID until the section fails or has been rebuilt, and the first refused PID is served next (interface note, PSI rebuild).
     - testbench: interleaved PMTs and a PAT between PMT packets
   * - S2
     - Nothing clears the flow table after reset. At power-up about half the entries look valid, so phantom flows forward unconfigured PIDs, and both ways of about 128 sets look full. A mid-traffic reset that clears the SRAM control registers asynchronously can corrupt an entry.
     - high
     - The flow unit erases both ways after every reset before any input is ready. SRAM input registers have no asynchronous reset.
     - testbench: flows configured before ``rst_n`` do not forward after it; gate-level runs from random starts
   * - S3
     - Rebuilt sections have no version rule. A changed PID mapping gives a PMT with an unchanged version, which receivers skip.
     - high
     - Each region keeps a version and the CRC-32 of its content with the version field at 0. A different content increments the version.
     - testbench: a changed mapping changes the version
   * - S4
     - Configuration packets on two inputs at once reach one parser word by word, and a single context joins halves of different commands.
     - high
     - The parser keeps a position and the upper command word for each input, and executes only whole commands.
     - testbench: configuration from two inputs at once
   * - S5
     - A multi-packet section can be rewritten between its packets, so the receiver sees new bytes after old ones and a CRC error.
     - medium
     - Output sections fit one packet (128-byte regions), a region is never written while an output sends it, and a region being written is not ready for insertion.
     - testbench: a section that must not be overwritten while being sent, and the sections run, in which every rewrite of the one region on output B meets a packet boundary
   * - D1
     - The departure count is sampled at the grant, 29.5 cycles before the receiver takes byte 10, and the arrival stamp lags the input edge by about 2.5 cycles. Without correction every PCR is 7 ticks short.
     - medium
     - DEPART_OFFSET of 7 ticks in the residence (specification, tsr_out).
     - testbench: ``pcr_error_ticks`` within 2
   * - D2
     - A rebuilt PMT can be longer than its region, since the input section may hold 512 bytes.
     - medium
     - Such a section is not stored, the region keeps its last section, and ``status_alarm`` is set until ``CLEAR``.
     - testbench: a section too long for its region, both for an empty region and for one that holds a section and must still be sent
   * - D3
     - A packet that starts while the flow table is still being erased would be looked up against a half-erased table.
     - medium
     - No input is ready until the erase is done. Packets that start earlier are ignored whole.
     - testbench: an access in the first cycle after each reset, and configuration packets on all eight inputs that start during the erase
   * - E1
     - The first patch list moved the inverter ``_037437_`` on ``s1_word[32]``, whose output also feeds the register's own hold multiplexer. The register then holds ``s1_type[0]`` in the cycle after a flagged header: equal at the pins, but a different next state.
     - high
     - The inverter and the hold path stay on the register. A fourth spare (``spare_31_inv_1``) gives the complement to the two other readers.
     - sign-off ``equiv`` and ``rtl``, register by register (failed on the first list, passed on the second); all bench runs passed on both, so only the equivalence tells them apart
   * - E2
     - The patch plan said that hold only gains. Two readers of the complement now hang on a lightly loaded spare inverter instead of an inverter driving 460 um of wire, so their paths get shorter.
     - low
     - The plan gives the measured slack of the changed layout instead of the argument. A hold miss could be mended only with spare buffers.
     - sign-off ``slack`` in both modes at every corner on the changed layout (Speke-TSR metal-only change)
   * - E3
     - With a section's start dropped, its continuation packets are not always ignored: an earlier section of the same PID that is still open takes them.
     - low
     - The specification and the interface note say so. The joined section fails its CRC-32 or its length.
     - ``errors`` run: sections packed back to back, the flagged packet carrying one section's tail and the next one's start
   * - E4
     - A dropped last packet keeps the input's section buffer until the next start on its PID or the time-out, so a start on another PID of the input is refused once.
     - low
     - The specification and the interface note state it as the buffer rule's outcome.
     - ``errors`` run: a start on a second PMT PID while the section that lost its last packet is open
   * - E5
     - The model took a start on the open section's PID as open, so a lost last packet could not be tested, and cut, back-to-back and adaptation-only flagged packets were not in the run.
     - medium
     - The model follows the restart rule of the interface note. The run covers the four cases.
     - ``errors`` run, each case also seen to fail alone on the release 1.1 RTL
   * - E6
     - The choice of the ingest over the input ports was argued by gate count alone.
     - low
     - The patch plan gives slack and distance for both places: 8.6 to 9.9 ns and 31 to 131 um to the nearest cluster at the eight input ports, 2.66 ns and about 130 um at the ingest.
     - Speke-TSR metal-only change, Choice of spares
   * - E7
     - The hand-off sheet's form of an ECO keeps the frozen RTL in place and applies the change as a patch to a copy. The project keeps the changed RTL in place and rebuilds release 1.1 from a reverse patch.
     - medium
     - Kept as built, because the present RTL is what the chip now does and every check of the RTL (bench, coverage, mutants, ``rtl``) then judges it directly. The release 1.1 layout is rebuilt unchanged and held to its checksum, and the change is a script on its database, as the sheet asks.
     - ``make base-check``: the rebuilt release 1.1 DEF equals the release's
   * - T1
     - A flagged packet of each kind (data flow with and without payload, PCR, adaptation only, PAT, PMT, configuration, null, unknown PID) at full rate on all eight inputs.
     - high
     - Dropped whole in the ingest's first stage (C1).
     - ``errors`` run: outputs against the model, 376 cycles a packet, no other packet dropped, PCR error within 2 ticks
   * - T2
     - A section across packets that loses its first, a middle or its last packet.
     - high
     - The reassembly fails it, and the region keeps its last section.
     - ``errors`` run
   * - T3
     - A flagged packet during a soft reset of its input, and one on an input that resets itself.
     - medium
     - The input writes no packet while it is in soft reset, and ingest drops a flagged one after it.
     - ``errors`` run
   * - T4
     - A flagged packet as the first packet after ``rst_n`` and after a soft reset.
     - medium
     - The context is idle after either reset, so the packet is dropped like any other.
     - ``errors`` run
   * - T5
     - A flagged packet cut short, by a short packet or by lost sync, and a flagged configuration packet cut inside a command.
     - medium
     - The abort word keeps its type (the term needs bit 33 low), so the cut packet is dropped as before.
     - ``errors`` run; the ``aborts`` and ``input`` runs fail on an RTL copy without the ``~s1_word[33]`` term
   * - T6
     - Scan shift and test mode through the changed logic.
     - low
     - The spares are combinational between scan flops, and every scan input stays on its register.
     - ``make scan-sim`` on the changed layout; sign-off ``equiv`` with ``scan_en`` low
