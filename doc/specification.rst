Speke-TSR specification
=======================

Speke-TSR is an eight-input MPEG-2 transport stream remultiplexer on one IHP
SG13G2 die. It replaces the FPGA of a headend line card in the same 88-pin QFN.
Eight serial inputs are aligned, timestamped and buffered. Every packet is
looked up by input port and PID, rewritten, and sent on one of two 8-bit
parallel outputs by an earliest-deadline scheduler. PAT and PMT sections are
rebuilt with new PIDs and programme numbers, and the PCR of every forwarded
packet is corrected by its residence time. What is seen at the pins is given in
the interface note (Speke-TSR interface). This note gives the structure, the
clocks, the budgets and the floorplan.

The chip is one flat level, ``speke_tsr``, with the pad ring and the core in one
layout. At about 31,000 cells the whole chip places and routes in minutes, and
a partition would only add boundary budgets and abstract views.

Speke-TSR-2K holds twice the flows and buffer slots behind the same pins. It is
a second flat level, ``speke_tsr_2k``, built from the same RTL (Speke-TSR-2K).
Where a figure below differs between the parts, it is the base's, and the 2K's
is given there.

Clocks and modes
----------------

The base comes in two speed grades from one layout, the 117.5 MHz part
(``core_clk`` at 8.51 ns) and the 125 MHz grade (8.0 ns). Speke-TSR-2K is made
at 117.5 MHz alone, with the clocks and constraints of the 117.5 MHz part. The
constraints of the 125 MHz grade are derived from the 117.5 MHz ones, and only
the figures that follow the core period differ: the core and byte clock
periods, the falling edge of ``core_clk``, the byte clocks' uncertainties, the
output delay, and the one-period bounds on ``rst_n`` and on the crossings into
and out of ``core_clk`` (8.51 ns and 8.0 ns). Every latency in core cycles is
the same in both grades, and this note gives both figures wherever a time
follows the core period.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period, 117.5 MHz part
     - period, 125 MHz grade
     - use
   * - ``core_clk``
     - south pad
     - 8.51 ns
     - 8.0 ns
     - every core unit and the ten SRAMs
   * - ``ref_clk``
     - south pad
     - 37.037 ns
     - 37.037 ns
     - the 27 MHz tick counter
   * - ``in0_clk`` .. ``in7_clk``
     - west and north pads
     - 12.5 ns
     - 12.5 ns
     - one input receiver each
   * - ``outa_div``, ``outb_div``
     - falling-edge divider of ``core_clk``
     - 17.02 ns
     - 16.0 ns
     - byte clock inside the core
   * - ``outa_clk``, ``outb_clk``
     - output ports
     - 17.02 ns
     - 16.0 ns
     - forwarded byte clocks

The four sources are mutually asynchronous. Setup uncertainty is 3% of each
period. That is 0.2553 ns on ``core_clk`` and 0.5106 ns on the byte clocks in
the 117.5 MHz part, and 0.24 ns and 0.48 ns in the 125 MHz grade. In both
grades it is 0.375 ns on the input clocks, 1.1112 ns on ``ref_clk`` and 1.2 ns
in shift. Hold uncertainty is 50 ps, with 5% OCV derates at the slow corner
(slow_1p08V_125C, maximum RC) and at the fast corner (fast_1p32V_m40C, minimum
RC). ``core_clk`` falls at its shortest high time, and the forwarded clocks
``outa_clk`` and ``outb_clk`` add the rest of the high time's range to their
hold uncertainty and the terms of the ``core_clk`` pad's edge to both. The
limits and the terms are given in the integration notes (Speke-TSR
integration notes, Clocks).

There are two modes.

- ``func``: ``test_mode`` = 0 and ``scan_en`` = 0.
- ``shift``: scan shift at 25 MHz (40 ns), ``test_mode`` = 1. The tester drives
  all ten clock pins with one waveform, timed as one clock ``scan_clk``, so
  every hop between trees is checked for hold. The byte clock ports are held
  low by ``test_mode``.

Byte clocks
~~~~~~~~~~~

Each byte clock is a divide-by-two register (``byte_clock_div``) on the falling
edge of ``core_clk``, passed through the clock mask cell (``u_byte_clock``),
which holds it low while ``test_mode`` is 1. The constraints define
``outa_div`` on the mask cell's output with ``-edges {2 4 6}`` of ``core_clk``
(waveform 3.8295 / 12.3395 ns in the 117.5 MHz part and 3.6 / 11.6 ns in the
125 MHz grade, with the falling edge of ``core_clk`` at 45% of its period) and
``outa_clk`` on the port from it. A plain
``-divide_by 2`` would be timed from the rising edges and show a false hold miss
of about 2.6 ns on every output.

The rising delay of a 16 mA output pad grows with the edge at its input, and
both ends of the output window are rising edges at the pads. The layout
therefore takes the mask cell at double strength (``sg13g2_nor2b_2``) and
lets each pad register drive its pad alone. The divider is clocked from its
port's branch, a leaf stage ahead of the pad registers, which moves the change
point away from the receiver's hold limit.

Output timing
~~~~~~~~~~~~~

The receiver needs data from the output delay (65% of the byte period) before
to 1.0 ns after a rising edge of the byte clock. With 3% of the byte period
for setup and 50 ps for hold, data may change at the pad only between 1.05 ns
after that edge and the byte period less the output delay and that 3%.

.. list-table:: Output window after the forwarded edge
   :header-rows: 1

   * - figure
     - 117.5 MHz part
     - 125 MHz grade
   * - byte period
     - 17.02 ns
     - 16.0 ns
   * - output delay
     - 11.1 ns
     - 10.4 ns
   * - 3% of the byte period
     - 0.5106 ns
     - 0.48 ns
   * - earliest change
     - 1.0 + 0.05 = 1.05 ns
     - 1.0 + 0.05 = 1.05 ns
   * - latest change
     - 17.02 - 11.1 - 0.51 = 5.41 ns
     - 16.0 - 10.4 - 0.48 = 5.12 ns

Launching data and clock on the same core edge gives 0 ns and fails hold, and a
whole core cycle gives 8.51 ns (8.0 ns in the 125 MHz grade) and fails setup.
So the byte clock rises on a falling edge of ``core_clk``, and every output pad
register (data, valid, sync and status) loads on the next rising edge, in
alternate cycles (the byte phase). Data then changes one low time of
``core_clk`` after the forwarded edge, about half a core cycle, which leaves
margins on both sides before skew and the OCV of two 4.2 ns output pads (about
0.4 ns). The ``core_clk`` input pad passes a falling edge about 0.6 ns later
than a rising one at the slow corner, which moves the change point toward the
middle of the window, so the constraints set the input transition of the clock
pins. The board's duty cycle and edge rate move the change point as well. The
limits that the board must keep and the margins they leave are derived in the
integration notes (Speke-TSR integration notes, Clocks and Board timing).

The timer sees ``core_clk`` launch every 8.51 ns (8.0 ns in the 125 MHz
grade), so the output paths take a multicycle of 2 for setup and 1 for hold
from ``core_clk`` to the byte clock.
Its written reason is the testbench assertion at the pins that data, valid,
sync and status change only in the byte phase.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit (instance)
     - clock
     - job
   * - ``tsr_in_port`` (``u_in0`` .. ``u_in7``)
     - ``in{k}_clk``, core
     - serial receiver, 0x47 alignment, byte 10 flag, 32-bit words, Gray-pointer FIFO into the core
   * - ``tsr_timebase`` (``u_timebase``)
     - ``ref_clk``, core
     - 24-bit 27 MHz tick counter, Gray-coded into the core
   * - ``tsr_ingest`` (``u_ingest``)
     - core
     - round robin over the FIFOs, arrival stamps, header rewrite, slot allocation with quota, buffer writes, drops, slot return on every abort
   * - ``tsr_flow`` (``u_flow``)
     - core
     - two-way flow table, lookup with continuity counter update, configuration writes, erase after reset
   * - ``tsr_cfg`` (``u_cfg``)
     - core
     - command parser per input, registers, soft resets, rate bound, status
   * - ``tsr_psi_rx`` (``u_psi_rx``)
     - core
     - section reassembly per input, PID rotation, CRC check
   * - ``tsr_psi_build`` (``u_psi_build``)
     - core
     - PMT and PAT rebuild, version rule, CRC-32 at 32 bits a cycle, output sections
   * - ``tsr_sched`` (``u_sched``)
     - core
     - ``QUEUES`` queues per output, earliest deadline first, PSI insertion, null fill
   * - ``tsr_pbuf`` (``u_pbuf``)
     - core
     - four packet buffer banks and their access frame
   * - ``tsr_out`` (``u_outa``, ``u_outb``)
     - core
     - grant to pad in 8 cycles, PSI and null packets, PCR correction, byte phase pad registers, byte clock

``tsr_core`` (``u_core``) joins them and holds the reset synchronizers of
``core_clk`` (``u_core_reset``) and ``ref_clk``. The chip top ``speke_tsr``
(``speke_tsr_2k`` in the 2K) holds the pads and ``u_core``. Kit cells appear
only inside wrappers: ``tsr_sram_512x64``, ``tsr_sram_512x32``,
``tsr_sram_256x32`` (macro and read register), ``tsr_clock_gate``,
``tsr_clock_mask``, ``tsr_sync``, ``tsr_reset_sync`` and the pad wrappers, and
in the 2K the wrappers of its 1024x64 and 256x48 macros.

Bandwidth
~~~~~~~~~

With all eight inputs at 80 Mbit/s the core receives 0.68 bytes a cycle at
117.5 MHz and 0.64 bytes a cycle at 125 MHz, 17% and 16% of a 32-bit word
path. Ingest writes one 32-bit half word to the packet buffer about every 5.9
cycles (6.25 cycles at 125 MHz), against two write phases in every four
cycles. Each output sends 188 bytes at one byte in two cycles, one packet in
376 cycles, and reads one 64-bit word in 16 cycles from one read phase in
four. An output carries 117.5 MHz / 376 = 312,500 packets a second in the
117.5 MHz part and 125 MHz / 376 = 332,447 packets a second in the 125 MHz
grade. The workload splits the inputs four and four, so each output carries
4 x 53,191 = 212,766 packets a second of data in either grade.

Memories
--------

The table and the layouts below are the base's. The 2K's macros and descriptor
word are given in Speke-TSR-2K (Parts).

.. list-table::
   :header-rows: 1

   * - SRAM (count)
     - kit macro
     - instances
     - contents
   * - flow table (2)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``u_flow/u_way0``, ``u_way1``
     - one way each, entry as in the interface note
   * - packet buffer (4)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``u_pbuf/u_bank0`` .. ``u_bank3``
     - 85 slots of 192 bytes
   * - descriptors (1)
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``u_sched/u_desc``
     - one word per slot
   * - section reassembly (2)
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``u_psi_rx/u_ram0``, ``u_ram1``
     - 128 words per input, inputs 0 to 3 in ``u_ram0``
   * - output sections (1)
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``u_psi_build/u_ram``
     - 2 outputs x 8 regions x 32 words

Packet buffer layout. Byte b of a packet in slot s lies in 64-bit word
i = b / 8, which is in bank i mod 4 at address 6 s + i / 4. Byte 8 i is bits
63:56 of the word. Slot s therefore takes words 6 s to 6 s + 5 of every bank,
and the base's 85 slots take 510 of the 512 words. Ingest writes 32-bit halves
with the bit mask: FIFO word j (bytes 4 j to 4 j + 3) is the upper half of
64-bit word j / 2 when j is even and the lower half when j is odd.

Descriptor word (address = slot): bits 31:25 next slot of the queue, bit 24 PCR
correction, bits 23:0 arrival stamp.

Output section address: output o, region r, word w is at 256 o + 32 r + w.
Section byte n is in word n / 4, byte n mod 4 = 0 in bits 31:24.

Reassembly address: input k, byte n of its section is in RAM k / 4, word
128 (k mod 4) + n / 4, with byte 0 in bits 31:24.

Every SRAM output goes straight into its read register in the wrapper, with no
logic between but the register's load enable, because the read takes 6.42 to
6.56 ns at the slow corner (5.13 ns for 256x32) against a period of 8.51 ns
(117.5 MHz part) or 8.0 ns (125 MHz grade). The 2K's 1024x64 leaves no room
for that enable (Speke-TSR-2K, Read budget of the 1024x64). The inputs of each
macro come from registers that have no asynchronous reset: their enables are cleared by the
synchronized reset on a clock edge, so a reset in mid-traffic never changes a
macro input between edges. ``A_DLY`` is tied to 1 and the BIST pins to 0.

Packet buffer frame
~~~~~~~~~~~~~~~~~~~

``u_pbuf`` runs a free-running four-cycle frame, ``phase`` 0 to 3, on all four
banks at once. In phase 0 output A may read one bank, in phase 1 output B may
read one bank, and in phases 2 and 3 ingest may write one half word. Reads are
never stalled, which keeps the grant-to-pad latency fixed. A read issued in
the output's phase returns its 64-bit word on ``a_rd_data`` (``b_rd_data``) in
the third cycle after the request, from the bank's own read register, and only
for that cycle, since the other output may read the same bank next. Output section reads use the same phases on
``u_psi_build/u_ram`` (0 for A, 1 for B, 2 and 3 for the builder).

Units
-----

Every core unit has ``clk`` (``core_clk``) and ``rst_n`` (the synchronized core
reset). The port lists give the base's widths. In the 2K every slot number,
quota, set index and packet buffer address is one bit wider (Speke-TSR-2K,
Parts). A ``*_valid``/``*_ready`` pair transfers in every cycle in which both
are high. A ``*_req``/``*_done`` pair holds the request until ``*_done`` pulses
for one cycle with the result.

tsr_in_port
~~~~~~~~~~~

::

    input         in_clk, in_data, in_valid, in_sync
    input         chip_rst_n          // rst_n pin, asynchronous
    input         test_mode
    input         clk, rst_n          // core side
    input         soft_reset          // core domain level
    input         core_ready          // core domain level
    output        soft_reset_ack      // core domain: input side is in reset
    input         fifo_pop
    output        fifo_valid
    output [33:0] fifo_word           // [33:32] type, [31:0] bytes 4j..4j+3
    output        byte10_seen         // core domain, one-cycle pulse
    output        locked              // core domain

FIFO word type: 0 middle word, 1 first word (header), 2 last word (word 46),
3 abort (data unused). The FIFO holds 8 words, with Gray pointers through
``tsr_sync``. An input at 80 Mbit/s writes one word in 47 core cycles at
117.5 MHz and 50 at 125 MHz, and ingest serves each input at least once in
24 cycles (eight turns of 3) unless a lookup, the parser or the reassembly
unit holds it, so
8 words ride out a stall of 376 core cycles (400 at 125 MHz). ``core_ready`` (a register in ``tsr_core``: erase done and no
soft reset of that input) and ``soft_reset`` are synchronized into the input
domain. A level that enters a synchronizer always comes from a register, since
logic in front of the first stage could glitch. A packet is written only if it starts while the synchronized ready is
high and no soft reset is active. An abort word is written for a packet that
has written at least its first word and is abandoned. The input domain resets
from ``tsr_reset_sync`` and clears synchronously on the soft reset.
``soft_reset_ack`` rises once the input side has been held in soft reset and
the FIFO read side has been cleared. The core side shows no FIFO word, lock or
byte 10 flag of an input until that input's own reset release has been
synchronized into the core, so an input whose clock is stopped stays absent. The byte 10 flag toggles on the edge that
takes the last bit of byte 10, and a ``tsr_sync`` and an edge detector turn it
into ``byte10_seen``.

tsr_timebase
~~~~~~~~~~~~

::

    input         ref_clk, chip_rst_n, test_mode
    input         clk, rst_n
    output [23:0] now                 // ticks of 27 MHz, core copy

A 24-bit binary counter in the ``ref_clk`` domain, its Gray code in a register,
a ``tsr_sync`` of 24 bits into the core and a registered Gray-to-binary
conversion. Since ``core_clk`` is more than four times faster than
``ref_clk``, every sample sees at most one changed bit.

tsr_ingest
~~~~~~~~~~

::

    input  [7:0]   fifo_valid
    input  [271:0] fifo_word          // 34 bits per input, input k at [34k+33:34k]
    output [7:0]   fifo_pop
    input  [7:0]   byte10_seen
    input  [23:0]  now
    input  [7:0]   input_reset        // soft reset level per input, from tsr_cfg
    output [7:0]   input_reset_done   // ingest context cleared, slot returned
    output         lookup_req         // flow lookup
    output [2:0]   lookup_port
    output [12:0]  lookup_pid
    output         lookup_payload     // adaptation_field_control bit 0
    input          lookup_done, lookup_hit
    input  [63:0]  lookup_entry       // cc field already advanced
    output         cfg_valid          // configuration payload
    output [2:0]   cfg_port
    output [31:0]  cfg_word
    output         cfg_first          // payload word 1
    output         cfg_abort          // this port's packet was cut
    input          cfg_ready
    output         psi_valid          // PSI packet words
    output [2:0]   psi_port
    output [12:0]  psi_pid
    output [31:0]  psi_word
    output         psi_first          // header word
    output         psi_last           // word 46
    output         psi_abort          // this port's packet was cut
    input          psi_ready
    output         wr_valid           // packet buffer half word
    output [1:0]   wr_bank
    output [8:0]   wr_addr
    output         wr_lower           // 1 = bits 31:0
    output [31:0]  wr_data
    input          wr_ready
    output         enq_valid          // packet complete
    output [6:0]   enq_slot
    output         enq_output
    output [5:0]   enq_queue
    output [23:0]  enq_stamp
    output         enq_pcr
    input          enq_ready
    input          free_a_valid       // slot returned by output A
    input  [6:0]   free_a_slot
    input          free_b_valid
    input  [6:0]   free_b_slot
    input  [6:0]   quota_a, quota_b

Ingest takes one word, or makes one step, in 3 cycles from the FIFOs in
round robin. An input whose
word cannot be taken (lookup pending, a stream not ready) is skipped, and the
others go on. The arrival stamp of each input is ``now`` in the cycle after
its ``byte10_seen``, and a packet takes the stamp held when its last word is
taken. Slots are allocated from a free map of one bit a slot, lowest free slot
first, after the lookup of a data flow. A slot is returned when an output frees it,
or at once when its packet is abandoned (abort word, soft reset). The header
word is written with the new PID and the counter from ``lookup_entry``.

A header word whose ``transport_error_indicator`` (byte 1, bit 7, bit 23 of
the word) is set is decoded as a middle word (requirement C1 below). The
input's context stays idle and drops the packet's words up to the next header,
as it drops the words of a packet that it did not see start.

tsr_flow
~~~~~~~~

::

    output         clear_done         // erase after reset finished
    input          ing_req            // lookup from ingest, with counter update
    input  [2:0]   ing_port
    input  [12:0]  ing_pid
    input          ing_payload
    output         ing_done, ing_hit
    output [63:0]  ing_entry
    input          psi_req            // lookup from the builder, no update
    input  [2:0]   psi_port
    input  [12:0]  psi_pid
    output         psi_done, psi_hit
    output [63:0]  psi_entry
    input          cfg_req            // configuration write or delete
    input          cfg_delete
    input  [63:0]  cfg_entry          // new entry, valid bit set, cc ignored
    output         cfg_done, cfg_ok
    output         cfg_old_valid      // an entry was replaced or deleted
    output [63:0]  cfg_old_entry

One request is served at a time, configuration first, then ingest, then the
builder. A lookup reads both ways of the set, compares, and for an ingest hit
on a data flow with ``ing_payload`` = 1 writes back the counter plus one. The
returned entry carries the counter that the packet leaves with. After reset the
unit writes zero to every set of both ways before ``clear_done`` rises, and
takes no request before.

tsr_cfg
~~~~~~~

::

    input          cfg_valid, cfg_first, cfg_abort
    input  [2:0]   cfg_port
    input  [31:0]  cfg_word
    output         cfg_ready
    output         flow_req, flow_delete
    output [63:0]  flow_entry
    input          flow_done, flow_ok, flow_old_valid
    input  [63:0]  flow_old_entry
    output [6:0]   quota_a, quota_b
    output [15:0]  psi_interval_a, psi_interval_b
    output [15:0]  tsid_a, tsid_b
    output         budget_we          // one queue budget write
    output         budget_output
    output [5:0]   budget_queue
    output [15:0]  budget_value
    output [7:0]   input_reset        // soft reset level per input
    input  [7:0]   input_reset_done   // all units of that input done
    input          section_overflow   // pulse from the builder
    input  [7:0]   locked
    output         status_lock, status_alarm, status_cfg

The parser keeps a position and the upper command word for each input, so
commands of different inputs interleave whole. A soft reset holds
``input_reset[k]`` until ``input_reset_done[k]``. The rate sums per output
change with every FLOW_WRITE and FLOW_DELETE of a data flow (the old entry is
taken from ``flow_old_entry``), and the load check is evaluated after every
change of a sum or of ``PSI_INTERVAL``. A check starts only between rate
steps, takes both outputs' sums and intervals in one cycle, and writes both
results together when it ends.

tsr_psi_rx
~~~~~~~~~~

::

    input          psi_valid, psi_first, psi_last, psi_abort
    input  [2:0]   psi_port
    input  [12:0]  psi_pid
    input  [31:0]  psi_word
    output         psi_ready
    input  [7:0]   input_reset
    output [7:0]   input_reset_done
    output         sec_valid          // a checked section waits
    output [2:0]   sec_port
    output [12:0]  sec_pid
    output [9:0]   sec_length         // bytes, CRC included
    input          sec_taken          // the builder has finished with it
    input          rd_req             // builder read of the waiting section
    input  [6:0]   rd_addr
    output         rd_valid
    output [31:0]  rd_data

Section bytes are written at their byte position with the bit mask, so a word
from the FIFO may take two RAM writes. Once a section is complete the unit
reads it back four bytes a cycle and checks the CRC-32 (polynomial 0x04C11DB7,
initial value 0xFFFFFFFF, no reflection; the CRC over the whole section with
its CRC_32 is 0). Sections wait for the builder in input order, round robin.

tsr_psi_build
~~~~~~~~~~~~~

::

    input          sec_valid
    input  [2:0]   sec_port
    input  [12:0]  sec_pid
    input  [9:0]   sec_length
    output         sec_taken
    output         rd_req
    output [6:0]   rd_addr
    input          rd_valid
    input  [31:0]  rd_data
    output         flow_req
    output [2:0]   flow_port
    output [12:0]  flow_pid
    input          flow_done, flow_hit
    input  [63:0]  flow_entry
    input  [15:0]  tsid_a, tsid_b
    input  [1:0]   phase              // from u_pbuf
    output         section_overflow
    output [15:0]  region_ready       // bit 8 o + r
    output [207:0] region_pid         // 13 bits per region, region 8 o + r at [13(8o+r)+12:13(8o+r)]
    input          a_rd               // output A section read, phase 0
    input  [7:0]   a_rd_addr          // 32 r + w
    output [31:0]  a_rd_data          // three cycles later
    input          b_rd               // output B, phase 1
    input  [7:0]   b_rd_addr
    output [31:0]  b_rd_data
    input  [3:0]   a_busy             // {valid, region} being sent by A
    input  [3:0]   b_busy

The builder parses the input section a byte at a time, asks ``u_flow`` for each
PID it remaps, and writes the output section a word at a time. It then reads
the region back four bytes a cycle to compute the content CRC for the version
rule, writes the version, and reads it once more to compute and write the
CRC_32. It keeps for each region its ready bit, version, content CRC and PID,
and for each output a PAT table of seven entries (input, programme, PID). A
region named by ``a_busy`` or ``b_busy`` is never written.

tsr_sched
~~~~~~~~~

::

    input          enq_valid
    input  [6:0]   enq_slot
    input          enq_output
    input  [5:0]   enq_queue
    input  [23:0]  enq_stamp
    input          enq_pcr
    output         enq_ready
    input          budget_we, budget_output
    input  [5:0]   budget_queue
    input  [15:0]  budget_value
    input  [15:0]  psi_interval_a, psi_interval_b
    input  [23:0]  now
    input  [15:0]  region_ready
    input          a_grant            // output A takes its choice
    output [1:0]   a_kind             // 0 null, 1 data, 2 PSI
    output [6:0]   a_slot
    output [23:0]  a_stamp
    output         a_pcr
    output [2:0]   a_region
    input          b_grant
    output [1:0]   b_kind
    output [6:0]   b_slot
    output [23:0]  b_stamp
    output         b_pcr
    output [2:0]   b_region

``QUEUES`` (parameter, 16 to 48) queues per output. Each queue keeps head,
tail, count and the head's stamp and PCR bit in registers, and its budget.
Each output has its own search, one queue a cycle. It keeps the earliest
deadline of the current round of the queues as its choice, and takes an
earlier head at once. At the start of each round the choice is loaded with
the earliest head of the round before, so that a raised ``BUDGET`` of the
chosen queue never leaves a later head chosen over one compared before it. The clock gates of the queue registers are held open while the reset
is low, so every gated register takes its reset value on a clock edge too. The choice outputs are always valid and are taken at ``a_grant``.
A grant dequeues the chosen head: the descriptor of the old head gives the next
slot, and the descriptor of that slot gives the new head's stamp. Enqueue
writes the new descriptor and links it behind the tail. One descriptor access
is made at a time. A queue that is being dequeued is left out of the searches
until its new head is in place, and a queue that is being enqueued keeps its
head and takes part.

tsr_pbuf
~~~~~~~~

::

    output [1:0]   phase
    input          wr_valid
    input  [1:0]   wr_bank
    input  [8:0]   wr_addr
    input          wr_lower
    input  [31:0]  wr_data
    output         wr_ready           // high in phases 2 and 3
    input          a_rd               // phase 0 only
    input  [1:0]   a_rd_bank
    input  [8:0]   a_rd_addr
    output [63:0]  a_rd_data          // three cycles after a_rd
    input          b_rd               // phase 1 only
    input  [1:0]   b_rd_bank
    input  [8:0]   b_rd_addr
    output [63:0]  b_rd_data

tsr_out
~~~~~~~

::

    parameter      OUTPUT = 0         // 0 = A, 1 = B
    input          test_mode
    input  [1:0]   phase
    output         grant
    input  [1:0]   kind
    input  [6:0]   slot
    input  [23:0]  stamp
    input          pcr
    input  [2:0]   region
    input  [23:0]  now
    input  [103:0] region_pid         // its own eight regions
    output         rd                 // packet buffer read
    output [1:0]   rd_bank
    output [8:0]   rd_addr
    input  [63:0]  rd_data
    output         sec_rd             // section read
    output [7:0]   sec_rd_addr
    input  [31:0]  sec_rd_data
    output [3:0]   busy               // {valid, region}
    output         free_valid         // slot returned
    output [6:0]   free_slot
    input  [2:0]   status_in          // u_outa only: lock, alarm, cfg
    output         byte_clock         // to the pad
    output [7:0]   pad_data_out
    output         pad_valid_out, pad_sync_out
    output [2:0]   pad_status_out

Each output runs its own frame of 376 cycles. Frame cycle 0 of output A falls
in packet buffer phase 0, and of output B in phase 1, so each output's reads
fall in its own phase. The first frame starts within 1,000 cycles after reset.

.. list-table:: Grant to pad (cycles after the grant edge G)
   :header-rows: 1

   * - cycle
     - event
   * - G
     - grant: kind, slot, stamp and region are taken, ``now`` is sampled as the departure count
   * - G to G + 4
     - reads of words 0 and 1 (bytes 0 to 15), one in each of the output's phases
   * - G + 8
     - byte 0 (0x47) and sync are loaded into the pad registers (frame cycle 0)
   * - G + 8 + 2 n
     - byte n is loaded
   * - G + 28
     - byte 10 is loaded; the corrected PCR has been ready since G + 20 (byte 6)
   * - G + 376
     - next grant (frame cycle 368)

Further words are read one per 16 cycles ahead of their bytes. The slot is
returned after its last word has been read. The residence count is
``R = (departure count - stamp + DEPART_OFFSET) mod 2^24``. DEPART_OFFSET
(7 ticks) is the time from the grant edge to the receiver's byte clock edge for
byte 10 (G + 29.5 cycles), plus the 2.5 cycles between the input edge and the
arrival stamp, in ticks: 32 x 8.51 ns x 27 MHz = 7.35 in the 117.5 MHz part
and 32 x 8.0 ns x 27 MHz = 6.91 in the 125 MHz grade. Both round to 7, so one
offset serves both grades, and the remainders (0.35 and 0.09 ticks) stay
within the error bound of the interface note (PCR correction). In the
testbench's workload run the PCR error is 1.45 ticks at 8.51 ns and 0.93 ticks
at 8.0 ns, and the largest of the twelve runs at 8.0 ns is 1.07 ticks (the
``errors`` run). The PCR is corrected as
``ext' = ext + R``, ``base' = base + ext' / 300``, ``ext' = ext' mod 300``,
with the division by 300 pipelined over the cycles before byte 6.

Resets
------

``rst_n`` is synchronized in each of the ten domains by ``tsr_reset_sync``,
which the test mode bypasses from the pin. Each reset's minimum length and what
it clears are given in the interface note (Resets). The soft reset of input k
is a core level from ``tsr_cfg``. It reaches the input domain through a
``tsr_sync``, and its acknowledgement comes back the same way. Ingest returns
the open slot and ``tsr_psi_rx`` frees the input's buffer, and only when the
input, ingest and reassembly report done does ``tsr_cfg`` release it.

Test
----

Scan is inserted after synthesis: every flop becomes a scan flop, up to seven
chains in ``core_clk``, one in ``ref_clk`` and one per input clock, 16 at most.
Input-domain chains start at ``in{k}_data``, and core and ref chains at
``in{k}_valid``. Every chain ends on an output data pad register, so no mux
sits in the output data path. A hop into another domain's pad register passes a
lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low). The
two falling-edge dividers stand at the head of a chain. No chain ends on a
synchronizer's first stage. Register banks with a common enable are gated
through ``tsr_clock_gate``, whose test enable is ``scan_en``. A chain shifts
in exactly as many cycles as it has flops, since a lockup latch is open while
the launching clock is low and adds no cycle.

Clock gates
-----------

Register banks that load in few cycles sit behind a ``tsr_clock_gate`` of
their own. Every gate follows one rule, the scheduler's:

- The enable is ``load | ~rst_n``, where ``load`` is exactly the condition
  under which the bank's registers take a new value, and ``rst_n`` is the
  unit's own reset. A gated bank therefore takes its reset value on a clock
  edge too, and a bank without an asynchronous reset is clocked throughout
  reset.
- The test enable is ``scan_en``, so scan shift reaches every gated flop.
  In capture, with ``scan_en`` low, each gate passes the edges of its
  functional enable, as in operation.
- The bank's registers load their next value on every gated edge and keep no
  enable of their own. Where a bank has several write sources, the enable is
  their OR and the next value keeps their priority.

Release 2.1 adds 161 gates to the 192 of release 2.0. The figures are per
instance, from synthesis of the release 2.1 RTL.

.. list-table:: Clock gated banks
   :header-rows: 1

   * - unit
     - gates
     - flops behind gates
     - banks
   * - ``tsr_in_port`` (each of 8)
     - 8
     - 272 of 370
     - FIFO entries
   * - ``tsr_sched``
     - 128
     - 1,984 of 2,543
     - queue head, tail, count and budget
   * - ``tsr_psi_build``
     - 65
     - 1,571 of 2,001
     - region versions and CRCs, table entries and PIDs, slot data, section
       context and header bytes
   * - ``tsr_psi_rx``
     - 25
     - 939 of 1,267
     - per-input section context and timers, word, work and prepare stages,
       offer and CRC check
   * - ``tsr_ingest``
     - 31
     - 870 of 1,052
     - per-input header, stamp and slot, enqueue, configuration and PSI words,
       write and lookup stages, free map
   * - ``tsr_cfg``
     - 24
     - 630 of 691
     - command parser words, command, flow entry, registers, rate sums, load
       check
   * - ``tsr_out`` (each of 2)
     - 8
     - 313 of 445
     - words, section, packet, residence, divider and PCR sums

Left on the free clock are the output pad registers and byte clock divider,
the SRAM input and read registers (apart from the 2K's 1024x64 read
registers), the ingest arbiter and ``s1_word``, registers written by soft
resets or the flow table erase, registers that load in most cycles, and banks
of fewer than eight flops. No gate changes the
timing of any event: the pins are the same as release 2.0's in every cycle.

A gate's enable carries function, since its bank has no enable of its own:
an enable held high loads the bank in cycles where it would have held. Two
such enables were drawn as mutants (runs M5 and M6):

- The ``~soft_in`` term of an input FIFO entry gate (``tsr_in_port``). Held
  high, the entry can load a word in the first cycle of a soft reset. The
  write pointer restarts at 0, so the entry is written again before it is
  next read, and no output pin can change. It survives the testbench and is
  traced at the pins (``make mutant-pins``).
- The step term of the configuration unit's load check setup gate
  (``u_load_setup_gate``). Held high, the setup registers reload in every
  step of a check, so a rate change in the middle of a check can move
  ``status_alarm`` for about 70 cycles, until the check that follows
  restores it. No other pin can change. The ``rate`` run changes a rate
  during a load check and catches it.

Changes after release 1.1
-------------------------

Release 1.2 changes the function by one requirement. Its layout is release
1.1's with metal and via layers alone changed (Speke-TSR metal-only change).

**C1. Packets with a transport error are dropped.** A packet whose
``transport_error_indicator`` is set (the first bit after the sync byte: byte
1, bit 7) is dropped whole on its input, whatever its PID. It takes no buffer
slot, reaches no output, does not advance the continuity counter of its flow,
feeds no PAT or PMT reassembly and writes no configuration. The outputs keep
their rate: the frame slot that it would have used goes to another packet or
to a null packet. No other packet is dropped for it, and a PSI section of the
same input can be delayed only as described below.

Units. C1 is decided in ``tsr_ingest`` alone, in the first stage, where each
FIFO word is first decoded: one term, ``s1_error = word[23] & ~word[33]``,
turns a header word (type 1) with the indicator set into a middle word (type
0), and changes no other word type. An idle context then stays idle until
the next header, so every kind of packet (data flow, PAT, PMT, configuration,
null, unknown PID) is covered by that one term. ``tsr_in_port`` writes the
packet to the FIFO as before, so alignment, the byte 10 stamp and the FIFO
timing are unchanged. ``tsr_flow`` sees no lookup for the packet, ``tsr_cfg``
and ``tsr_psi_rx`` see none of its words. The input ports were the other
place considered: there the term would be needed eight times, once in each
input clock domain.

Sections across a dropped packet. ``tsr_psi_rx`` is unchanged and never sees
the dropped packet. A section that spans packets and loses one of them to C1
is therefore not rebuilt, by the reassembly rules that stand (Speke-TSR
interface, PSI rebuild):

- If a packet after the first is lost, the bytes of the following packets of
  the PID take its place. The section either completes with those bytes and
  fails its CRC-32, or stays incomplete and fails at its time-out or at the
  next start on its PID. That start begins a new section unless a start on
  another PID of the input is held as the next one, by the buffer rule of
  the interface note.
- If the first packet (the start) is lost, its continuation packets are
  ignored when no section is open on the PID or another PID holds the
  buffer. When an earlier section of the PID is still open (its tail was in
  the lost packet, or it lost its own last packet), they are appended to that
  section, which then fails its CRC-32 or its length.
- If the last packet is lost, the section holds its input's buffer until the
  next start on its PID or its time-out (2^21 core cycles). A start on
  another PID of that input in that time is refused and kept as the next one,
  as for any open section, so one repetition of that other section can be
  lost to the flagged packet. No other kind of packet is affected.

A failed section changes nothing in its output region: the region keeps its
last rebuilt section, version and CRC, and outputs go on sending it. A damaged
section could pass only by a CRC-32 collision of its substituted bytes, with a
chance of 2^-32 per damaged section. Once a complete section of the PID
arrives again, it is rebuilt as usual.

Resets. A packet that is flagged arrives at ingest only if its input wrote
it to the FIFO, so during a soft reset of its input or before the erase after
``rst_n`` it is not written at all (Speke-TSR interface, Resets). A flagged
packet as the first after a reset meets an idle context and is dropped like
any other. Scan and test mode are untouched: the term is ordinary logic
between two scan flops.

Floorplan
---------

This is the base's floorplan. The 2K's is given in Speke-TSR-2K.

The die is about 2,720 um square, and the core about 2,000 um square, 360 um
inside the die edge (seal ring, bond pads, 180 um I/O cells and the core ring).
Standard cells after scan insertion (about 0.86 mm2) and macros (1.19 mm2)
fill 52% of that core. The outline is recomputed from the first synthesis, and
the measured figures are kept in the run records.

::

     north pads: in4..in7                                  (y up)
    +----------------------------------------------------------+
    | input front-ends 4-7                                      |
    |     [ FT0 pins down ]  [ FT1 pins down ]                  |
    | in  ingest, flow lookup, configuration, section rebuild   |
    | 0-3 [PR0 pins up][PR1 pins up][PO pins down]              | status
    |     scheduler queues and EDF              [DS pins down]  |
    |     [ PB2 pins down ][ PB3 pins down ]      output A      | out A
    |       read registers, write path, read muxes (channel)    |
    |     [ PB0 pins up   ][ PB1 pins up   ]                    |
    |  ref, reset, test      clock root     output B            |
    +----------------------------------------------------------+
     south pads: out B, core_clk, ref_clk, rst_n, scan_en, test_mode

- Input front-ends sit beside their own pads, each with a local clock tree.
- The packet buffer is a 2 x 2 block whose pins face a shared channel of about
  180 um with the read registers, write path and read muxes. Its central gap
  lines up with the ``core_clk`` pad and carries the clock trunk north.
- Flow table, section memories and descriptors sit on the path from ingest to
  the scheduler. Output A runs along the lower east edge and output B along the
  east half of the south edge.
- Halos are 40 um. Rows under 14 um beside a macro are blocked.
- Power: core ring and stripes on TopMetal1 (vertical) and TopMetal2
  (horizontal), Metal1 rails, and Metal5 straps over every SRAM to its Metal4
  ``VDD!``, ``VDDARRAY!`` and ``VSS!``. Signals route on Metal2 to Metal5.
- The ``core_clk`` tree runs from the south pad with at most 3.5 ns of
  insertion to every flop and SRAM clock pin and 0.6 ns of skew across both,
  at the slow corner. SRAM clock pins are clocked ahead of the mean flop
  arrival, which helps the read path and the SRAM input hold (1.05 to 1.38 ns
  at the slow corner). Each input domain keeps its skew under 0.5 ns.

Clock tree budget
~~~~~~~~~~~~~~~~~

Let the routed flops arrive between ``M - a`` and ``M + b`` about their mean
``M``, and the SRAMs at ``M - L`` within ``s`` either way, where ``L`` is the
SRAM lead. The skew across flops and SRAMs is then ``b + max(a, L + s)``, and
the 0.6 ns target holds while

.. code-block:: text

   b + L + s <= 0.6 ns        (the SRAMs set the early end)
   a + b     <= 0.6 ns        (the flops set it)

The flops' spread is what the tree builder leaves within its skew bound, and
routing widens it: the branches that placement estimates balance come out up
to 0.1 ns apart once extracted. Run K2 (Layout runs, closure records) gave
``a`` = 0.19 ns and ``b`` = 0.11 ns with a bound of 0.15 ns, and the SRAMs
0.10 to 0.20 ns ahead of ``M`` for a lead of 0.15 ns set at the tree, so ``L
+ s`` = 0.20 ns. That leaves 0.29 ns of the target unspent. The lead is set
at 0.15 ns and not more because the SRAMs' own spread after routing
(``s`` up to 0.05 ns beside the routed offset of up to 0.05 ns) and a wider
flop spread on a later netlist must still fit: with ``b`` = 0.2 ns the lead
may reach 0.3 ns. SRAM input hold beyond what the lead gives is met by hold
cells, which stay far below their 8% share of the cell area. Insertion stays
under 3.5 ns because the trunk is buffered every 400 um (2.3 ns at the slow
corner in K2).

In shift one scan clock drives every tree, and every register must arrive
within 1.2 ns (3% of the 40 ns shift period) of the mean over all of them.
The gated ``core_clk`` branches sit one gate and a subtree deeper than the
free ones, which moves the core mean later than the shallow trees of
``ref_clk`` and the input clocks. Each of those trees therefore starts with
one to three delay cells (``sg13g2_dlygate4sd3_1``) at its root, chosen
after the tree is built so that the domain's mean arrival lies within 0.5 ns
of the core flops'. A domain keeps its own skew, and its ports and crossings
are timed with the later clock. The input ports' hold then needs hold cells
on the data paths from the pads.

Size against the plan
---------------------

The frozen synthesis (commit e73af4a, ``QUEUES`` = 16) has 44,230 logic cells
and 12,158 flops. The design description (Speke-TSR architecture, Data flow
and units) gives about 31,000 cells for the whole chip at 32 queues per output,
and no figure per unit. The table can therefore compare only the total. The
netlist has 13,230 cells (43%) more than that estimate, with half the planned
queues, and stays under the specification's ceiling of 62,000 logic cells.
The RTL of release 1.2 synthesizes to 44,320 logic cells with the same flops.
Its layout, though, is release 1.1's netlist with four spare gates wired in
(Speke-TSR metal-only change), and the table below is of the frozen
synthesis.

The netlist is flat. Flops, clock gates and macros keep their hierarchical
names, so their unit is exact. The other logic cells have generated names and
are given the unit that most of their loads are in, which puts the output logic
of a unit (a read multiplexer, say) in the unit that reads it. The column by
inputs follows the inputs first, and the spread between the two columns is the
uncertainty at the unit boundaries. ``make unit-cells`` writes the table from
the netlist and summary in ``UNIT_SYNTH`` and stops if a unit matches no cell
or the counts do not add up to the summary.

.. include:: unit_cells.rst

The flops set the size. The netlist has 3.6 logic cells per flop, and 6,972 of
the 12,158 flops hold state that is kept once per input, per region or per
queue. Each such array is written through a decoder and read through a
multiplexer on the input, region or queue number, so its logic grows with it.

- Section builder (``u_psi_build``, 9,228 cells, 2,001 flops). Each of the 16
  regions keeps a ready and a stored bit, a 5-bit version and the 32-bit
  content CRC that the version rule compares, and each of the 14 PMT regions
  its 13-bit PID (806 flops). The PAT tables of both outputs hold 14 entries of
  input, programme number, PID and valid bit (462 flops). The content CRCs
  alone are 512 flops.
- Ingest (``u_ingest``, 6,852 cells, or 5,309 by inputs, 1,052 flops). Each
  input has a context of header word, arrival stamp, slot, queue, word index,
  state, output and PCR bit (80 flops, 640 in all), and the 85-bit free map
  has a lowest-free-slot search. Most of the spread between the two columns is
  the round robin, which selects one of eight 34-bit FIFO words from the input
  ports.
- Scheduler (``u_sched``, 6,737 logic cells, 2,669 flops). Each of the 32 queues
  holds head, tail and count (7 bits each), the head's stamp and PCR bit
  (25 bits) and its 16-bit budget. That is 62 flops a queue and 1,984 in all,
  behind 128 clock gates. The two searches hold 514 flops of pipeline, choice and round minimum. At the
  planned 32 queues per output the queue registers alone would be 3,968 flops.
- Section reassembly (``u_psi_rx``, 4,942 logic cells, 1,277 flops). Each input
  keeps its section PID and next PID, byte count, length field, pointer skip
  count, section timer start, buffer state and packet mode (82 flops, 656 in
  all). The CRC check at 32 bits a cycle and the masked RAM write path add
  about 250 flops.
- Input ports (``u_in0`` to ``u_in7``, 657 to 669 cells and 370 flops each,
  5,293 cells in all). The FIFO of eight 34-bit words is 272 flops of each
  port. The serial shift register, the bit counter, the Gray pointers and the
  synchronizers make up the rest.
- Configuration (``u_cfg``, 3,031 logic cells, 1,296 flops). The parser keeps the
  upper command word of every input (256 flops), so that commands of different
  inputs interleave, and a queue of eight completed commands. The load check
  keeps a 26-bit rate sum for each output and forms a 22-bit product in steps.
- Outputs (``u_outa`` and ``u_outb``, about 2,400 cells and 443 flops each).
  Each holds two 64-bit packet words (128 flops), the continuity counters of
  its eight regions (32 flops) and the PCR correction with its division
  by 300.

The flow table, packet buffer and timebase stay below 1,600 cells each in both
columns. Most flops of the first two are the read registers and write data of
their SRAMs, and most of the timebase is the 24-bit tick count with its Gray
crossing.

Speke-TSR-2K
------------

Speke-TSR-2K is the part for larger headends. It holds 2,048 flows and 170
packet slots in the same 88-pin QFN, with the ports, pads, pad order, board
timing and function of the 117.5 MHz part. It is its own level with the top
module ``speke_tsr_2k``, the sign-off configuration
``signoff/speke_tsr_2k.toml``, its locked limits in
``signoff/speke_tsr_2k.limits.toml`` and the design description
``design_2k.json``. It runs at 117.5 MHz only, in the modes ``func`` and
``shift``, with the clock names, periods and port budgets of the base. There is
no 125 MHz grade of the 2K, and the base stays as released in both grades.

Parts
~~~~~

One RTL serves both parts. ``tsr_core`` has two parameters, ``FLOW_SETS`` (512
or 1024) and ``SLOTS`` (85 or 170), which each top sets. Every width in the
table follows from them, and the memory wrappers are chosen by generate. The
table holds what differs inside the core. What differs at the pins and
registers (flows, set hash, slots, quotas, the rate sums and the erase after
reset) is given once, in the interface note (Speke-TSR interface,
Speke-TSR-2K).

.. list-table:: What differs inside the core
   :header-rows: 1

   * - item
     - Speke-TSR
     - Speke-TSR-2K
   * - flow table (``u_flow/u_way0``, ``u_way1``)
     - 2 x RM_IHPSG13_1P_512x64_c2_bm_bist, 512 sets
     - 2 x RM_IHPSG13_1P_1024x64_c2_bm_bist, 1,024 sets
   * - set index
     - 9 bits
     - 10 bits
   * - packet buffer (``u_pbuf/u_bank0`` .. ``u_bank3``)
     - 4 x RM_IHPSG13_1P_512x64_c2_bm_bist, 85 slots in 510 of 512 words
     - 4 x RM_IHPSG13_1P_1024x64_c2_bm_bist, 170 slots in 1,020 of 1,024 words
   * - packet buffer word address
     - 9 bits
     - 10 bits (at most 1,019)
   * - slot number, queue head, tail and count
     - 7 bits
     - 8 bits
   * - free map (lowest free slot first)
     - 85 bits
     - 170 bits
   * - descriptors (``u_sched/u_desc``)
     - 1 x RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1 x RM_IHPSG13_1P_256x48_c2_bm_bist
   * - descriptor word
     - 31:25 next slot, 24 PCR, 23:0 stamp
     - 32:25 next slot, 24 PCR, 23:0 stamp, 47:33 written 0
   * - section memories
     - 3 x RM_IHPSG13_1P_512x32_c2_bm_bist
     - the same
   * - macro area
     - 1.19 mm2
     - 1.89 mm2

The packet buffer keeps the base's layout (Memories), so slot s takes words
6 s to 6 s + 5 of every bank in both parts.

At the base parameters the RTL must stay release 2.1's. Each unit must be
proved equal to release 2.1's in every register and output, and every output
pin must equal release 2.1's in every cycle of every testbench run at 8.0 and
8.51 ns.

Read budget of the 1024x64
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's timing view gives the 1024x64 a read of 7.27 to 7.41 ns at the slow
corner, against 6.42 to 6.56 ns for the 512x64. With the 5% late derate it
takes 7.63 to 7.78 ns, and a clock slew of 0.2 to 0.35 ns at the macro adds
0.06 to 0.10 ns. The read register is a scan flop with 0.36 ns of setup.

.. list-table:: 1024x64 read at 8.51 ns, slow corner
   :header-rows: 1

   * - term
     - ns
   * - period
     - 8.51
   * - setup uncertainty
     - -0.2553
   * - read register setup
     - -0.36
   * - time left for the read
     - 7.89
   * - read with the 5% late derate
     - 7.63 to 7.78
   * - margin before clock slew
     - 0.11 to 0.26
   * - clock slew at the macro
     - 0.06 to 0.10
   * - margin with clock slew
     - 0.01 to 0.20

The base's read path carries 0.435 ns after the macro (a buffer and the enable
mux of the read register), so it would miss here by 0.17 to 0.32 ns before
clock slew. No split in the RTL can help, because the path starts in the macro.
Each 1024x64 output therefore drives a bare read register at its pins, with no
buffer and no mux. The register loads through a ``tsr_clock_gate`` (test enable
``scan_en``) instead of an enable mux. These are the only SRAM read registers
behind a clock gate (Clock gates).

The SRAM clock lead adds to the margin. It may grow from the base's 0.15 ns to
0.3 ns, where SRAM input hold bounds it (Floorplan, Clock tree budget). A trial
placement with OCV and the tree's estimated skew must show this read at
+0.1 ns or better before the floorplan is fixed. If it does not, each 1024x64
becomes two 512x64 with their own read registers and a select after them (16
SRAMs, 2.11 mm2 of macros and a die of about 3.2 mm), and the plan is changed
before the layout goes on.

The 256x48 reads in 5.26 to 5.40 ns and keeps the base's wrapper form. The
170-bit lowest-free search and the wider queue fields are the other new long
paths. They are timed at the first synthesis and split in the RTL if their
slack comes within 5% of the period (0.43 ns).

Floorplan of the 2K
~~~~~~~~~~~~~~~~~~~

The figures below are the plan's estimates. The outline of the 2K's trial run
replaces them, and the die area becomes a locked goal once that outline is
known. The core is sized as in the base, for 52% starting utilization, and the
die adds the base's 360 um a side.

.. list-table:: Outline estimate
   :header-rows: 1

   * - figure
     - estimate
   * - standard cells after scan
     - about 1.08 mm2
   * - macros
     - 1.89 mm2
   * - core, (1.08 + 1.89) / 0.52
     - about 5.7 mm2, about 2,390 um square
   * - die, 2,390 + 2 x 360 um
     - about 3,110 um square

The arrangement follows the data flow as in the base:

- The pad ring keeps 22 sites a side in the base's order, at a wider pitch.
- The packet buffer is a 2 x 2 block whose pins face a shared read channel.
  Its central gap lies over the ``core_clk`` trunk from the south pad.
- The two flow ways sit on the path from ingest to the scheduler.
- The section memories and the descriptor memory sit beside the PSI units and
  the scheduler.
- Output A runs along the east edge and output B along the south edge.
- The 1024x64 macros block Metal1 to Metal4 over a larger area than the
  512x64, so the channels are sized from the base's congestion map. Halos stay
  40 um, and Metal5 straps cover every SRAM.
- Spares and decap are placed as in the base, from the first layout on.

The clock budget is the base's: at most 3.5 ns of ``core_clk`` insertion and
0.6 ns of skew across flops and SRAMs, at the slow corner. The derivation of
Clock tree budget holds as it stands. A lead of 0.3 ns for the 1024x64 reads
fits while the flops' late spread ``b`` stays at 0.2 ns or less, and the SRAM
input hold that the longer lead takes away is met by hold cells within their
8% share. The core side grows from 2,113 um to about 2,390 um, so the tree
spans about 280 um more than the base's, and its insertion is measured on the
2K's first clock tree.

Verification of the 2K
~~~~~~~~~~~~~~~~~~~~~~

One reference model and one testbench serve both parts. The bench define
``TSR_2K`` in the design description chooses the part, because the testbench
may not override the design's parameters. The sign-off command allows twelve
testbench runs at most, and all runs of one part must stay under 40 s together,
so the 2K's capacity cases join existing runs:

- ``config`` writes both ways of every set (2,048 flows in about 90
  configuration packets), shows each set full by a refused third write
  (``status_cfg``, then ``CLEAR``), and forwards packets on a sample of the
  flows.
- ``quota`` holds output A's data back with PSI due at every boundary
  (``PSI_INTERVAL_A`` = 1, ``QUOTA_A`` = 170) while the eight inputs fill the
  buffer. The 171st data packet must be dropped as the model says. PSI is then
  turned off, and all 170 packets must leave in order.
- ``rate`` changes a rate during a load check and takes a rate sum of one
  output across 2^26.

The base runs the same cases at its own sizes. The testbench prints FIGURE
``flows`` and FIGURE ``slots`` as the specification's limits of the 2K define
them, with the goals ``bench_max_flows`` >= 2,048 and ``bench_max_slots``
>= 170. Every other target is the base's at 117.5 MHz. The 2K is estimated at
about 38,000 logic cells (release 2.1's 36,524 and about 1,500 for the wider
fields and the free map), against the specification's ceiling of 76,000.
