Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it: pin and area counts against the floorplan, timing budgets
across the clock boundaries and corners, the clock and power plans, and the
design's own hazards. Each row is a fault that the case showed, with its fix
and the test or run that covers it. A second round took further cases from a
reading of the plan (rows S1 to S5), and the specification's own derivation
found rows S6 to S8.

Requirement C1 of release 1.2 (Speke-TSR specification, Changes after
release 1.1) was reviewed on its own against the specification, the model
and the patch plan, in three groups: ordinary operation, errors with resets
and scan, and timing. The review ran while the first patch list was tried in
the change stage. Rows E1 to E7 are its findings, and rows T1 to T6 the
cases that the ``errors`` run of the testbench covers.

The 125 MHz grade's class table and fix plan (Speke-TSR 125 MHz grade, Path
classes and Causes and fixes) were reviewed against the specification and the
testbench in three groups: ordinary operation, resets with scan and mode
changes, and timing with area. We read the sign-off timing reports of run G1
under both configurations, ran the testbench at 8.0 ns under the grade's
configuration, and timed run G1's routed layout in sessions of our own. Rows
G1 to G10 are its findings.

Release 2.1's power table and fix plan (Power recovery at 125 MHz, Where the
power goes and Fix plan) were reviewed against the requirements, the
specification, the interface note and the RTL of every unit that the plan
touches, before any RTL change. The review read run E0's instance table and
activity, and the first cut of the plan. Rows P1 to P18 are its findings.

The Speke-TSR-2K plan (Speke-TSR specification, Speke-TSR-2K) was reviewed
against the requirements, the specification, the interface note, the RTL, the
draft limits and the kit's views of the 1024x64 and 256x48 macros. The cases
covered ordinary operation, limits, errors, resets and mode changes, and the
budgets. The macro and die areas, the 10-bit buffer addresses (at most 1,019),
the 8-bit slot fields and the 33-bit descriptor in the 256x48 were found
consistent. The 2K's limits equal the base's apart from the cell ceiling, the
capacity goals and the die area goal, which waits for the trial's outline. Rows D1 to D4 are its findings, and their last
column gives the runs of the 2K's first full pass that cover them (runs N2,
N3 and S1 in the run record Speke-TSR-2K: trial and first full pass).

The configuration parser's change for release 3.0 (interface note,
Configuration) was reviewed before any RTL was written, against the
interface note, the specification and the RTL of the parser, the ingest, the
flow table and the input FIFO. The cases were eight inputs' commands
completing in the same cycle, a FLOW_WRITE to a set that a lookup reads in
the same cycle, a refused third write in the middle of the flood, a soft
reset of one input in the middle of a configuration packet (from another
input and from its own), the first command after reset, and a NOP, a
REG_WRITE, a short packet and a write with a delete of one flow from two
inputs while another command executes. A unit model of the ingest, the flow
table and the parser, with all eight inputs sending FLOW_WRITE packets back
to back at both core periods, checked the arithmetic. Rows F1 to F8 are its
findings.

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
   * - S6
     - The departure count is sampled at the grant, 29.5 cycles before the receiver takes byte 10, and the arrival stamp lags the input edge by about 2.5 cycles. Without correction every PCR is 7 ticks short.
     - medium
     - DEPART_OFFSET of 7 ticks in the residence (specification, tsr_out).
     - testbench: ``pcr_error_ticks`` within 2
   * - S7
     - A rebuilt PMT can be longer than its region, since the input section may hold 512 bytes.
     - medium
     - Such a section is not stored, the region keeps its last section, and ``status_alarm`` is set until ``CLEAR``.
     - testbench: a section too long for its region, both for an empty region and for one that holds a section and must still be sent
   * - S8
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
   * - G1
     - The plan has one layout signed off under both configurations, but on run G1 only sign-off timing has run: 8 of 8 checks at 8.0 ns (setup +0.124 ns, hold +0.047 ns) and at 8.51 ns (setup +0.619 ns, the same hold), beside the RTL testbench at 8.0 ns. Equivalence, the gate-level testbench, the scan shift and four-state simulations, the floorplan check, DRC, LVS, antennas, power and IR drop have not run on it. The 117.5 MHz configuration now names run G1's layout and no longer carries release 1.2's frozen table, so that part would move from its metal-only layout to a new one.
     - high
     - The grade counts as done only after a whole sign-off run under each configuration and the project's own checks on run G1's layout. The plan states that the 117.5 MHz part moves to that layout.
     - whole sign-off runs W1 under both configurations (SIGNOFF OPEN on ``mutants`` alone, 28 checks passed each) and every own check of ``make signoff`` on G1's layout, ``make scan-sim`` and ``make xcheck`` at both periods among them
   * - G2
     - The worst setup path at 8.0 ns (``s0_grant[0]`` to ``s1_word[27]``, +0.124 ns in sign-off timing of run G1) carries four hold cells behind the select (``hold14609``, ``hold14610``, ``hold14611``, ``hold15749``, about 2.2 ns). They serve shift mode, where ``scan_clk`` times the FIFO words of the input trees (arrivals 1.0 to 1.5 ns) into ``s1_word`` on the core tree (about 2.4 ns). Hold at that pin is +0.319 ns at the fast corner in shift and +1.097 ns in functional mode. The FIFO word crossing into the same register carries about 2.0 ns of such cells too. The class table gives the depth of the select as the cause.
     - medium
     - No RTL change. The shift hold of ``s1_word`` is repaired on the input side of the select (the FIFO word outputs of each input port), which can return up to about 2 ns to the arbiter path. The run record names the cause.
     - sign-off ``slack`` of the grade's layout in both modes at every corner (W1, passed); the repair was not moved in release 2.0
   * - G3
     - SRAM reads keep +0.169 ns at 8.0 ns (``u_psi_build/u_ram``, ``A_DOUT[18]``, 6.75 ns clock to output, a buffer and two gates of the read register's enable), and SRAM input hold is +0.047 ns at the fast corner (``u_psi_rx/u_ram0``, ``A_DIN[24]``), both in sign-off timing of run G1. The 15 worst hold endpoints at the fast corner are SRAM inputs or scan hops within 0.083 ns. Both figures hang on the SRAM lead (0.09 to 0.21 ns in run G1) in opposite directions, so a longer lead cannot buy read margin.
     - low
     - None needed for sign-off, since both pass at both periods. The hold side can be widened cheaply with a hold margin on SRAM input pins, because their setup is over +3 ns and hold cells take 1.38% of the standard-cell area against 8%.
     - sign-off ``slack`` at both corners under both configurations; clock arrival report per SRAM and flop group
   * - G4
     - The class table misfiles or leaves out classes that can bind at 8.0 ns. The FIFO word crossing (``u_in5`` ``entry_word[28]`` to ``s1_word[28]``, +1.405 ns under the 8.0 ns bound in sign-off timing of run G1) falls under the ingest rule, which is matched first, so the row of crossings and ``rst_n`` bounds (over +3.0 ns) is not the crossings' figure. The table holds setup alone, with no row for hold (SRAM inputs at +0.047 ns, outputs at +0.153 ns, row G7), shift mode or reset recovery (+1.684 ns from ``u_core_reset/stage2`` to ``content_crc[3][6]``).
     - low
     - The crossing rule is now matched before the unit rules (crossings +1.405 ns on G1), and the run record gives hold and shift from the sign-off reports beside the setup classes.
     - sign-off ``slack`` in every path group and both modes
   * - G5
     - Read with the flow's own parasitics, run G1's scan head bound fails by 0.293 ns (``in4_valid`` to the ``SCD`` pin of ``u_flow/way_wdata[1]``), and with sign-off's parasitics it passes by 2.688 ns. The gap comes from the 62 signal pad nets. The flow's extraction puts 1.62 pF on each, 1.52 pF of it at the I/O cell's pad pin, so the input pad takes 2.39 ns instead of 0.90 ns, while sign-off's extraction leaves these nets unannotated (its warning of 62 nets without parasitics). The run record puts the gap down to the flow's single multi-corner session.
     - low
     - The run record now gives this cause. No function depends on it, because functional mode never selects the scan input (``scan_en`` low) and the data and clock pins of each input see the same pad net. Which capacitance is right was not settled, and the README lists it as open.
     - not settled
   * - G6
     - At 8.0 ns the one-period ``set_max_delay`` bounds on ``rst_n`` and the crossings shrink with the core period. That is the right bound for the FIFO words, which must settle before the synchronized pointer shows them, and only tighter than needed into the 12.5 ns input clocks. The scan head bound (12.5 ns), the output multicycles and the clock pins' input transition keep their meaning. The clock tree repair script (``flow/cts_repair.tcl``) still tells the falling-edge dividers from the other ``core_clk`` sinks by an arrival above 8.51 / 2 ns.
     - low
     - None needed in the constraints. The script now takes half of the constraints' ``core_clk`` period. The tree stage ran again with it and the routed DEF came out byte for byte the same.
     - sign-off ``sdc``, ``constrained`` and ``exceptions`` of run G1 under both configurations (passed); clock arrival report
   * - G7
     - The specification puts the output change point half a core period after the forwarded edge and derives 2.95 ns of hold margin at 8.0 ns before skew and pad OCV. At the slow corner the forwarded clock also passes the slower falling edge of the ``core_clk`` pad (0.82 ns against 0.12 ns rising), the divider and the mask gate (1.64 ns) and the output pad's rise into 10 pF (4.85 ns against 3.86 ns falling). Sign-off timing of run G1 gives output hold of +0.153 ns at 8.0 ns (``outb_valid``) and +0.408 ns at 8.51 ns, and output setup of +1.077 ns and +1.111 ns (``status_lock``). The grade loses half of the 0.51 ns period step on hold, and the class table shows no output hold.
     - medium
     - No RTL change. The pad registers' leaf of each output port branch is clocked about 0.4 ns later against the divider, which would leave roughly 0.55 ns of hold and 0.68 ns of setup at the slow corner (an estimate from these paths). The specification's derivation names the clock path terms.
     - sign-off output hold and setup at every corner under both configurations (W1, passed); the leaf delay was not added in release 2.0
   * - G8
     - The integration notes (Clocks, Board timing, Reset) and the README's target table still give the 117.5 MHz figures alone: 17.02 ns, 11.1 ns, the 1.05 to 5.41 ns window, 0.5106 ns and 34 ns. A board designed for the grade from them would count on 0.29 ns of data window that the chip does not give (5.12 ns at 8.0 ns). The testbench's pin assertion also checks 1.05 to 5.41 ns, but in simulation the pins change exactly 4.0 ns after the byte clock edge, so it still proves the byte phase that the output multicycle rests on.
     - medium
     - The integration notes and the README give both grades, as the specification and the interface note now do. The testbench needs no change, and the 5.12 ns end is left to sign-off output setup.
     - the README and the integration notes give both grades; sign-off output setup at 8.0 ns (W1, +1.077 ns)
   * - G9
     - Ordinary operation at 8.0 ns keeps every latency in core cycles. The testbench under the grade's configuration passed all 12 runs: 376 cycles a packet, no drops, and a PCR error of 0.93 ticks in the workload and at most 1.07 ticks (``errors`` run) against 2, with DEPART_OFFSET at 7 ticks for a true 6.91. The release 1.2 record gives 1.45 ticks at 8.51 ns. The alarm stays at 312,500 packets a second in the RTL and the model while the grade carries 332,447, and the section time-out of 2^21 core cycles falls to 16.8 ms.
     - low
     - None needed. The alarm bound and the time-out are stated for both grades in the interface note.
     - testbench at 8.0 ns and 8.51 ns, each twelve runs in W1 (passed)
   * - G10
     - Resets, scan and test mode at 8.0 ns. The minimum ``rst_n`` of 4 core cycles is 32 ns, and the testbench applies exactly 4 cycles of its own period. The ``resets`` run with its sweep of release times, the ``testmode`` run and the ``errors`` run passed at 8.0 ns. Shift keeps 40 ns with unchanged constraints and passed timing on run G1 at every corner, but its chains have not been simulated. The synchronizers keep two stages with 0.51 ns less resolution time, and no failure rate was computed. On run G1 at the slow corner, read with sign-off's parasitics, ``core_clk`` arrives 2.23 to 2.58 ns after the pad (3.5 ns allowed) with 0.34 ns of skew (0.6 ns), input domains spread 0.06 to 0.19 ns (0.5 ns), hold cells are 1.38% of the standard-cell area (8%), and utilization grows from 52.0% at the start to 55.4% after repair.
     - low
     - None needed. The clock and hold area figures come from one session of the project's scripts at the slow corner, not from the make targets, which also time the typical and fast corners.
     - testbench ``resets``, ``testmode`` and ``errors`` runs at 8.0 ns (passed); ``make scan-sim``, ``make clock-report`` and ``make hold-area`` on G1 in W1 (passed: insertion 2.497 ns, skew 0.344 ns, hold cells 1.38%)
   * - P1
     - The plan counted 9,230 ungated enable flops at 5.3 uW for 33.87 mW, which is more than all flops draw (43.4 mW). Run E0 has 6,810 such flops, 5.2 to 5.4 uW each in ``core_clk`` and 4.1 to 4.4 uW in the input domains.
     - low
     - The plan gives 6,810.
     - re-sum of E0's ``power/instances.tsv`` (done)
   * - P2
     - The saving per gated flop used 0.7 uW for a gated flop and 1.1 uW of leaf share. The 1,984 scheduler flops behind gates draw 0.01 uW each, a gated flop whose data toggles still draws power (1.38 uW for the FIFO words at 0.35% duty), and the leaf share is 1.63 uW per ungated sink.
     - low
     - The plan uses (5.3 + 1.6)(1 - d) uW, less the data's toggling, and 1.7 uW for each gate.
     - power breakdown of run E2 (done): gated scheduler flops 0.01 uW each, leaf and wire power of the clock network down from 22.77 to 14.89 mW
   * - P3
     - F4's read registers were counted again inside F1, F2 and F7, and F1 to F3 took whole units' totals. Counted over banks of eight or more with few write conditions, group A is 18.2 mW of flop power (23.9 mW with leaves).
     - medium
     - The plan's table is the recount.
     - sign-off power of run E1 (done): core 47.29 mW from 69.34, against 18.2 mW of flop power in the plan
   * - P4
     - Keeping each bank's own enable under a wider gate is sound but keeps a hold mux on every gated flop (about 57,000 um2 for 3,500 flops) and makes every gate enable serve power alone, so a stuck-at-1 changes no pin. The mutants item is already at 25 of 30 against 26.
     - fault
     - Exact gating, as in the scheduler: the enable is release 2.0's load condition and the bank has no inner enable.
     - pins-vs-2.0 at both periods and gates-vs-2.0 (passed); sign-off ``mutants`` on the new RTL (run M5: 23 of 30, listed, every survivor equal at the pins)
   * - P5
     - F4 touches the binding SRAM read class (+0.169 ns in run G1), whose clock lead also sets SRAM input hold (+0.047 ns).
     - risk
     - F4 is deferred.
     - not needed while F4 is deferred
   * - P6
     - The plan had no timing class for gate enables. A latch-based gate's enable is checked at the gate's own clock, which arrives some stages before its flops'.
     - fault
     - ``make path-classes`` has a class ending on the gates' ``GATE`` pins.
     - the clock gate enable class of ``make path-classes`` with sign-off parasitics on run E4 (+0.916 ns worst) and on the release layout E5 (+1.365 ns); sign-off ``slack`` in W2 and in the release run V5 (passed)
   * - P7
     - Moving about 3,500 flops behind 150 to 250 gates can raise ``core_clk`` skew (0.344 ns of 0.6 in run G1), and every gate output needs buffers for the fanout limit of 8.
     - risk
     - None before the layout.
     - sign-off ``clocks`` failed shift port skew on E1 (1.41 ns against 1.2), fixed by delay cells at the shallow trees' roots; on E4 ``clocks`` and ``electrical`` pass and the clock report gives skew 0.385 ns and insertion 2.778 ns; on the release layout E5 in V5 they pass again, with skew 0.487 ns, insertion 2.403 ns and shift port skew 0.621 ns
   * - P8
     - The rule of eight flops admits the output pad registers (``pad_data``, eight flops on ``byte_phase``), whose clock arrival sets the output window.
     - fault
     - Pad registers and the byte clock divider are left ungated by name.
     - output setup and hold in sign-off ``slack`` on E4 in W2 and on E5 in V5 (passed; +1.052 ns and +0.269 ns at 125 MHz in V5)
   * - P9
     - SRAM input registers (``way_wdata``, ``ram_data``) have no reset, hold the worst hold endpoints, and the flow table's erase is not covered by ``~rst_n``.
     - risk
     - SRAM input registers stay ungated.
     - sign-off hold at the fast corner on E4 (+0.041 ns) and on E5 (+0.063 ns, V5), and ``gatesim`` in W2 and V5
   * - P10
     - Registers written by soft resets and erase (``do_reset``, ``reset_any``, ``reset_return``, ``input_reset``) need every such term in their enable.
     - risk
     - They stay ungated unless every term is in the enable.
     - testbench ``resets`` and ``aborts`` runs and pins-vs-2.0 at both periods (passed)
   * - P11
     - The gates' reset term must come from each unit's synchronized reset, and a register without reset loads while its gate is held open in reset.
     - note
     - Each gate takes the unit's own ``rst_n``. F4, the only bank without reset, is deferred.
     - four-state check at both periods (``make xcheck``, passed on every unit's change)
   * - P12
     - In shift each gate is opened by ``scan_en``, and chains hop between free and gated branches, which needs shift-mode hold repair.
     - risk
     - None before the layout.
     - ``make scan-sim`` on E4 and on E5 in V5 (16 of 16), shift-mode hold in sign-off ``slack`` (E3 missed by 0.003 ns, E4 and E5 passed), the clock report's scan enable rule (passed)
   * - P13
     - Banks with several write sources or multi-cycle updates (``crc``, ``timer_start``, ``check_crc``, the rate sums, the divider) must keep the whole OR and release 2.0's priority, and several registers reset to non-zero values.
     - risk
     - Multi-source banks are gated only with the exact OR, and reset values stay.
     - pins-vs-2.0 at both periods and gates-vs-2.0 (passed); ``gatesim`` in W2 and V5
   * - P14
     - The plan left out the clock tree above the leaves (7.42 mW in ``core_clk``, which gating does not reach), the spare flops (0.92 mW), the packet buffer's address and data reloads (0.59 mW of the SRAMs' 0.60 mW) and repair's upsized cells (about 1.8 mW).
     - low
     - The table lists them with their figures, and they are not pursued in release 2.1.
     - the power breakdown of run E0 (done)
   * - P15
     - The command's SRAM figure undercounts by 3.8 (2.26 mW by counts and Liberty energies against 0.60 mW), so an SRAM saving would barely move the goal.
     - note
     - No SRAM enable change is planned, and SRAM figures by counts are marked as estimates.
     - the breakdown's SRAM table of E0 and E2 (the counts are equal)
   * - P16
     - The workload writes the gated banks rarely (3 sections taken, 14 commands, ``u_psi_rx/u_ram1`` never enabled), so a missing enable term may pass the testbench.
     - risk
     - Each enable is read against release 2.0's code line by line, and the terms that the bench does not reach are listed.
     - gates-vs-2.0, which proves every gated unit equal to release 2.0's in every register and output (passed); pins-vs-2.0; sign-off ``equiv`` and ``coverage`` in W2 and V5
   * - P17
     - In F5, ``header`` and ``stamp`` are per input, ``s1_word`` is the binding setup endpoint (+0.124 ns), and ``stamp[k]`` must load exactly on ``stamp_due[k]`` to keep input edge to arrival stamp.
     - note
     - ``s1_word`` stays ungated, and ``stamp[k]`` is gated on ``stamp_due[k]`` alone.
     - pins-vs-2.0 (passed; its test sees a one-cycle stamp shift); sign-off ``slack`` on E4 (ingest arbiter +0.301 ns in the class table) and on E5 in V5 (passed)
   * - P18
     - The run name P0 was already taken by a placement run.
     - note
     - The baseline is run E0.
     - done
   * - D1
     - The testbench may have twelve runs at most, and the base's twelve take about 37 s. Separate runs for flows, capacity and the rate sum give 15 runs in the 2K and 13 in the base, so the design check fails at all three levels. A run that forwards a packet on each of 2,048 flows also needs at least 4.8 ms of traffic, about nine workload runs.
     - high
     - The capacity cases join the ``config``, ``quota`` and ``rate`` runs. Flows are counted by successful writes, each set's fullness is shown by a refused third write, and a sample of the flows forwards packets. All runs of one part stay under 40 s together, timed run by run first.
     - sign-off ``design`` and ``bench`` under all three configurations (passed, bench 24 of 24 in each; the twelve runs take 44.7 s in the base and 53 s in the 2K at 8.51 ns, over the 40 s aim, which stays open)
   * - D2
     - The first 1024x64 budget left out the 5% OCV. Derated, the read takes 7.63 to 7.78 ns and leaves 0.11 to 0.26 ns at 8.51 ns before clock slew. The base's read path carries 0.435 ns after the macro (a buffer and the read register's enable mux), so the 2K's read would miss by 0.17 to 0.32 ns, and no split in the RTL can help it.
     - high
     - A bare read register at the macro's pins, loaded through a clock gate, and the SRAM clock lead as far as SRAM input hold allows. A trial placement with OCV and the tree's estimated skew must show the read at +0.1 ns or better before the floorplan is fixed, or else each 1024x64 becomes two 512x64 (16 SRAMs), decided before the layout (specification, Read budget of the 1024x64).
     - the SRAM read class of ``make path-classes`` on the trial placement of the first synthesis (N2: +0.149 ns on the tree, so the floorplan was fixed; N3: -0.017 ns on the tree); sign-off setup at the slow corner (S1: +0.022 ns, passed)
   * - D3
     - The scheduler sends the earliest head at every boundary and budgets only order the queues, so no traffic fills the buffer to 170. The reset quotas (42 and 43) cap the chip at 85, and an output that always transmits leaves at most 169 packets with no byte sent. A capacity run built on a deliberate refusal also contradicted the goal of a run that loses nothing.
     - medium
     - In the ``quota`` run, output A's data is held back by PSI due at every boundary (``PSI_INTERVAL_A`` = 1, ``QUOTA_A`` = 170) while the inputs fill the buffer. The 171st data packet is dropped as the model says, then PSI is turned off and all 170 leave in order. FIGURE ``slots`` counts packets with no byte sent, with no loss against the model. The 2K's quotas reset to 85 and 85 in 8 bits.
     - the ``quota`` run in both parts (passed, ``FIGURE slots`` 85 and 170); the ``bench_max_slots`` goal (S1: passed)
   * - D4
     - ``tsr_cfg`` sums configured rates in 26 bits, exactly 1,024 x 65,535. With 1,024 flows at 65,535 and one more at 1,025 on output A, the sum wraps to 1, and ``status_alarm`` stays low under a configured load of about 5.4 x 10^8 packets a second.
     - medium
     - The rate sums and their adder take their width from ``FLOW_SETS``, 27 bits in the 2K.
     - the ``rate`` run of the 2K, with a rate sum that crosses 2^26 (passed; with the sum held to 26 bits it fails on ``status_alarm``)
   * - F1
     - The first cut only let the parser take words while it executed. A last word that waits for the parser still holds the one configuration word register, so no other input's word moves. With the inputs in phase a command costs 12 cycles, 16 with a lookup in front of it, against 11.75 at 117.5 MHz and 12.5 at 125 MHz, and the unit model lost words at both periods.
     - high
     - Every word is taken at once. A command that completes while another executes waits in a queue of eight in the parser, and a last word waits only while the queue is full.
     - the ``config`` run's flood of configuration packets from all eight inputs at 80 Mbit/s with data packets looked up (passed in both parts at 8.51 ns and in the base at 8.0 ns; release 2.1's parser fails it in ``make pins-vs-2.1``); the unit model (no word lost, queue peak 5)
   * - F2
     - The parser passed through IDLE between two flow table accesses, so a lookup that arrived meanwhile delayed the next access by 2 to 4 cycles, up to 12 cycles a command.
     - high
     - The parser goes from the table's finish straight to the next waiting command. ``flow_req`` still drops for one cycle, so that one waiting lookup is served between two accesses and lookups never starve. A flow command then takes at most 11 cycles, one lookup included.
     - the flood above, whose data packets are looked up between the writes. The directed case with a lookup one cycle before each ``flow_req`` was not written
   * - F3
     - With F2 the next command rewrites the request entry before the rate step reads its new rate.
     - high
     - Both steps are taken when the table finishes, and the step runs beside the parser in its old cycles.
     - the flood above: its refused writes carry the highest rate on output A, so a step taken from the wrong entry raises ``status_alarm``. The sums are not compared with the model after every command
   * - F4
     - The first cut costed a release 2.1 FLOW_WRITE at 20 cycles of the shared path. It is 16, so release 2.1 keeps up with six inputs and loses words on seven.
     - note
     - The interface note gives the new figures.
     - the unit model (six inputs kept up, seven lost words, with release 2.1's parser)
   * - F5
     - With a queue, commands of input k that complete after a SOFT_RESET of input k, but before it executes, would still execute.
     - medium
     - A SOFT_RESET that executes marks the waiting commands of the inputs it resets as dropped (they execute as NOPs), drops a command of those inputs completing in the same cycle, and clears their parse state.
     - the ``config`` run's burst of FLOW_WRITE packets on several inputs with a SOFT_RESET of some of them while their commands wait in the queue (passed in both parts at 8.0 and 8.51 ns). It catches a stuck port bit of the fourth queue entry, which the bench before it missed
   * - F6
     - With a queue, a NOP that waits would leave its packet open, and the words after it would be parsed as commands.
     - medium
     - A NOP closes its packet when its last word is taken, and is not queued.
     - the flood above: every input's second packet ends in a NOP followed by an unknown opcode, which must not raise ``status_cfg``
   * - F7
     - The order rule named the order of the last bytes at the pins, but the core takes last words in its round robin, so two inputs that complete within one word delivery may execute in either order.
     - low
     - The interface note states the order per input, and the order between inputs as the order in which the core takes the last words, free within 4 core cycles.
     - the interface note (Configuration). The model keeps two inputs from writing the same flow in the flood, so the order between inputs is not checked
   * - F8
     - The queue's flops were not in the parser's size.
     - low
     - Counted in the cells per unit.
     - synthesis of both parts: ``tsr_cfg`` from 691 to 1,262 flops and 1,726 to 2,974 logic cells in the base, 1,721 to 2,987 in the 2K
