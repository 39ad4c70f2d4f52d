Ingest under short packets: probe runs I1 to I3
===============================================

The interface note gave each latency at the pins with no other input
competing, and said that ingest may pass an input over for a turn. We
wanted to know whether traffic on other inputs can make that wait grow
without limit, so we ran the RTL testbench with one extra case outside the
tree, at 8.51 ns, in the RTL simulator. The case configures one data flow
on each input that sends whole packets, keeps the other inputs sending
short packets back to back at 80 Mbit/s (PIDs without a flow, so each
header costs a lookup), and then drains the outputs. A monitor counted the
words that met a full input FIFO (``word_lost``) on each input. The bench's
model expects every whole packet to be forwarded, since quotas and slots
leave room.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - words lost, inputs 0 to 7
     - bench
   * - I1
     - input 7 whole packets; inputs 0 to 6 40-bit packets
     - 14, 19, 414, 415, 415, 415, 415, 0
     - pass
   * - I2
     - inputs 3 and 7 whole packets; the others 40-bit packets
     - 71, 344, 511, 0, 5, 179, 432, 0
     - pass
   * - I3
     - input 0 whole packets; inputs 1 to 7 40-bit packets with one whole
       packet in twenty
     - 0, 0, 2, 10, 4, 1, 1, 7
     - fail: 4 whole packets lost

In I1 and I2 the inputs that sent only whole packets lost nothing, while
short-packet inputs overflowed their FIFOs: seven inputs at 40 bits a
packet ask for a lookup about every 8 core cycles, and ingest makes one in
12 at most, so the round robin passes over waiting inputs for as long as
the traffic lasts. With 64-bit packets, at most 22 words were lost, on one
input.
In I3 the whole packets mixed into the short-packet inputs met FIFOs that
the short packets had filled, and four of them (on inputs 2, 3 and 7) were
cut:

::

    ERROR packet 749 of input 3 for output 1 was dropped while at most 1 slots of the output (quota 85) and 5 in all were held
    ERROR packet 1684 of input 7 for output 1 was dropped while at most 0 slots of the output (quota 85) and 4 in all were held
    BENCH FAIL

The interface note now says that the wait in ingest has no bound, and that
a word which meets a full FIFO is lost with its packet (Input streams). The
RTL is unchanged and no bench case drives this traffic, so the loss stays
open in the README.

The same monitor measured, over ten bench runs, the time from the
``in{k}_clk`` edge that writes a header word to the flow table taking its
lookup: 8.0 to 9.0 core cycles in runs without competition, against the
note's 10 (the extra cycle is the synchronizer's third edge, which the
simulator never needs). It also followed the four ``TSID`` writes of the
``psi`` run to their PAT in region 0: at most 80 core cycles, against the
note's 15,000.
