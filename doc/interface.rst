Speke-TSR interface
===================

Speke-TSR takes eight serial MPEG-2 transport streams, looks up every packet by
input port and PID, and sends the forwarded packets on two 8-bit parallel
outputs. PAT and PMT sections are rebuilt for each output, the PCR of every
forwarded packet is corrected by its residence time, and idle time is filled
with null packets. Everything that the chip does is set by configuration
packets that arrive on any input. This note gives what is seen at the pins,
complete enough to verify the chip from.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - function
   * - ``in0_clk`` .. ``in7_clk``
     - in
     - own
     - input bit clock, 1 to 80 MHz, may stop
   * - ``in{k}_data``
     - in
     - ``in{k}_clk``
     - one bit per cycle with ``in{k}_valid``, MSB of each byte first
   * - ``in{k}_valid``
     - in
     - ``in{k}_clk``
     - qualifies ``in{k}_data`` and ``in{k}_sync``
   * - ``in{k}_sync``
     - in
     - ``in{k}_clk``
     - high with the first bit of a packet
   * - ``outa_clk``, ``outb_clk``
     - out
     - core
     - forwarded byte clock, ``core_clk`` / 2
   * - ``outa_data[7:0]``, ``outb_data[7:0]``
     - out
     - byte clock
     - one byte per byte clock period
   * - ``outa_valid``, ``outb_valid``
     - out
     - byte clock
     - high on every byte of every packet
   * - ``outa_sync``, ``outb_sync``
     - out
     - byte clock
     - high on the first byte (0x47) of every packet
   * - ``status_lock``
     - out
     - ``outa_clk``
     - every input named in ``LOCK_MASK`` is aligned
   * - ``status_alarm``
     - out
     - ``outa_clk``
     - an output's rate bound is exceeded, or a rebuilt section did not fit
   * - ``status_cfg``
     - out
     - ``outa_clk``
     - a configuration command has failed since the last ``CLEAR``
   * - ``core_clk``
     - in
     -
     - core clock, 117.5 MHz (8.51 ns), or 125 MHz (8.0 ns) in the 125 MHz grade of Speke-TSR
   * - ``ref_clk``
     - in
     -
     - 27 MHz studio reference (37.037 ns)
   * - ``rst_n``
     - in
     - none
     - chip reset, active low, asynchronous
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in operation
   * - ``test_mode``
     - in
     -
     - 1 for scan, 0 in operation

All four clock sources are mutually asynchronous. The chip comes in two speed
grades from one layout, with ``core_clk`` at 117.5 MHz or at 125 MHz. Every
figure in core cycles holds in both, and a time that follows the core period is
given for each grade. The pad list with package pins is in the pad list
document (Pads and package).

Speke-TSR-2K has the same pins and holds twice the flows and buffer slots, at
117.5 MHz only. This note holds for both parts. Where a figure differs, the
text gives Speke-TSR's, and the 2K's is in Speke-TSR-2K at the end.

Input streams
-------------

Each input is sampled on the rising edge of ``in{k}_clk``. A bit is taken only
in a cycle with ``in{k}_valid`` high. A packet is 188 bytes (1,504 bits), sent
MSB first.

- A bit taken with ``in{k}_sync`` high starts a new packet. A packet still in
  progress at that moment is abandoned (short packet).
- If the first byte of a packet is not 0x47, the packet is discarded and the
  input waits for the next ``in{k}_sync`` (sync loss).
- A packet is complete after its 1,504th bit. Bits taken after that without
  ``in{k}_sync`` are ignored. A packet whose last bit has been taken is
  delivered even if its clock then stops.
- An input is aligned after a complete packet, and no longer aligned after a
  sync loss, a short packet or a reset. ``status_lock`` shows a change at
  most 6 core cycles after the ``in{k}_clk`` edge that makes it.
- A packet is accepted only if its first bit arrives while the input is ready
  (see Resets). A packet that starts while the input is not ready is ignored
  whole. Such a packet still counts for the input's alignment.
- Rates from 1 to 80 Mbit/s are supported. Gaps (``in{k}_valid`` low) may occur
  anywhere.
- The core takes the inputs' 32-bit words through one ingest, which takes a
  word or makes a step (a lookup, a header) for one input at a time, at most
  one in 3 core cycles, going round the inputs in turn. A word waits for its
  input's earlier words, and 3 core cycles (4 after a configuration word) for
  each word or step of another input taken before it, at most one of each
  other input in a turn. An input whose next word or step needs a unit that
  is busy for another input (the configuration parser, the flow table, the
  reassembly, the packet buffer or the scheduler) is passed over, and may wait
  for the next turn. Other inputs' short packets can bring lookups faster
  than ingest makes them, so the turns have no limit, and this wait, and so
  the order against the other inputs' events, is free. A word that arrives
  while its input's FIFO holds 8 words is lost, and its packet is cut like a
  short packet. The bounds from the pin below leave out this wait.

Packet handling
---------------

A packet whose ``transport_error_indicator`` (byte 1, bit 7) is set is
dropped whole on its input, whatever its PID: it takes no buffer slot, reaches
no output, does not advance its flow's continuity counter, feeds no PAT or PMT
reassembly and writes no configuration (Speke-TSR specification, Changes after
release 1.1, C1). It is dropped after the input port has taken it, so it
still counts for the input's alignment. Every other accepted packet is
handled by its PID (bytes 1 and 2) as below.

.. list-table::
   :header-rows: 1

   * - PID or flow
     - handling
   * - 0x1FFF
     - null packet, dropped
   * - 0x1FFE
     - configuration packet, executed, not forwarded
   * - 0x0000
     - PAT, reassembled for the PSI rebuild, not forwarded
   * - flow of kind PMT
     - PMT, reassembled for the PSI rebuild, not forwarded
   * - flow of kind data
     - forwarded to the flow's output and queue
   * - flow of kind drop, or no flow
     - dropped

The rows are in order of precedence, so a flow written for PID 0x0000, 0x1FFE
or 0x1FFF never matches a packet.

A forwarded packet leaves with the flow's new PID and the flow's own continuity
counter. The counter is set to 15 when the flow is written. A packet whose
``adaptation_field_control`` has its payload bit set (01 or 11) increments it
and carries the new value. Every such packet of the flow that is looked up
advances it, also one that is then dropped for its quota or for want of a
slot, or cut short, so a receiver sees the loss as a gap. Any other packet
carries the current value. All other header bits and the payload leave
unchanged, apart from the PCR.

A forwarded packet is dropped when its output already holds its quota of
buffer slots (``QUOTA_A``, ``QUOTA_B``), or when no slot is free (85 slots in
Speke-TSR). Packets that are not dropped are lost only in a full input FIFO
(Input streams).

Flows
-----

The flow table of Speke-TSR holds 1,024 flows, as two ways of 512 sets. A flow
is keyed by its input port (0 to 7) and its PID. Its set is

``set[8:6] = PID[8:6] ^ port[2:0]``, ``set[5:2] = PID[5:2] ^ PID[12:9]``,
``set[1:0] = PID[1:0]``.

Both ways of the set are searched at once. A set holds at most two flows.
The 2K has twice the sets and takes one more set bit from the PID
(Speke-TSR-2K).

.. list-table:: Flow entry (64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - valid
     -
   * - 62:60
     - port
     - input port
   * - 59:47
     - pid
     - input PID
   * - 46:34
     - new_pid
     - output PID
   * - 33
     - output
     - 0 = A, 1 = B
   * - 32:27
     - queue
     - data: queue of the output (below ``QUEUES``); PMT: bits 29:27 give the section region (1 to 7)
   * - 26:25
     - kind
     - 0 data, 1 PMT, 2 and 3 drop
   * - 24
     - pcr
     - correct the PCR of this flow's packets
   * - 23:20
     - cc
     - continuity counter
   * - 19:4
     - rate_or_program
     - data: rate in units of 8 packets per second; PMT: new program number
   * - 3:0
     -
     - zero

Configuration
-------------

A configuration packet has PID 0x1FFE on any input and
``adaptation_field_control`` = 01. Other configuration packets are ignored.
Its payload (bytes 4 to 187) holds 23 commands of 8 bytes. The first byte sent
is bit 63 of the command word C.

.. list-table:: Commands
   :header-rows: 1

   * - opcode C[63:56]
     - command
     - fields
   * - 0x00
     - NOP
     - ends the packet's command list
   * - 0x01
     - FLOW_WRITE
     - C[55:53] port, C[52:40] pid, C[39:27] new_pid, C[26] output, C[25:20] queue, C[19:18] kind, C[17] pcr, C[16:1] rate_or_program
   * - 0x02
     - FLOW_DELETE
     - C[55:53] port, C[52:40] pid
   * - 0x03
     - REG_WRITE
     - C[55:48] address, C[31:0] data
   * - 0x04
     - SOFT_RESET
     - C[7:0] input mask (bit k resets input k)

- FLOW_WRITE replaces the flow of the same port and PID if there is one, else
  it takes the lower-numbered free way of the set. The written flow's counter
  is 15. It fails if both ways of the set hold other flows, if a data flow's
  queue is ``QUEUES`` or above, or if a PMT flow's region is 0.
- FLOW_DELETE removes the flow of that port and PID. It has no effect if there
  is none.
- Any other opcode, and a REG_WRITE to an address not listed below, fails.
  Failed commands have no effect, set ``status_cfg``, and the parse goes on
  with the next command.
- Each input keeps its own parse position, so configuration packets on
  several inputs at once are all executed whole.
- Every command is executed, whatever the arrival pattern: configuration and
  data packets in any mix on all eight inputs at up to 80 Mbit/s, with any
  number of lookups. No arrival pattern makes the core refuse or drop a
  command, which is lost only with its packet in a full input FIFO (Input
  streams), so ``status_cfg`` reports only the failures listed above.
- The core takes one configuration word in 4 core cycles, and a command's
  last word at most 7 core cycles after the command's last bit at the pin
  (Input streams gives the wait for other inputs). A FLOW_WRITE or
  FLOW_DELETE executes in at most 11 cycles, one lookup that was waiting for
  the flow table included, and any other command in one. Eight inputs at
  80 Mbit/s bring at most one command every 11.75 cycles at 117.5 MHz and
  every 12.5 at 125 MHz. Commands that complete while another executes wait
  in a queue of eight, which holds the commands of all eight inputs at once.
- A command takes effect (flow table written, register loaded) at most 96
  core cycles after the core takes its last word, and the configured-rate
  sums and ``status_cfg`` follow 4 cycles later. A packet whose lookup starts
  after that sees the new flow. A packet's lookup starts at most 10 core
  cycles after the ``in{k}_clk`` edge that takes the last bit of its byte 3,
  and at most 9 more while the flow table finishes a lookup of the PSI builder
  and a command, with the wait in ingest on top (Input streams).
- Commands of one input take effect in their order in the packet. Commands of
  different inputs take effect in the order in which the core takes their
  last words, which is free for last words that reach the core within 4 core
  cycles of each other, and when two inputs write the same flow.
- A NOP ends its packet's command list as soon as it is received. A
  SOFT_RESET of input k also drops every command of input k that completed
  after it and has not yet been executed.
- A configuration packet that is cut short (short packet, sync loss, soft
  reset) keeps the commands completed before the cut.
- A packet whose lookup starts after a FLOW_WRITE or FLOW_DELETE has taken
  effect sees the new flow. Lookups and configuration writes to the flow table
  are served one at a time, so a packet never sees half of a write.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x00
     - QUOTA_A
     - 6:0
     - 42
     - slots that output A may hold
   * - 0x01
     - QUOTA_B
     - 6:0
     - 43
     - slots that output B may hold
   * - 0x02
     - PSI_INTERVAL_A
     - 15:0
     - 0
     - microseconds between PSI packets on output A; 0 turns PSI off
   * - 0x03
     - PSI_INTERVAL_B
     - 15:0
     - 0
     - the same for output B
   * - 0x04
     - TSID_A
     - 15:0
     - 0
     - transport_stream_id of output A's PAT
   * - 0x05
     - TSID_B
     - 15:0
     - 0
     - the same for output B
   * - 0x06
     - LOCK_MASK
     - 7:0
     - 0xFF
     - inputs that ``status_lock`` requires
   * - 0x07
     - CLEAR
     - none
     -
     - clears ``status_cfg`` and the section flag of ``status_alarm``
   * - 0x80 + q
     - BUDGET_A[q]
     - 15:0
     - 1000
     - delay budget of output A's queue q, in units of 16 ticks of 27 MHz
   * - 0xC0 + q
     - BUDGET_B[q]
     - 15:0
     - 1000
     - the same for output B

The widths and reset values of ``QUOTA_A`` and ``QUOTA_B`` are Speke-TSR's
(Speke-TSR-2K gives the 2K's). A REG_WRITE to a register takes the data bits
that the table lists and ignores the others.

Addresses 0x80 + q and 0xC0 + q exist for q below ``QUEUES``. ``QUEUES`` is
the number of queues of each output (see the specification, Scheduler).
``QUEUES`` is 16 in both parts.

Outputs
-------

Each output sends one 188-byte packet every 376 core cycles, back to back,
from the first packet after reset on. A packet is a forwarded data packet, a
PSI packet or a null packet (0x47 0x1F 0xFF 0x10, then 184 bytes of 0xFF).

The byte clock ``outa_clk`` is ``core_clk`` divided by two. Its rising edge
comes on a falling edge of ``core_clk``. Data, valid, sync and status change
only on the next ``core_clk`` rising edge after a rising edge of the byte
clock, one low time of ``core_clk`` later, and the receiver takes them on the
next rising edge of the byte clock. At the pins this gives the receiver data
from 1.05 ns after one rising edge of the byte clock to 5.41 ns after it in
the 117.5 MHz part, and to 5.12 ns after it in the 125 MHz grade (the window
is derived in the specification, Output timing). In reset the byte clocks are
low, and data, valid, sync and status are 0. In scan (``test_mode`` = 1) the
byte clocks are held low (Test mode).

Between packets. Packets follow each other without a gap, so valid is high in
every byte period from the first byte of the first packet after reset on. Until
that byte, valid and sync are low and data is 0x00 in every byte period. No
byte of a packet is shown while valid is low.

Scheduling
----------

Each output has ``QUEUES`` queues. A forwarded packet joins its flow's queue
once its last byte is in the buffer, at most 30 core cycles after its last bit
at the pin (Input streams gives the wait for other inputs). Its deadline is
its arrival time plus 16 x ``BUDGET`` ticks of 27 MHz (modulo 2^24), with the
queue's current ``BUDGET``, so a REG_WRITE to ``BUDGET`` moves the deadlines
of the packets already waiting too (below). Deadline a comes before b when
(a - b) modulo 2^24 is 2^23 or more.

At every packet boundary the output sends, in this order of priority:

1. a PSI packet, if one is due and a section is ready;
2. the head packet with the earliest deadline among its queues, the lower queue
   number on equal deadlines;
3. a null packet.

Packets of one queue leave in their order of arrival. Every packet that joined
its queue at least 64 core cycles before a packet boundary takes part in that
boundary's choice. A packet that joined later may wait for the next boundary.
A packet past its deadline is still sent.

A REG_WRITE to ``BUDGET`` takes part in every packet boundary that comes 35
or more core cycles after the write takes effect. At a boundary less than 35
core cycles after such a write, every queue takes part with one value of its
``BUDGET``, a value that the register held in the 35 core cycles before the
boundary. With one ``BUDGET`` write of the output in that time, the output
sends the earliest head under the budgets either before or after the write.
With several, each written queue may take its value from before or after
its write.

Rate bound
----------

An output carries at most one packet in 376 core cycles, which is 312,500
packets a second in the 117.5 MHz part and 332,447 in the 125 MHz grade. Its
configured load is 8 x the sum of ``rate_or_program`` over its data flows,
plus 10^6 / ``PSI_INTERVAL`` (the exact quotient) when PSI is on.
``status_alarm`` is high while either output's load exceeds 312,500, in both
grades, so the 125 MHz grade raises the alarm with about 6% of its capacity
unused.

``status_alarm`` follows the configuration with a delay. In every core cycle
it equals the alarm of a configuration that was in effect at some time in
the preceding 150 core cycles, where the configuration changes each time a
command takes effect (at most 96 core cycles after the core takes its last
word, Configuration). Both loads are taken from the same configuration, and a
command is never seen half applied. So ``status_alarm`` stays high through a
FLOW_WRITE that replaces a flow or moves it to the other output while the
load exceeds 312,500 before and after it, and through any series of such
commands from one input or several.

The sum of
``rate_or_program`` is kept exactly for every configuration, so it never wraps
(its width is in Speke-TSR-2K). The chip forwards packets whatever the load,
and the alarm only reports the configuration.

PCR correction
--------------

A forwarded packet of a flow with ``pcr`` = 1 is corrected when its
adaptation field is present (``adaptation_field_control`` 10 or 11), its
``adaptation_field_length`` is 7 or more and its ``PCR_flag`` is set. With
``PCR = base x 300 + extension`` (bytes 6 to 11), the packet leaves with

``PCR' = (PCR + R) mod (2^33 x 300)``

split again into base and extension. The reserved bits of byte 10 are kept.
R is the residence time in ticks of 27 MHz, from the ``in{k}_clk`` rising edge
that takes the last bit of byte 10 to the byte clock rising edge at which the
receiver takes byte 10.

The error of R is at most 2 ticks (74 ns), whatever the input rate from 1 to
80 Mbit/s. The chip takes the arrival time in the core from a flag that the
input toggles with that last bit, and the departure time from the same core
copy of the 27 MHz count, so the error is one count step at each end plus the
flag's synchronizer, and no term depends on the input clock.

PSI rebuild
-----------

Reassembly. Each input reassembles the sections that arrive on PID 0 and on
its PMT flows' PIDs, one section at a time, up to 512 bytes.

- A section starts in a packet with ``payload_unit_start_indicator`` set, at
  the byte after the pointer field plus ``pointer_field`` bytes. It continues
  in the following packets of the same PID. Only the first section that starts
  in a packet is taken, and bytes after its end are ignored. A section that
  is complete before its packet is cut short is kept.
- The ``pointer_field`` bytes of a packet that starts a section on the PID of
  the open section are the end of that section and are appended to it first.
  A section that is then complete is checked and rebuilt as usual, and the
  start is refused and kept as the next PID by the buffer rule below. A
  section that is still incomplete fails, and the start is taken as a start
  on a free buffer. A ``pointer_field`` beyond the payload gives all of it to
  the open section.
- PSI packets whose ``adaptation_field_control`` is not 01 are ignored.
- A section fails if it is longer than 512 bytes in all, if its CRC-32 is
  wrong, if it is not table_id 0x00 on PID 0 or 0x02 on a PMT PID, if its
  section_syntax_indicator, current_next_indicator, section_number or
  last_section_number is not 1, 1, 0 and 0, if it is still incomplete at the
  start of another section on its PID, or if it is incomplete 2^21 core cycles
  (17.8 ms at 117.5 MHz, 16.8 ms at 125 MHz) after its start.
- A packet that is dropped for its transport error is not seen by the
  reassembly. A section that spans packets and loses one of them so fails:
  the next packets' bytes take the lost bytes' places and its CRC-32 fails,
  or it stays incomplete until its time-out or the next start on its PID,
  which fails it and is then taken as a start on a free buffer (below). With its start lost, its other packets are ignored, or appended to
  an earlier section of the PID that is still open, which then fails. The
  region keeps its last rebuilt section. While such a section holds the
  input's buffer, a start on another PID of that input is refused and kept
  as the next one, by the buffer rule below.
- The buffer is held by one PID from the section's start until the section
  fails or has been rebuilt. A start on another PID, or on its own PID once
  the section is complete, in that time is refused, and the first refused PID
  is kept as the next one. After the buffer is free,
  only a start on that next PID is taken, until it is taken or 2^21 core
  cycles pass. So interleaved PMTs and PATs of one input are all rebuilt in
  turn.

Output sections. Each output has eight regions of 128 bytes: region 0 holds
its PAT and regions 1 to 7 hold PMTs. A PMT flow names its region. A region
must be named by one PMT flow at most. With two, which one the region and the
PAT hold is free.

- PMT on input k, PID P, flow (k, P) with output o, region r, new_pid N and
  program number M: the section is rebuilt into region r of output o with
  program_number M. The PCR_PID becomes the new_pid of the data flow (k,
  PCR_PID) on output o, or 0x1FFF if there is none. Each elementary stream
  entry is kept, with the new_pid of its data flow, if (k, elementary_PID) is
  a data flow on output o, and is dropped with its descriptors otherwise.
  program_info descriptors are copied. section_length and CRC_32 are
  recomputed. Other fields are kept.
- PAT on input k: each entry with program_number other than 0 whose PID is a
  PMT flow (k, PID) gives that flow's output o and region r the entry
  (program M, PID N). Entries of input k in other regions are removed. Each
  output's PAT lists, in region order, the entries of its regions, with
  ``TSID`` as transport_stream_id. An output has no PAT until the first input
  PAT after reset has been processed. A write of its ``TSID`` rebuilds its
  PAT under the version rule below, and the PAT with the new
  transport_stream_id is in region 0 at most 15,000 core cycles after the
  write takes effect. From the first input PAT on,
  both outputs have a PAT, empty where none of their regions has an entry. A
  ``TSID`` write before it builds none.
- The version_number of each region starts at 0 with its first section after
  reset. A rebuilt section whose content, apart from version_number and
  CRC_32, differs from the region's last section gets the last version plus 1
  (modulo 32). The chip compares contents by their CRC-32 with the version
  field set to 0, so two contents with the same CRC-32 count as equal.
  Rebuilds of one region that overlap may be merged, and only the last is
  stored.
- A rebuilt section longer than 128 bytes is not stored. The region keeps its
  last section, and ``status_alarm`` is set until ``CLEAR``.
- A section that passes and fits is in its region at most 1,000 core cycles
  plus 10 for each of its bytes after its last byte at the pin. Other work
  adds at most 100,000 core cycles to that: the builder takes one section at a
  time, at most one of each other input before it in turn, and the PATs of
  ``TSID`` writes between them; its flow lookups
  wait for configuration commands and ingest, which take the flow table
  first; and other inputs' PSI words take the section memory first (Input
  streams gives the wait in ingest).

PSI insertion. With ``PSI_INTERVAL`` = T microseconds, a PSI packet becomes due
every T x 27 ticks of 27 MHz. At most one is due at a time. At the next packet
boundary the output sends the next ready region after the last one sent, in
the order 0 to 7 and round again. After reset the round starts at region 0.
The phase of the interval after a write of ``PSI_INTERVAL`` is free. The packet
has ``payload_unit_start_indicator`` = 1, PID 0 for region 0 or the new_pid of
its flow when the section was rebuilt, ``adaptation_field_control`` = 01, a
continuity counter of its own for each region (0 for the first packet), and
every other header bit 0. Its payload is pointer_field 0, the section, and
0xFF bytes to the end.

- Every section fits in one packet, so a section is always sent whole.
- A region is not written while an output is sending it. A rebuilt section for
  that region waits in its input's buffer until the packet has been read.
- A region that is being written is not ready, and is skipped by insertion
  until its CRC has been written. A region is not ready for at most 600 core
  cycles plus 5 for each byte of the section being rebuilt, and at most 5 a
  byte more while the builder's flow lookups and reads wait for other work
  (Output sections).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - clears
   * - ``rst_n`` low
     - 4 cycles of ``core_clk`` (34 ns at 117.5 MHz, 32 ns at 125 MHz)
     - the whole chip, and the flow table after release
   * - SOFT_RESET of input k
     - none (the chip times it)
     - input k's receiver, its FIFO, its part of ingest and its section buffer

``rst_n`` asserts asynchronously everywhere. Each clock domain leaves reset on
its own clock, two cycles after ``rst_n`` rises, so a domain whose clock is
stopped stays in reset and its input is taken as absent.

- After ``rst_n`` rises, the core erases every flow (valid = 0 in every set of
  both ways), which takes one core cycle a set (512 cycles in Speke-TSR), and
  resets every register to its reset value. No input is ready before the erase
  is done, so packets that start in that time are ignored.
- The outputs send their first packet (a null packet) at most 1,000 core
  cycles after ``rst_n`` rises, in both parts, because the output frames do not
  wait for the erase.
- A SOFT_RESET of input k resets input k's receiver (in its own clock domain),
  its FIFO, the packet it was writing (whose buffer slot is returned at once)
  and its section buffer. Packets of input k that already wait in a queue are
  sent as usual. Flows, registers and the other inputs are not touched.
- A soft reset is done when its input has acknowledged it in its own clock
  domain and the slot has been returned. The input is ready again from then
  on. An input whose clock is stopped stays in soft reset until its clock
  runs.
- A soft reset that arrives while the input's packet is being granted to an
  output does not touch that packet: only packets not yet in a queue belong to
  the input.

Test mode
---------

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - mode
   * - 0
     - 0
     - operation
   * - 1
     - 1
     - scan shift, as the specification gives it (Speke-TSR specification, Test)
   * - 1
     - 0
     - capture

In capture the chip runs as in operation, and the pins differ in three ways.

- The byte clocks ``outa_clk`` and ``outb_clk`` are held low. The pad
  registers still load in the byte phase, so data, valid, sync and status
  change only on every second rising edge of ``core_clk`` and then hold for two
  core cycles. They are taken on the falling edge of ``core_clk`` where the
  byte clock would rise, 1.5 core cycles after each change, and carry the same
  packets as in operation.
- ``rst_n`` reaches every clock domain directly, without its reset
  synchronizer. It asserts at once, as in operation, and every domain leaves
  reset as ``rst_n`` rises, without waiting for edges of its own clock. A
  domain whose clock is stopped leaves reset too.
- The first rising edge of ``in{k}_clk`` after ``rst_n`` rises already takes a
  bit, so a packet that starts on that edge aligns its input once it is
  complete. The core takes its first edge two ``core_clk`` cycles earlier than
  in operation. The time from the release of ``rst_n`` to each output's first
  sync is a fixed number of ``core_clk`` cycles, and in capture it is exactly
  two cycles shorter than in operation.

The minimum length of ``rst_n``, the flow table erase and the ready rule of the
inputs are the same as in operation (Resets), and every output is 0 while
``rst_n`` is low. ``test_mode`` must fall only while ``rst_n`` is low, because
a byte clock that its divider holds high would rise at that moment, out of its
phase. A rise of ``test_mode`` only cuts short the byte clock pulse in
progress.

Speke-TSR-2K
------------

Speke-TSR-2K has the pins, pad order, package, board timing and function of
Speke-TSR at 117.5 MHz. There is no 125 MHz grade of it. Everything in this
note holds for it, apart from the figures in the table.

.. list-table:: What differs at the pins and registers
   :header-rows: 1

   * - item
     - Speke-TSR
     - Speke-TSR-2K
   * - flows
     - 1,024, two ways of 512 sets
     - 2,048, two ways of 1,024 sets
   * - set of a flow
     - ``set[8:0]`` as in Flows
     - ``set[9] = PID[9]``, ``set[8:0]`` as in Flows
   * - buffer slots
     - 85
     - 170
   * - ``QUOTA_A``: bits, reset
     - 6:0, 42
     - 7:0, 85
   * - ``QUOTA_B``: bits, reset
     - 6:0, 43
     - 7:0, 85
   * - configured-rate sum of each output
     - 26 bits
     - 27 bits
   * - flow table erase after ``rst_n``
     - 512 core cycles
     - 1,024 core cycles
   * - ``core_clk``
     - 117.5 MHz, or 125 MHz in the 125 MHz grade
     - 117.5 MHz

Each part's rate sum holds all of its flows at the largest rate: 1,024 x
65,535 fits 26 bits, and 2,048 x 65,535 needs 27.

Reset to ready. Apart from the erase, the path from ``rst_n`` to a ready
input is the same in both parts. The core leaves reset two core cycles after
``rst_n`` rises, the erase follows, and the ready level then passes one core
register and the two-stage synchronizer of the input's own clock. No input is
therefore ready before 514 core cycles after ``rst_n`` rises in Speke-TSR, or
before 1,026 in the 2K. The latest time adds the synchronizer's cycles of the
input clock, and its figure for the 2K is left to the 2K's ``resets`` run.
