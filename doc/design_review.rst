Design review
=============

The plan was reviewed before design work by engineers who had no part in it, working concrete cases through it step
by step. A second review of the plan followed once the specification was written. Every fault that held is listed
here with its fix and the test or run that covers it. Bench runs are named as in the verification plan. The change
that orders sends against replies of one flow came after the first layout and was reviewed the same way. Its rows
come last.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix
     - covered by
   * - A merge bound to the columns carries 4/7 of the updates on one stream at seven slices, so the block tops out
       at 1.75 replies a cycle. A fixed split at six and eight slices drifts under random flows.
     - high
     - The north-band merge takes up to two slice heads a cycle, round robin over all slices, onto whichever window
       update stream is free, one per slice at most.
     - Bench run ``workload``. Model test at 6, 7 and 8 slices with even and random flows.
   * - Issues at cycles 0 and 3 put the write-backs at 5 and 8, so every later candidate cycle meets a write-back and
       a backlogged slice locks at one reply every three cycles. At six slices that is the whole offered load.
     - high
     - A reply that reads its record never issues exactly three cycles after the previous issue.
     - Bench run ``backlog`` from every issue phase. Model test at 6, 7 and 8 slices.
   * - A reply reads slot s in cycle 0, a send of probe s+4 waits one cycle and writes in cycle 1, and a clear in
       cycle 2 erases it.
     - medium
     - The match unit writes its clear in I1. A send never writes a word that a reply in I0 or I1 reads.
     - Bench run ``ring``.
   * - Stream 0 holds A1 behind a reply waiting for a full slice, and A2 of the same flow on stream 1 overtakes it.
     - medium
     - The input stage holds a head while the other stream holds an older or same-cycle entry of the same flow.
     - Bench run ``order``.
   * - A registered ready stays 1 in the cycle that the reset pin falls, and the beat is lost when the skid register
       clears at that edge.
     - high
     - Superseded by the next-but-one row: ports close from a flop one cycle before the logic enters reset.
     - Bench runs ``reset_core``, ``reset_bus``, ``reset_csr``.
   * - Send time 0xFFFF00, receive time 0x000020 and dwell 0x130 give a delay of -16, which would make the base delay
       zero or negative for good. A zero window or a class minimum of 0 gives 1/0.
     - medium
     - A delay of zero or less is a miss. Records start with base delay all ones and a window of 1, and a class
       minimum written as 0 is stored as 1.
     - Bench run ``delay``.
   * - With seven-bit tags a reply for probe 5 arriving after probe 517 matches 517.
     - medium
     - The specification states that matching uses sequence bits [8:0] and such a reply aliases.
     - Bench run ``ring``.
   * - Dividing by the updated smoothed delay puts the reciprocal in series with the filter, about 3.9 ns of logic in
       LVT against 3.5 ns for I1 to I4.
     - medium
     - Every divisor is the record's value before the update, its reciprocal formed beside the match.
     - Slice placement run, recurrence paths at SS.
   * - Flows A and B share a slice. Queue 0 holds B1 then A1, B1 waits on B0, and A2 on queue 1 issues ahead of A1,
       because the input stage's order rule only sees replies that have not yet left it.
     - high
     - The issue rule also holds a head while the other reply queue holds an older reply of the same flow at any
       depth.
     - Bench run ``order``; model order test.
   * - The reset pin reaches ready, valid and ``csr_ack`` through a gate and can drop them at any point in the clock
       period, so a running neighbour can capture a changing value.
     - high
     - Both edges of each reset are synchronized. Ports close from a flop one cycle before the internal reset takes
       effect and open one cycle after it ends, and no reset path reaches a port.
     - Bench runs ``reset_core``, ``reset_bus``, ``reset_csr``; crossing check on the reset synchronizers.
   * - The delay gradient was computed but neither stored nor used, so synthesis would remove it.
     - medium
     - The record keeps the last gradient in 11 bits (signed, 1/256) in place of a stored reciprocal. The window unit
       decreases only when the sum of the last two gradients reaches the class's gradient threshold.
     - Bench run ``delay``; model arithmetic tests.
   * - A class entry needs four register writes, so between them replies see a mix of old and new limits, such as
       minimum 1,000 with maximum 20.
     - medium
     - Words 0 to 2 go to a staging register, and the write of word 3 commits the whole entry in one core cycle.
     - Bench run ``classes``.
   * - The window-update outputs stall, 40 replies of one slice fill its update path and reply queues, and a send of
       flow 922 in the slot of its waiting reply, taken 100 cycles after that reply, is written while the reply still
       waits. The reply then misses, and its window update is lost. A reply waiting in the input stage for a credit
       is overtaken the same way.
     - high
     - Sends and replies of one flow reach the rings in arrival order. The input stage orders heads across kinds, a
       send entering the send queue records the waiting replies of its flow and is held until they have issued, and
       a reply head waits for an older or same-cycle send of its flow (issue rule 6).
     - Bench run ``order``, its three stalls; model tests of sends against replies.
   * - This order makes sends wait on window-update backpressure. A reply of flow 10 waits at the ``rpl0`` head for a
       credit while the updates stall, a send of flow 10 waits behind it, and every later send on ``snd0`` queues
       behind that send.
     - medium
     - None in the design, since holding the send is what keeps the reply's probe. The interface and the integration
       notes state that the send streams can stall while the window-update streams do, and that the scheduler must
       not make ``wup`` ready wait for a send.
     - Bench run ``order``, second and third stalls, where sends wait in the input stage.
   * - A send of the reply's flow that reaches the slice in the same cycle is written first, so the reply issues a
       cycle later (latency 17), and older sends of the flow in the input stage hold the reply longer (worked by hand,
       19 cycles after five sends of one flow in three cycles).
     - low
     - Kept, since the latency limit holds without contention and a send of the same flow is contention. The
       specification's cycle timing states both delays.
     - Bench run ``latency`` (idle, 16 cycles). The same-cycle case of ``ring`` checks the order, not the latency.
   * - The first wording of the new promise said a reply finds a probe sent in an earlier cycle even when a later
       probe of the slot is accepted in the reply's own cycle, or an earlier reply with the same tag has cleared it.
     - low
     - The interface names both exceptions.
     - Bench run ``ring``.
