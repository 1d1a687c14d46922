Pukeko-CCE verification
=======================

We verify Pukeko-CCE against a reference model that was written from the specification and the interface document
before the RTL. The model, ``model/cce_model.py``, is a plain cycle-stepped Python simulation of the whole block. It
keeps the reply arithmetic in small functions that follow the formulas of the specification's "Reply processing"
section one to one, and it steps the input stage, the dispatch trunk, every slice, the merge and all credits once per
``core_clk`` cycle, with the register timing of the specification's "Cycle timing" section. The case generator,
``model/gen_cases.py``, builds the stimulus of each testbench run, replays it on the model and writes the expected
window updates. The self-checking testbench, ``tb/pukeko_cce_tb.sv``, replays the same stimulus on the RTL or a netlist
and compares every flow's updates with the model's.

The bench compares values and per-flow order exactly. It compares cycles for every update that the model marks as
exact. These are all updates of the runs whose stimulus the bench presents at cycles that do not depend on its own
register-port or reset timing, so in those runs the RTL must match the model cycle for cycle, including the issue
spacing under backlog and the merge order under backpressure. The runs with register writes in traffic or resets
check values and per-flow order only.

Testbench runs
--------------

Each run is selected with ``+test=NAME`` and reads ``tests/cases/NAME.stim`` and ``tests/cases/NAME.exp``. Lengths are
the model's, in ``core_clk`` cycles, including the time after the last input until the block is idle.

.. list-table::
   :header-rows: 1
   :widths: 14 70 8 8

   * - run
     - what it shows
     - cycles
     - exact
   * - ``workload``
     - Two replies and two sends every cycle for 4,000 cycles, round robin over all 1,536 flows in range, which is
       the spread of flows that the throughput goal is stated for. Each reply comes 96 cycles after its probe's
       send. The bench prints ``FIGURE replies_per_cycle`` and ``FIGURE sends_per_cycle`` from cycle 200 on.
     - 4,154
     - all
   * - ``latency``
     - One isolated reply to each slice on each stream, then six pairs of replies in the same cycle, so that both
       ``wup`` ports fire together. Every update is valid 16 cycles after its reply was taken, and the bench prints
       ``FIGURE idle_reply_latency_cycles``.
     - 900
     - all
   * - ``same_flow``
     - Twenty replies of flow 273 in groups of four with spacings of 0 to 7 cycles, on one stream and across both,
       with one reply whose tag does not match. Each update comes 16 cycles after its reply or 5 cycles after the
       previous one. Then in every slice a walk of lift and edge pairs (see below) five cycles apart, so that each
       edge reply takes its record and its previous gradient from the forwarding register.
     - 2,689
     - all
   * - ``backlog``
     - Slice 5 gets a pilot reply and then a burst of 14 replies whose first could issue 1 to 7 cycles after the
       pilot, which covers every phase of the last issue. Another scenario issues at 0, 2 and 4 and forwards at 7,
       followed by a tail that must issue at 11, 13, 15 and so on. Then seven sends leave slice 4 one credit and
       both send streams go on sending to it, so a pair meets a single credit with none on its way back and only
       the stream 0 send may go. Last, slices 0 and 3 each get 40 replies on random streams faster than they
       issue, so that either reply queue's head is sometimes the older one.
     - 3,239
     - all
   * - ``ring``
     - A reply whose probe was never sent, a probe overwritten by the next probe of its slot, a second reply to one
       probe, the next probe of a slot sent one cycle before, in the same cycle as and one cycle after the reply to
       the old one, replies of paired flows (one ring word) two to four cycles apart, and a reply that arrives after
       512 later probes of its flow and aliases to the newest.
     - 2,406
     - all
   * - ``order``
     - With both ``wup`` ports held, slice 4 stops issuing and ``rpl0`` stalls with A1 waiting for a slice 4 credit,
       while A2 and A3 of the same flow arrive on ``rpl1`` and must wait behind it. Then flows B and C in slice 0:
       B0 issues, reply queue 0 holds B1 and C1, and C2 arrives on stream 1 after C1. Then same-cycle replies of one
       flow on both streams, where stream 0 goes first. Last, ``rpl1`` backs up behind 30 replies to slice 2 while
       ``rpl0`` carries replies of other flows, which must pass its older entries without a cycle of delay. Then in
       every slice 64 triples of one flow on streams 0, 1 and 0, so that a reply enters queue 0 behind an older
       reply of its flow at the head of queue 1 for every pair of slots of the two queues. Then three stalls of
       slice 4 with both ``wup`` ports held. In the first, 40 replies fill the update path and both reply queues,
       and a send of flow 922 in the slot of its waiting reply is taken 100 cycles after that reply. The send must
       wait in the send queue until the reply has issued, so the reply still gives its first sample (window 1).
       In the second, with 48 replies, the last reply taken during the stall waits in the input stage, and a send
       of its flow 109 cycles later must wait there too. In the third, seven sends queue behind a send that waits
       for a stalled reply, and each must be written before its own reply, taken 74 cycles after it, issues. The
       replies of two sends that wait in the input stage for a credit must wait there as well. Every late probe
       is answered and must match, and the match and miss counters of slice 4 are read. Last, in every slice,
       chains of a reply and the next probe of its ring slot taken in one cycle, eight cycles apart, eight on
       each of eight flows for each reply queue. The reply waits at the head of its queue until the send is
       written, so it misses, and the probe that starts each flow moves the send queue on by one slot more than
       the reply queue. The 64 chains of a reply queue thus hold its head in every slot behind a send in every
       slot of the send queue. The reply to the last probe of each flow must match.
     - 6,840
     - all
   * - ``delay``
     - Delays of -16, 0 and 2^23 across the timestamp wrap (all misses), the largest positive delay, a class written
       with a window minimum of 0, and walks on three classes that produce first samples, increases, decreases,
       guard holds and gradient holds. Then the datapath walks below in every slice, about 2,400 replies each, and
       at idle a read of every counter of every slice and stream.
     - 29,090
     - all
   * - ``classes``
     - Reads of ``ID``, ``CONFIG`` and ``STATUS``. Words 0 to 2 of class 1 are written while class 1 traffic runs,
       which must keep the old entry, then word 3 commits the new one. Sends and replies of flows 1,536 to 2,047 on
       both streams, one of them on both streams in one cycle, are taken and dropped, and flow 1,535 beside them is
       answered. Every slice sees every counted event, with a different number of misses in each. All seven
       counters of every slice, both counters of every stream and word 3 of all 16 classes are read at idle, and
       writes to read-only and unused addresses change nothing.
     - 10,384
     - no
   * - ``backpressure``
     - Both ``wup`` ports held low for 300 cycles under two replies a cycle, so that merge queues, update queues and
       reply queues fill and both reply ports stall. Then 30 short holds that alternate between the ports while the
       backlog drains, then ``wup1`` held for 250 cycles while the updates leave on ``wup0``, except one of slice 1
       that waits in ``wup1`` and holds back its slice. Last, twelve rounds that hold both ports while 40 to 55
       cycles of replies fill the update queues, each followed by 40 holds of one to three cycles on a random port
       while every slice has updates waiting.
     - 5,575
     - all
   * - ``reset_core``
     - A core reset right after 400 cycles of traffic on a rewritten class, in which every counter of every slice and
       stream has moved. Right after it, replies to probes of every ring slot of every slice sent before the reset
       (all must miss), reads of that class (reset value), ``STATUS`` and every counter, then 300 cycles of traffic
       in which every flow starts again with a first sample.
     - 8,185
     - no
   * - ``reset_bus``
     - A bus reset after 300 cycles of traffic, then traffic and register reads that carry on unchanged.
     - 1,992
     - no
   * - ``reset_csr``
     - A register-port reset 30 cycles into a read of ``ID``, an access right after it, and stream traffic that
       carries on unchanged.
     - 1,960
     - no

In every run the bench also drives ``bus_in`` and checks ``bus_out``, checks the handshakes of every port, and checks
that no ``wup`` valid, ready or ``csr_ack`` is unknown after reset.

The ``backlog`` run flags every update as exact, so a slice that fell to one issue every three cycles would fail it
in the bench as well as in the model tests below.

Datapath walks
--------------

A reply's gradient reaches the window only through the hold decision, and a reciprocal only through a product that
is rounded down, so ordinary traffic lets most single-bit faults in the filter, the reciprocals and the multipliers
pass. The ``delay`` and ``same_flow`` runs therefore add walks: replies of one flow whose records and windows the
generator works out beforehand with the model's arithmetic, each with the outcome it must have. The generator then
checks that the model gives exactly those windows. The walks use these classes (the ``delay`` run writes classes 0, 5 and 6 again for the last three, once their
first walks are over):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - class
     - use
   * - lift
     - Gain 0, target 2^23 - 1 and window minimum 2^20, so every reply is an increase that sets the smoothed delay
       to its own delay and the window back to 2^20. It also sets the gradient for the next reply.
   * - cut
     - Target 0, beta and ``fmax`` 255. The factor of a cut stays below the cap, and the window of 2^20 shows it
       exactly (2^20 - 4,096 f).
   * - edge
     - Target 0 and ``fmax`` 4, with a gradient threshold of 0, +1,000 or -1,000. Each edge reply puts the sum of
       its gradient and the previous one exactly at the threshold (a decrease) or one below it (a hold).
   * - floor
     - Beta 128 and a window minimum of 0xC0000, so a decrease ends below the minimum.
   * - halve
     - ``fmax`` 128, so every decrease halves the window (rounded up).
   * - trim
     - Like halve with ``fmax`` 254 and 248.
   * - cut above target
     - Target 0x1B5A5, beta 0x9B and ``fmax`` 224, so the delay and excess arithmetic runs on a target and a beta
       of mixed bits. With the halve and trim classes, 256 - ``fmax`` has a Booth digit of -2 in each of the
       four positions where one can occur.
   * - grow
     - Six classes, each an increase with its own step ``a``.

Each edge reply follows a lift that leaves the previous gradient at -1, 0 or +1, so the edge's own gradient sets
the decision. With gradients of 0 and -1 at both sides of the 0 threshold every bit of the gradient and of the
previous gradient is seen set and clear. With gradients near +1,000 and -1,000 a reciprocal that is off by one
step moves the gradient, and the generator picks the smallest delay of a gradient value at a decrease and the
largest at a hold, so that a change of either sign crosses the threshold.

Every slice gets these walks, since each slice is its own copy of the logic:

* cuts at smoothed delays of every value from 1 to 127 and of every mantissa at the leading-one positions 7 to 22,
  each at a random factor, twice above 127, at the lowest and at the highest delay of the same factor,
* edges at base delays of every mantissa at the leading-one positions 8 to 18, at a random base at every position
  from 1 to 19, and at a base of 1, where one unit of delay moves the gradient by 255,
* floor decreases below the minimum at a factor under the cap and at the cap, and one that stays above it,
* for each grow class a small window W set exactly (a cut to 4,096 W and twelve halvings), a guard hold that must
  keep it, and the class's increase,
* 48 cuts above the target at smoothed delays of random leading-one positions from 8 to 20 and random factors,
  six cuts whose product excess R(srtt) beta lies less than beta below (three) or above (three) a step of the
  factor, so that an excess product off by one unit moves the factor, and a decrease at each cap of 254, 248
  and 224,
* edges at a random base at every leading-one position from 8 to 22 under a previous delay of 0x700000, which
  fits the edge classes of both revisions, with the 0 threshold pairs above, the +1,000 and -1,000 pairs where
  the delay range allows them, and holds one below the 0 threshold whose edge gradient is 1 at its largest
  delay or 1,020 (up to position 16),
* two floor decreases from 2^20 by factors of 68 and 76, which end less than 2^17 below the minimum.

Where the two gradients of a cut would hold it, the walk puts a second lift at the same delay ahead of it, which
leaves the previous gradient at 0.

The replies of the ``delay`` walks have random dwells and receive times, so that the carry-save sums of the delay,
the excess and the delay change see many bit patterns.

The six pairs of step and window are chosen so that the product a R(W) lies within four units of a multiple of
2^(p+15), the step of the increment, three just below one and three just above. A product that is off by a few
units, as a fault in a low Booth row or in the Wallace tree gives, then moves the increment. Of all such pairs
with windows below 256, these six show the most single-bit faults of the increase multiplier in a bit-level copy
of its rows and tree.

At base delays below 256 a gradient step is more than one unit, and the generator leaves out the edges it cannot
place exactly.

The edges up to position 22 add what the other edge walks leave out. The gradient takes 11 bits of the product
through the one-hot position of the base's leading one. At the largest delay of a gradient of 1 every product bit
below the selected ones is set, and a gradient of 1,020 has bits 2 to 9 set and bits 0 and 1 clear. A select term
that takes a bit from another position then raises the gradient, and the hold one below the threshold becomes a
decrease. Bases at positions 21 and 22 also have set bits below their leading one, so a leading-one detector that
marks a lower set bit as well gives another R(base), which the 0 threshold pairs show. The two floor decreases
put the product less than 2^25 below the minimum times 256, where the carries of the clamp compare's upper bits
decide its sign.

At the end of ``delay`` every slice has issued more than 2,048 replies and counted more than 1,024 increases, so
the counter reads show bits 10 and 11 of the read data set. The generator checks this in both revisions.

Mutants
-------

The sign-off tool draws mutants of the RTL at each level, 30 over all modules and 20 more in control logic, and
counts a mutant as caught when a run fails or hangs. The slice level draws from slice 0 of the top, where the slice
is tested, and the top draws from any slice. Slice 0 therefore takes part in the stale probes after a core reset,
the mixed reply ages, the forwarded edges and the walks, and the walks run in every slice. The figures below are for
the twelve runs before and after the walks, reads and scenarios that were added for the mutants, on the same RTL.
At the slice level one mutant of the full-decrease digits was proved equivalent and replaced by the tool.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - bar
   * - ``pukeko_cce``
     - all
     - 21 of 30
     - 28 of 30
     - 26
   * - ``pukeko_cce``
     - control
     - 17 of 20
     - 18 of 20
     - 14
   * - ``cce_slice``
     - all
     - 20 of 30
     - 30 of 30
     - 26
   * - ``cce_slice``
     - control
     - 17 of 20
     - 18 of 20
     - 14

Once the send queue recorded the replies that each send must wait for, the top's draw also left a bit of those
records stuck at 1 in the issue rule's select (slice 3, head of reply queue 0 in slot 6, send in slot 0). The
chained replies at the end of ``order`` catch it. They hold a reply behind a send in every pair of slots of
either reply queue and the send queue in every slice, so the same fault in another pair is caught as well, and
the figures above hold for this RTL.

These survivors remain, and no short test can catch them:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - reason
   * - input stage, one slice's started flag stuck at 1 in the AND that opens the ports
     - Every slice leaves reset in the same cycle and initializes for the same 264 cycles, so the flags always rise
       together.
   * - row tap, the credit register of row 1 without its reset
     - The register loads the slice's credit output every cycle, and the slice takes its reset one edge later, so
       the register holds 0 from the third edge of the reset on. The stage after it stays in reset for the whole
       pulse of at least four cycles.
   * - register-port reset synchronizer, third stage stuck at 1
     - The register port then never resets and opens one ``csr_clk`` edge early. The master drops its request when
       the reset is asserted, and the core answers within about three ``csr_clk`` cycles, so the handshake is idle
       again inside the pulse. No access can be acknowledged at the early edge, since a new one starts only once
       the port is open.
   * - slice counter, bit 17 of the increment stuck at 0 (top), bit 29 of a counter stuck at 0 (slice)
     - It takes 2^17 or 2^29 events of one kind in one slice.
   * - issue history without its reset (slice)
     - The history shifts in the issue flag every cycle, and no reply issues during the reset or the 264 cycles of
       initialization after it, so it is empty long before the first issue.

A second draw of the slice (``--seed 2``) caught 24 of 30 on both revisions. Four of its survivors lay in the
counter read data and in parts of the gradient and the low clamp compare that no walk drove, and the counter reads
of ``delay``, its range walks and its band floor decreases were added for them. It now catches 28 of 30 and 20 of
20 on both revisions (`run record <../runs/mutants_seed2.rst>`_). Its two survivors cannot be seen at the ports:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - reason
   * - test enable of counter 6's clock gate stuck at 0 (slice)
     - ``scan_en`` is 0 in functional use, so the gate's enable is unchanged in every functional cycle. Raising
       ``scan_en`` in a run would shift the netlists' scan flops, which the RTL does not describe.
   * - read clock of ring 3 inverted (slice)
     - The read moves from the end of the issue cycle to its middle and sees the same word, since writes land on
       rising edges and no reply issues in the next cycle, where the match takes the data.

Model tests
-----------

``model/test_model.py`` runs with ``python3 -m pytest -q model`` in about 13 seconds. It covers:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - group
     - checks
   * - arithmetic
     - reciprocal range 16,416 to 32,640 and worked values, delays that wrap to zero or less, ``sat11``, the first
       sample, each window case with values worked by hand, the clamp, the ``fmax`` cap, the immediate decrease of the
       ECO revision, record and class packing
   * - timing
     - idle latency of 16 on every slice and stream at 6, 7 and 8 slices, forwarding five cycles apart, a send in its
       ring from the end of k+6
   * - issue rules
     - a backlog from each issue phase keeps one issue every two cycles at 6, 7 and 8 slices, the issue sequence 0, 2,
       4, 7, 11, 13, and no record read meeting a write-back in the ``backlog`` and ``backpressure`` cases
   * - order
     - same-cycle replies go stream 0 first, the ``order`` case, per-flow order equal to port order in four cases, and
       that the ``order`` case changes when the input stage's order rule is removed
   * - sends and replies
     - a send and a reply of one flow taken in the same cycle, where the reply waits in the slice for the send, a
       stalled reply in a reply queue and one in the input stage that still find their probes while a later send
       of the flow waits for them, sends queued behind a held send that reach their rings before their replies
       issue, and that each of these outcomes changes without the rules that order sends against replies. With
       the issue rule broken for one pair of a reply-queue slot and a send-queue slot, as a recorded-reply bit
       stuck at 1 would break it, one chained reply of the ``order`` case in every slice passes its send and
       matches (four pairs, among them slot 6 of queue 0 behind send slot 0)
   * - rings and registers
     - the outcome of every ``ring`` scenario, class staging, a minimum written as 0, the register map, drops of flows
       out of range at 6 and 7 slices
   * - throughput
     - the workload at 6, 7 and 8 slices, with even and with random flows
   * - cases
     - the committed case files are exactly what the generator writes

The workload figures of the model, each over 2,000 cycles from cycle 200:

.. list-table::
   :header-rows: 1

   * - slices
     - flows
     - replies per cycle
     - sends per cycle
   * - 6
     - even
     - 2.000
     - 2.000
   * - 6
     - random
     - 2.000
     - 1.991
   * - 7
     - even
     - 2.000
     - 2.000
   * - 7
     - random
     - 2.000
     - 1.998
   * - 8
     - even
     - 2.000
     - 2.000
   * - 8
     - random
     - 2.000
     - 2.000

The test holds even flows to 2.000 on both ports and random flows to 2.000 replies and at least 1.99 sends. Random
sends can fall short because a burst to one slice can take all 8 credits of its send queue, and a credit takes 9 cycles
to come back (dispatched in t, in the queue at the end of t+4, written at the earliest in t+5, usable at the top from
t+9). Such bursts are most likely at six slices, where they stretch the 2,000 cycles of sends by 8 cycles.

The ``workload`` run of the bench is built at six slices with flows spread evenly, and the model and the bench both
give 2.000 replies and 2.000 sends per cycle. An earlier version of the run added 2,000 cycles of random flows, for
which the model gave 1.998 replies and 1.994 sends per cycle over the whole run (the bench printed 1.997 and 1.993).
There a burst of replies to one slice empties the top's credits for one of its reply queues, since a slice issues at
most one reply every two cycles and is offered one every three on average at six slices. This is a known limit of the
six-slice block with random flows, and the model tests above keep measuring it.

Case files
----------

Each case NAME has two files in ``tests/cases/``, both readable by ``$readmemh``. Every one of them is written by
``model/gen_cases.py`` at ``NUM_SLICES`` = 6, the RTL's default, and must not be edited by hand.

``NAME.stim`` holds one 128-bit word per line, 32 hex digits, no comments.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [127:96]
     - Cycle: the earliest ``core_clk`` cycle at which the item may be presented. Cycle 0 is the first cycle in which
       both ``rpl0_ready`` and ``snd0_ready`` are 1 after the bench's initial reset, or after the last reset op.
   * - [95:88]
     - Op, below.
   * - [87:80]
     - Stream, 0 or 1, for ops 0x01, 0x02 and 0x05. For op 0x06 the domain: 0 core, 1 bus, 2 csr.
   * - [79:64]
     - For ops 0x03 and 0x04 the register word address (10 bits used). For op 0x05 the number of cycles to hold
       ready low. For op 0x06 the number of cycles of that domain's clock to hold the reset pin low.
   * - [63:0]
     - Data. For op 0x01 the 48-bit send word, for 0x02 the 64-bit reply word, for 0x03 the 32-bit write data, for
       0x04 the 32-bit expected read data, and 0 for the other ops.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - op
     - meaning
   * - 0x01
     - send
   * - 0x02
     - reply
   * - 0x03
     - register write
   * - 0x04
     - register read with expected data
   * - 0x05
     - hold ``wupN_ready`` low
   * - 0x06
     - reset pulse
   * - 0x07
     - drain: wait until every expected update so far has been seen and the block is idle
   * - 0xFF
     - end of case; words after it are ignored

Items of one stream (``snd0``, ``snd1``, ``rpl0``, ``rpl1``) are presented in file order, each at the later of its
cycle and the cycle after the previous item of that stream was transferred. Register ops are done in file order, one
at a time, each starting at the later of its cycle and the completion of the previous one. Ops 0x05 to 0x07 act in
file order at their cycle, after all earlier items of every stream have been transferred. Items and register ops that
follow such an op in the file wait until it has acted, or for a reset or a drain, until it has finished.

``NAME.exp`` holds one 64-bit word per line, 16 hex digits, with one expected window update per line in the model's
output order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [63]
     - Exact-cycle flag. 1 means that the bench must see this update first valid in exactly this cycle.
   * - [62:32]
     - The model's cycle in which the update is first valid on a ``wup`` port.
   * - [31:0]
     - The 32-bit ``wup`` word (flow [31:21], window [20:0]).

A line 0xFFFFFFFE00000000 is a reset barrier. It stands where a core reset op is in the stimulus, and updates of
replies accepted before the reset that had not yet been seen may or may not appear. The file ends with
0xFFFFFFFFFFFFFFFF.

The bench checks, for every flow, that the updates seen on ``wup0`` and ``wup1`` together are exactly the expected
updates of that flow, in order, with nothing missing or extra. It checks the cycle only where the exact flag is set.

Regenerating the cases
----------------------

``python3 model/gen_cases.py`` writes all twelve cases into ``tests/cases``. Names can be given to write only some
(``python3 model/gen_cases.py ring order``), and ``--out DIR`` writes elsewhere. Every case has a fixed seed, so
regeneration is byte-identical, and the model test ``test_case_files_are_current`` fails when a committed file differs
from what the generator writes. A change to the model or the generator is therefore committed together with the
regenerated cases.

While it generates, each case checks that its outcome cannot depend on the bench's own timing. The generator stops
with an error when an item would be held back by an op beyond its own cycle, when a reply of a class is dispatched
within the span of that class's word 3 write, when a counter changes during its read, or when an item follows the end
of a drain by less than 40 cycles (the bench ends a drain only after the block has been quiet for a while). Some cases
also check their own intent, for example that every latency is 16, that A1 really waits in the input stage, that
the ``delay`` case reaches every window case, that every walk gives its planned windows, that every counter has
moved before it is read in ``classes`` and before the reset in ``reset_core``, and that a pair of sends meets a
single credit in ``backlog``, that ``order`` pairs every slot of reply queue 0 with every slot of queue 1, that
the sends and replies of its stalls wait where they are meant to, and that its chained replies wait for a send in
every pair of reply-queue and send-queue slots of every slice and then miss. The model keeps five records for this
alone: the pairs of sends to one slice that find one credit and none arriving, the update queue slots that are
written while the queue is full, the slot pairs at which a reply enters queue 0 behind an older reply of its flow in
queue 1, the heads in the input stage that wait for an earlier entry of their flow of the other kind, and the slots
of a reply head that could issue but waits for exactly one send of its flow, with that send's slot. The
``backpressure`` rounds fill the update queues of every slice from five to seven of their eight slots.

Running the model
-----------------

The model replays a stimulus file and prints the figures that the bench prints for the workload:

.. code-block:: console

   $ python3 model/cce_model.py tests/cases/workload.stim
   cycles 4154  updates 8000
   replies_per_cycle 1.998
   sends_per_cycle 1.994

Without a file it runs the workload alone, with ``--slices 6``, ``7`` or ``8`` and ``--flows even`` or ``random``.
``--trace`` prints one line per cycle with the replies and sends taken and the updates that become valid (flow and
window), ``--eco`` switches on the immediate decrease of the ECO revision, and ``--exp FILE`` writes the expected
updates.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading below, and the testbench agrees with it.

* Each epoch starts with every slice initialized, 8 credits of every queue at the top and 6 merge credits in every
  slice. The cases present nothing before cycle 32, by which time the first credits have certainly arrived.
* The input stage's order rule looks at the skid buffers as they stand at the start of the cycle, so the younger of
  two replies of one flow moves one cycle after the older one at the earliest.
* At the slice, "older" means earlier arrival in the reply queue, stream 0 on a tie, since the slice sees no port
  stamps. For replies of one flow this is the port order, because the input stage keeps it.
* Sends that reach a slice in one cycle enter its send queue stream 0 first, whichever was taken first at the port.
* A tag hit clears its ring entry even when the delay is zero or less and the reply counts as a miss.
* An update waits in a ``wup`` output register when that port's ready is low in the cycle. An update being
  transferred leaves its register free and does not hold back its slice.
* For a core reset the expected file lists, ahead of the barrier, every update that the replies taken before the
  reset would have given without it.
* Only core resets get barriers, since a bus or register-port reset leaves the streams alone, so every update around
  those resets is checked. After such a reset the ports stay open, and cycle 0 is the first cycle after the pin is
  released. The model turns the pulse into core cycles at the nominal clock periods, and the cases keep every
  reply of a flow on one stream and every probe well ahead of its reply, so that this offset cannot change a result.
* The model applies a register access 12 core cycles after it starts and counts it as done 100 cycles after the start,
  about 10 ``csr_clk`` cycles. Cases that depend on a register access give it its own cycle at least 150 cycles after
  the previous one, keep replies of a class away from its word 3 write, and read counters only on an idle block.
* The specification's timing fixes whether the next probe of a slot lands before or after the read of a reply to the
  old probe when they are taken within a few cycles of each other. The interface document leaves that order free
  only for a send and a reply taken in the same cycle. The ``ring`` run follows the specification's timing there,
  where the send enters the slice with the reply and is written first, because that is the hazard it tests.
* Two replies of paired flows cannot read their ring word in the very cycle of a clear, since issues are at least two
  cycles apart. The ``ring`` run reads it in the cycle right after the clear is written, which is the closest case.

What the model leaves out
-------------------------

The model starts every epoch from an initialized block, so the 256 cycles of initialization, the first credit returns
and the time until the ports open are not modelled. A reset takes effect at once in the model, without the
synchronizers and the port gate of the interface document's "Clocks and resets" section, which the bench checks on the
RTL. The receive bus, the register port's handshake and synchronizers, counter snapshot timing, the test ports and
unknown values are not in the model either. The bench checks the bus, the handshakes and unknown values itself.

Own checks
----------

The sign-off command judges each level on its own. Our own checks cover the rest: a scan shift through every chain,
timing across both levels in one flat session, and the targets of the specification that no single level's run can
see. The scripts are in ``flow/checks/`` and their make targets in ``mk/own_checks.mk``. Each reads the final
databases, netlists and SPEF of both levels from ``SLICE_BUILD`` and ``TOP_BUILD`` (``build/cce_slice`` and
``build/pukeko_cce`` by default), prints its figures and PASS or FAIL lines, and exits non-zero on a miss and on any
input that it cannot read. None of them builds a flow stage, so both variables can point at another build folder.
``make placed-netlists`` writes the netlists of the placed levels into ``build/checks`` for work before routing.
``make own-checks`` runs every check, and ``make own-checks-faults`` runs every planted fault. A fault target passes
only if its check fails on the line that the fault aims at.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - target
     - what it checks
     - planted fault
   * - ``check-scan-shift``
     - Every chain from ``scan_in[i]`` to ``scan_out[i]`` is traced in the final netlist, the slice alone and then
       the top with the slice's netlist under each copy. The trace counts flops and inversions, and fails on a net
       with two drivers or a scan flop on no chain. Icarus then shifts a random pattern through every chain with
       ``scan_en`` and ``test_mode`` at 1 and compares every ``scan_out`` bit, delayed by the chain's length and
       inverted where the chain has an odd number of inversions. The cells are zero-delay models that
       ``flow/checks/cell_models.py`` writes from the functions of the kit's Liberty files, the clock gate is a
       latch-based ICG, and the SRAMs are the models in ``rtl/macros/``.
     - In a copy of the slice netlist one flop of chain 8 takes the scan input of the flop before it, so the chain
       is one flop short.
   * - ``check-flat-timing``
     - Four ``sta`` sessions of one corner each: both modes, setup at SS and hold at FF. The top and slice netlists
       are linked, the slice's SPEF is read once for every copy with ``-path g_slice[N].u_slice``, the mode's SDC is
       read as it is and every clock is propagated. The port budgets count from the mean clock arrival at the
       top's own registers, as in the top's sign-off run, where the slices are hardened and their registers are not
       counted. Each session prints WNS and TNS and the five worst paths through the slice pins, and fails on
       negative slack and on a loaded net without parasitics. ``FLAT_LEVEL=cce_slice`` times the slice alone.
     - The last slice copy is read without its SPEF.
   * - ``check-clock-skew``
     - A flat session in the functional mode at SS gives, for every slice copy, the mean clock arrival (midway
       between early and late) at the top's registers that launch into or capture from the slice, at the slice's
       registers behind its data ports and at all of the slice's registers, and the arrival at the first cells on
       each slice's clock pin. It fails where the slice's registers and the top's port-side registers differ by
       more than 5% of the period (55.6 ps).
     - The first clock cells of the last slice copy are derated ten times.
   * - ``check-slice-utilization``
     - Standard cells and SRAMs of the slice's floorplan over its core, 53% within one point.
     - A fifth of the cells are removed.
   * - ``check-channels``
     - The channel between each pair of slices in a column, at most 12 um wide and free of cells.
     - The south slice of the west column is moved 5 um south.
   * - ``check-slvt-share``
     - SLVT cells over all cells for the slice, the top, and the block with every slice copy counted, each at most
       35%. Cells are counted as sign-off counts placed cells, without macros, fillers, decaps and taps.
     - Every LVT inverter, buffer and simple gate of the slice is swapped to SLVT.
   * - ``check-cell-count``
     - Top cells plus slice cells times the number of copies, against the specification's planned size of about
       356,000 cells at six slices (section Planned size), which we take as within 10%.
     - Eight slice copies are counted in place of six.
   * - ``check-die-outline``
     - The top's die against the outline that the specification states, both outlines rectangular, every slice
       inside the die, in two columns of equal count and opposite orientation.
     - One slice is moved across the east edge.
   * - ``check-ir-drop``
     - The worst drop of each rail, read from the ``drop/VDD`` and ``drop/VSS`` items of the ``ir`` check in each
       level's sign-off report (``SLICE_SIGNOFF_REPORT`` and ``TOP_SIGNOFF_REPORT``, by default
       ``build/signoff/NAME/report.json``), at most 1.5% at each level and 3% for both added.
     - The slice's worst rail is read as 2%.

Faults are planted in memory or in a copy under ``build/checks``, never in the inputs themselves.

Results
~~~~~~~

These are the own checks of the ``make signoff`` of commit fe0188c, on the final databases, netlists and SPEF of
slice-19, slice-19 ECO and top-28 and on their sign-off reports. Every check passed:

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - check
     - figure
     - result
   * - four-state, slice and top
     - no control output unknown in 600 core cycles after reset, on the RTL and on the routed netlists of both levels
     - pass
   * - scan shift, slice
     - 16 chains of 374 and 375 flops, 5,999 of 5,999 scan flops, every compared bit of 503 shift cycles as expected
     - pass
   * - scan shift, top
     - 124 chains of 79 to 375 flops, 96 through the six slice copies and 28 of the top's own (7,829 scan flops),
       every compared bit as expected
     - pass
   * - scan shift, ECO revision
     - the same chains with the ECO slice (374 to 376 flops through the slices), 504 shift cycles
     - pass
   * - slice utilization
     - 52.99% at the floorplan
     - pass
   * - channels
     - widest 10.260 um, no cell in them
     - pass
   * - SLVT share
     - slice 15.9% (8,755 of 55,015), top 15.0% (6,609 of 43,976), block 15.8%
     - pass
   * - cells as placed
     - 374,066 (43,976 + 6 x 55,015), +5.1% against about 356,000
     - pass
   * - die outline
     - die 326.592 x 466.560 um as the specification states, rectangular, six slices of 124.416 x 134.460 um inside
       in two columns of three (R0 and MY)
     - pass
   * - IR drop
     - VDD 0.969% + 0.480% = 1.448%, VSS 1.058% + 0.469% = 1.527% (slice + top), each level within 1.5%
     - pass
   * - flat timing
     - func setup SS +24.8 ps, func hold FF +3.8 ps, shift setup SS +124.6 ps, shift hold FF +4.6 ps, TNS 0, every
       loaded net annotated
     - pass
   * - clock skew
     - slice registers +29.2 to +37.1 ps from the top's port-side registers, limit 55.6 ps
     - pass
   * - top ECO revision frozen
     - database, DEF and abstract of the top's ECO revision equal the base top's
     - pass

``make own-checks-faults`` was run afterwards on the same build folder, and each check failed on its fault:

.. code-block:: text

   FAIL chain scan_in[8] -> scan_out[8]: 375 flops, inverted, 61 of 128 bits, first miss at cycle 375
   FAIL slice_utilization: 42.64%, target 53% within 1 point
   FAIL channel_width: widest 15.260 um, limit 12 um
   FAIL SLVT share cce_slice: 22440 of 55015 cells, 40.8%, limit 35%
   FAIL cells_placed: 484096 cells, +128096 (+36.0%) against about 356000 (within 10%)
   FAIL slices_inside: 6 slices, 1 outside the die {g_slice\[5\].u_slice}
   FAIL ir_drop cce_slice VSS: 2.000%, limit 1.5% (planted)
   FAIL parasitics: 57957 drivers without parasitics
   FAIL clock skew g_slice[5].u_slice: slice registers +295.8 ps from the top's port-side registers, limit 55.6 ps

The four-state checks have faults of their own (``make check-fourstate-fault`` and ``check-fourstate-gates-fault``,
which skip the core reset); they were not run on this build.
