Three faults found at the pins
=============================

Tests at the pins of both parts found three faults in the release 3.0 RTL.
Commits 89e5180, 27de4d2 and 4290fbb mend them in their units, and commit
320c5cb adds a bench case for each, which fails on the RTL before the repair
and passes after it. The bench lines below are Verilator runs of the base at
8.0 ns unless marked; the 2K at 8.51 ns failed and passed in the same runs.

Packed sections (``tsr_psi_rx``)
--------------------------------

A start on the PID whose section was still open restarted the buffer in its
pointer mode, and the pointer and skip handling of the next words threw away
the ``pointer_field`` bytes, which are the end of the open section. A PMT of
230 bytes packed before a short PMT was dropped with 183 bytes in hand, and a
PAT of 216 bytes with 183. With sections packed this way no repetition was
ever rebuilt. The bench's model had the same rule, so the bench passed.

The receiver now takes the bytes before such a start into the open section,
in two new packet modes for the pointer and the skip. A section that is then
complete is checked and rebuilt, and the start is kept as the next PID; one
that is still incomplete fails, and its word is prepared again as the start
of a new section (3 to 4 core cycles, once per packet).

::

    857407.1 ns ERROR output 0 PSI packet of region 1 (version 0, 24 bytes) matches no section rebuilt since the last one sent (0 of 1)
    output 0 region 1: its last rebuilt section (1 built) was not sent within 100000 ns
    output 0 region 0: its last rebuilt section (2 built) was not sent within 100000 ns

Alarm through rewrites (``tsr_cfg``)
------------------------------------

The load check could start in the cycle after the subtract half of a rate
step, so it saw the sum without the old flow, or in the add half, when the
low 13 bits held the new rate and the high bits did not. It also took output
B 34 cycles after output A and wrote the two results 34 cycles apart. A
rewrite of a flow over the bound then dropped ``status_alarm`` for 68 to 70
cycles, a move to the other output for 34, and a move during a running
check could mix two configurations so that both outputs read under.

A check now starts only between rate steps, holds output B's sum, sign and
interval from the cycle it takes output A's, and writes both results
together. ``status_alarm`` then equals the alarm of a configuration in effect
within the last 150 core cycles (interface note, Rate bound); an isolated
command reaches the pin 88 to 90 core cycles after its last bit, against 54
before.

::

    status_alarm low for 70 core cycles from 449763.1 ns, while the load stayed over the bound
    status_alarm is 0, expected 1 (loads 347333 and 0 ...)

A budget raised before a grant (``tsr_sched``)
----------------------------------------------

The EDF search keeps a running minimum over a circular scan of the queues,
and it took the chosen queue again whenever the scan reached it, even with a
later deadline. A ``BUDGET`` raised on the chosen queue just before a grant
let the next queue scanned beat it, while a queue with an earlier deadline
scanned before it waited a full round. In the bench's sweep, output A sent
queue 7 ahead of queue 3 at 4 of 76 offsets (the write ending 30 to 18
cycles before the grant).

The choice now takes only an earlier head, and at the start of each round it
is loaded with the earliest head of the round before. Only a queue that is
being dequeued is left out of a scan, so an enqueued queue keeps its head in
every round and no null is sent while its packet waits. Without a ``BUDGET``
change the choice is the same in every cycle as before. A write takes part in
every boundary 35 or more core cycles after it takes effect.

::

    output A sent queues 7, 3, 4 from 923639.1 ns, not 4, 3, 7 or 3, 7, 4, with BUDGET_A[4] = 4,000 written -29.4 core cycles from the grant (queue 7 first while queues 3 and 4 waited)
    output 0 sent packet 177 (deadline 906092 ns) before packet 175 of queue 3 (deadline 904314 ns)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before the repairs
     - after
   * - bench, base at 8.0 ns and 2K at 8.51 ns
     - ``psi``, ``rate`` and ``quota`` fail
     - 12 of 12 pass in each
   * - flops, base / 2K (synthesis)
     - 12,729 / 12,949
     - 12,899 / 13,121
   * - logic cells, base / 2K
     - 37,559 / 38,026
     - 38,115 / 38,404
   * - ``tsr_psi_rx``, ``tsr_cfg``, ``tsr_sched`` flops (base)
     - 1,267, 1,262, 2,543
     - 1,277, 1,296, 2,669

Not checked
-----------

- Several ``BUDGET`` writes of one output within 35 core cycles of a
  boundary can each take part with the value before or after its own write,
  a mix that no single moment held (interface note, Scheduling). The scan
  takes one queue a cycle, so a single snapshot of every budget would need a
  shadow copy of all of them. No bench case drives such writes.
- The bench's sweep meets the scan of output A at one phase of its round.
- The packed-section case runs on one input. A tail that completes a section
  whose CRC then fails is handled by the model but not driven.
- The alarm's bound of 150 core cycles was not reached by the bench, which
  allows its own window after a command that changes the alarm.
