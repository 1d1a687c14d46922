Pukeko-CCE specification
========================

Pukeko-CCE keeps delay-based congestion state for the 2,048 queue pairs of an 800G RDMA NIC. The transmit path tells
the block when each probe left, the receive parser tells it when the probe's reply came back, and for every matched
reply the block updates the flow's smoothed delay, delay gradient and congestion window and sends the new window to
the transmit scheduler. Ports, registers and reset behaviour are in the interface document. This document gives the
function exactly, the cycle timing, the floorplan and the clocking.

The block is built from ``NUM_SLICES`` copies of one hardened flow-state slice,
``cce_slice``, and a top level, ``pukeko_cce``, that holds the dispatch, the class table, the merge, the register port
and two pipeline stages of a 528-bit receive bus that crosses the block on its own clock.

Flows and slices
----------------

Flow f lives in slice f mod ``NUM_SLICES`` at local index f div ``NUM_SLICES``. Each slice keeps 256 flows, so the
block keeps 256 times ``NUM_SLICES`` flows. A send or reply for a flow at or above that limit is accepted and dropped.

``NUM_SLICES`` may be 6, 7 or 8, and the RTL, the model and the throughput hold at each. The first plan sized the
block at about 208,000 placed cells and 40 SRAMs with eight slices, and let ``NUM_SLICES`` bring the placed total
nearest that figure. Trial placement gave about 39,600 cells a slice and 35,300 at the top (built for eight slices),
so even six slices came to about 273,000, and the block is built with six. It keeps flows 0 to 1,535, which is the
capacity that six slices give. The run record on sizing has the trial counts.

Planned size
~~~~~~~~~~~~

The planned size is the count at RTL freeze: about 356,000 cells as placed at six slices (6 x 52,300 + 42,800) and
30 SRAMs. The counts by kind come from the routed databases of slice-13 and top-21e:

.. list-table::
   :header-rows: 1

   * - kind
     - slice
     - top
   * - logic gates
     - 29,251
     - 14,407
   * - flops
     - 5,871
     - 7,809
   * - clock gates
     - 48
     - 63
   * - buffers and inverters (port, repair, scan chain)
     - 8,692
     - 12,011
   * - hold buffers
     - 7,283
     - 7,422
   * - clock tree buffers
     - 1,104
     - 1,114
   * - tie cells
     - 9
     - 2
   * - total
     - 52,258
     - 42,828
   * - SRAMs
     - 5
     - 0

The first estimate of 24,000 cells a slice and 16,000 at the top was low for three reasons. The reply queue holds
each waiting reply with the 112-bit class entry that the top attaches, eight entries of 165 bits, so 1,320 flops a
slice with their write and read selects. The recurrence closes in five cycles only with its timing structure
(reciprocals formed in I1 as Booth digits, Wallace-tree multipliers, candidate windows settled a cycle early, the forwarding register and its select), which the
estimate did not count. And hold repair puts a buffer chain on most scan inputs, since the scan path from one flop to
the next has almost no delay, which gives the 7,283 hold buffers of the slice and 7,422 at the top. The block keeps
its full function, and nothing was cut or padded to approach the first estimate. Hold buffers on scan paths are the first place for area recovery.

Each slice has these memories:

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - content
   * - flow records
     - ``fakeram_256x128``, single port
     - 1
     - one 128-bit record for each local flow
   * - send-time rings
     - ``fakeregfile_128x64``, two-port with bit mask
     - 4
     - ring k holds slot k of every flow; word = local index div 2, low half for even local indices

.. list-table:: Flow record (128 bits)
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - [127:117]
     - ``grad``, last delay gradient, signed, in 1/256
     - 0
   * - [116:96]
     - ``W``, congestion window
     - 1
   * - [95:72]
     - ``srtt``, smoothed delay
     - 0
   * - [71:48]
     - ``base``, smallest delay seen (all ones until the first sample)
     - 0xFFFFFF
   * - [47:24]
     - ``prev``, previous delay
     - 0
   * - [23:0]
     - ``tdec``, receive time of the last decrease
     - 0

A ring entry is 32 bits: valid [31], tag [30:24] (sequence bits 8 to 2), send time [23:0]. A send of sequence s
writes ring s mod 4. A reply reads all four rings at its flow's word and compares the tag of ring (sequence mod 4)
with its own sequence bits 8 to 2, so matching uses sequence bits [8:0]. A reply that arrives after 512 later probes
of its flow were sent can therefore match a newer probe and give a wrong delay. We accept this, since such a reply is
hundreds of round trips late.

Reply processing
----------------

All arithmetic below is on integers, ``>>`` is a shift toward minus infinity and ``mod`` gives a non-negative result.
The class fields ``T``, ``g``, ``a``, ``beta``, ``fmax``, ``wmin``, ``gth`` and ``wmax`` are those of the reply's class
entry, and the record fields are the flow's record before this reply.

**Match.** ``e`` is the entry of ring (seq mod 4). The reply hits when ``e.valid`` is 1 and ``e.tag`` equals seq bits
8 to 2. A hit clears the entry (valid 0). The delay is

    d = (rx - e.time - dwell) mod 2^24

and it counts as positive when 0 < d < 2^23. A reply that does not hit, or whose delay is not positive, is a miss: it
is counted, leaves the record unchanged and gives no window update.

**Reciprocal.** For 0 < x < 2^24, let p be the index of the leading one of x, n = x shifted left by 23 - p, and m =
n bits 22 to 16. Then

    R(x) = floor(2^23 / (257 + 2m)),   so that 1/x is close to R(x) / 2^(p + 15).

R lies between 16,416 and 32,640. R(0) is defined with p = 0 and m = 0, and is never used.

**First sample.** When ``base`` is 0xFFFFFF the reply is the flow's first sample. The record becomes ``srtt`` = d,
``base`` = d, ``prev`` = d, ``grad`` = 0, ``W`` = clamp(W), ``tdec`` unchanged. The reply counts as a match and
gives a window update with the clamped window.

**Filter.** Otherwise:

    srtt' = srtt + ((d - srtt) >> g)

    base' = min(base, d)

    prev' = d

    gr = sat11(((d - prev) * R(base)) >> (p_base + 7))

    grad' = gr

where p_base is the leading-one index of ``base`` and sat11 saturates to the signed range -1024 to 1023. The gradient
``gr`` is the change in delay divided by the base delay, in 1/256. Note that every divisor is the record's value
before this reply.

**Window.** With excess = d - T (signed), gsum = gr + grad (the two latest gradients), since = (rx - tdec) mod
2^24, and clamp(x) = max(wmin, min(wmax, x)):

.. list-table::
   :header-rows: 1

   * - case, first that applies
     - new window ``W'``
     - ``tdec'``
     - counted as
   * - excess <= 0
     - clamp(W + ((a * R(W)) >> (p_W + 15)))
     - tdec
     - increase
   * - gsum < gth
     - clamp(W)
     - tdec
     - neither
   * - since < srtt
     - clamp(W)
     - tdec
     - guard hold
   * - otherwise
     - clamp(W - ((W * f) >> 8))
     - rx
     - decrease

where the decrease factor is

    f = min((excess * (beta * R(srtt))) >> (p_srtt + 15), fmax)

so that f is close to beta times excess over smoothed delay, capped at ``fmax``. A window of at least 1 stays at least
1, and ``wmin`` is stored as at least 1, so no reciprocal ever sees zero. The reply counts as a match and gives the
window update (local index, ``W'``).

**Revision with immediate decrease.** The ECO revision adds one case ahead of the others, after the first-sample
check: when excess > T (the delay exceeds twice the target), ``W'`` = clamp(W - ((W * fmax) >> 8)) and ``tdec'`` = rx,
counted as a decrease, whatever the gradient and the guard say. The base revision has this case switched off.

Cycle timing
------------

A transfer's cycle k is the cycle that ends with the rising edge at which it is taken. With no contention, a reply
moves through these registers, each loaded at the rising edge that ends the listed cycle:

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded
     - where
   * - k
     - input register (the port transfer)
     - south band
   * - k+1
     - dispatch register: class entry attached, slice decoded, credit taken
     - south band
   * - k+2
     - trunk register at mid-height
     - spine
   * - k+3
     - row tap register
     - spine
   * - k+4
     - slice input register
     - slice
   * - k+5
     - reply queue
     - slice
   * - k+6
     - I0: issue, record and ring addresses presented
     - slice
   * - k+7 to k+10
     - I1 to I4: match, filter, window; the forwarding register is loaded at the end of k+10
     - slice
   * - k+11
     - I5: record written back; slice output register loaded
     - slice
   * - k+12
     - row register of the update spine
     - spine
   * - k+13
     - mid-height register of the update spine
     - spine
   * - k+14
     - merge queue of the slice
     - north band
   * - k+15
     - window-update output register
     - north band

So ``wup`` valid rises in cycle k+16, and the idle latency is 16 cycles, against a limit of 18. A send moves the same
way to its slice's send queue at the end of k+5 and is written to its ring at the end of k+6 at the earliest. A send
of the reply's flow that reaches the slice in the same cycle is written first, so the reply issues a cycle later, and
older sends of its flow still in the input stage hold it there until they have moved.

Top level
---------

**Input stage.** Each of the four streams has a two-entry skid buffer whose ready comes from a register. The head of a
stream moves to the dispatch register when its slice's queue has a credit and, for a flow in range, no other skid
buffer holds an older entry of the same flow, whether reply or send. Of two entries of the same kind accepted in the
same cycle, stream 0 counts as older. A send and a reply accepted in the same cycle are not ordered, and neither holds
the other. An entry still counts in the cycle in which it moves, so the younger one follows a cycle later at the
earliest, and since sends and replies take the same number of cycles to their slice, it also reaches the slice later.
Two sends to one slice in one cycle need two credits. With one, only the older moves, and a head that waits for an
older entry of its flow leaves the credit to the other. A flow out of range moves on, is counted as a drop and is not
dispatched. The class entry is read from the table in the cycle that a reply moves, and the table can serve both reply
streams in every cycle.

**Dispatch trunk.** The dispatch registers drive a trunk up the spine with one register at mid-height and a tap
register at each row that feeds both slices of the row. The trunk never stalls, since credits guarantee room.

**Merge.** Each slice's updates run up the spine through a row register and a mid-height register into a merge queue
of 6 entries for that slice in the north band. Each cycle, each window-update output register that is empty or being
transferred is free. Up to two queue heads move to the free output registers, ``wup0`` first. Slices are taken in
round-robin order starting at the pointer, skipping a slice with an empty queue or with an update still waiting in an
output register, and at most one update per slice moves in a cycle. The pointer then moves to the slice after the last
one served. A popped entry returns a credit to its slice, which stops sending updates when it has none.

**Credits.** The top keeps a credit counter for each reply queue and for the send queue of every slice, and every
slice keeps one for its merge queue. Credits travel in registers like the data. A reply or send queue entry freed in
cycle t sets the slice's credit output register at the end of t, passes the row register (end of t+1) and the
mid-height register (end of t+2), and is added to the top's counter at the end of t+3, so a dispatch decision can use
it from cycle t+4. A merge queue entry freed in cycle t sets the north band's credit register at the end of t, passes
the mid-height register (end of t+1), the row register (end of t+2) and the slice input register (end of t+3), and is
added to the slice's counter at the end of t+4. A queue entry is freed in the cycle its content leaves: a reply at
issue, a send when it is written to its ring, a merge queue head when it moves to an output register.

**Register port.** The request is synchronized into ``core_clk`` by a two-flop synchronizer, the access is done in the
core domain, and its completion comes back the same way. Read data is held in a core register that does not change
until the request has fallen, and is taken into ``csr_clk`` only on the acknowledge. Counter reads broadcast the
counter select to every slice and take the slice's value three cycles later.

**Receive bus.** Two 528-bit registers on ``bus_clk``, one in the south band and one in the north band, cleared by the
bus domain's reset. The wires between them run up the spine on M5 and M7.

Slice
-----

**Queues.** Each reply stream has its own queue of 8 entries, and both can be written in one cycle. Sends share one
queue of 8 entries that takes two a cycle, stream 0 first, and gives one a cycle to the ring writer. A send entering
the queue at the end of cycle t records the replies of its flow that are then waiting in the reply queues, that is,
those that entered before cycle t and did not issue in t. The send at the head is not offered to the ring writer until
every reply it recorded has issued, and it holds the sends behind it meanwhile. Together with issue rule 6 below, this
keeps sends and replies of one flow in their order of arrival at the ring. A send that arrives after a reply of its
flow can therefore never overwrite the probe that the reply has still to read, however long the reply waits.

**Issue.** A slice issues at most one reply a cycle, from the head of one reply queue. In cycle t a head may issue when
all of these hold:

#. no reply issued in cycle t-1;
#. no reply of the same flow issued in cycles t-4 to t-1;
#. the other reply queue holds no older reply of the same flow, at any depth;
#. the update queue holds fewer than 8 updates counting one for every reply issued in cycles t-5 to t-1, so every
   reply in flight has room for its update;
#. either a reply of the same flow issued in cycle t-5, in which case this reply takes the whole record from the
   forwarding register and reads none, or no reply issued in cycle t-5 (whose write-back uses the record port in t)
   and the previous issue was not in cycle t-3;
#. the send queue holds no send of the same flow that did not record this reply. Such a send arrived before the reply
   or in the same cycle, and the reply reads the ring only after that send has been written.

When both heads may issue, the older goes, and stream 0 on a tie. A blocked head lets the other head go, so order is
kept per flow and not across flows.

Rule 5 keeps a backlogged slice at one issue every two cycles. Issues at t and t+3 would put every later
candidate cycle on a write-back and lock the slice at one issue every three cycles. A slice therefore serves up to half
a reply a cycle, and the block's two replies a cycle need at least four busy slices.

**Recurrence.** A reply issued in cycle t can be followed by a reply of the same flow in cycle t+5, which sees the
first one's record. The forwarding loop from the forwarding register through the record multiplexer and the match,
filter and window arithmetic back to the forwarding register is therefore exactly five cycles, and it must stay five.

**Ring writer.** In I1 a hit writes its clear into its ring (masked to the entry's half word). The send at the head of
the queue, once its recorded replies have issued, is written in cycle t when its ring is not being cleared in t, and
its word is not the word read in t or read in t-1 (the word of a reply in I0 or I1). So a ring read never meets a
write to its own word, and a send never lands ahead of a pending clear of its word.

**Initialization.** After a core reset the slice writes every record with its reset value and clears every ring word,
256 cycles, and only then returns its first credits.

**Output.** The forwarding stage pushes the update into an update queue of 8 entries, which feeds the slice output
register while the slice has merge credits. An empty queue passes the update straight to the output register.

Floorplan and clocking
----------------------

The die is 326.592 x 466.560 um. It holds the six slices in two columns of three on either side of a spine 70.848
um wide, with a south band of 21.600 um and a north band of 21.060 um.

The slice is 124.416 x 134.460 um. This outline is sized from the synthesized netlist of the current RTL, so that
standard cells and SRAMs fill 53% of its core at the floorplan (6,204.1 um2 of cells after the scan swap and 2,528.1
um2 of SRAMs over a core of 123.552 x 133.380 um, 52.99%), and the top's outline follows from it. The record SRAM sits
flush with the outer and south edges, and the four rings stand along the north edge as two face-to-face pairs whose
pins open south onto the match unit. The data, clock and reset pins face the spine, and the scan pins are on the outer
edge. The west column holds the slices as drawn and the east column mirrors them (MY), so that every copy's pins face
the spine. Rows of slices are 10.260 um apart, which keeps the plain channels under their 12 um limit, and the
channels hold no cells. The top's cells sit in the spine, the two bands and two narrow strips of rows between the
die's west and east edges and the slices' outer edges (2.376 um each). The strips hold the buffers of the scan ports,
which meet the slices' scan pins there, and the first buffer of each chain that crosses the die through a channel.

The spine width is set by its wires, not its cells. About 1,600 wires run north and south in it: the 528-bit bus,
the dispatch trunk, the update spine, counter data, credits, resets, test controls and the top's scan chains. Taking
half of M3's tracks, M5, and M7 less its power straps gives about 48 wires per um, so the spine needs about 67 um
when filled to half.

Slices route on M1 to M6 and carry their supply pins on M6. The top routes on M2 to M7, crosses a slice only on M7,
and joins every slice's M6 straps from M7 straps over the whole die, which are its own supply pins. Each strip has a
VDD and VSS pair of M7 straps of its own, since it is narrower than the strap pitch.

``core_clk`` enters at the south end of the spine. The slices' clock pins hang on a trunk of their own up the middle
of the spine with a tap in each row, and each tap is delayed so that its slices' registers, at the slice view's
insertion delay behind the pin, are clocked with the mean of the top registers that launch into those slices or
capture from them, which are the other ends of every path across the boundary. The top's registers of each clock
are on the tree builder's own tree, and ``bus_clk`` forms one cluster for each of its two stages.
