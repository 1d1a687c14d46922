Pukeko-CCE interface
====================

This document gives everything that is visible at the ports and in the registers of ``pukeko_cce``, the top level, and of
``cce_slice``, the hardened flow-state slice. The block's function and its cycle timing are in the specification.
Fields are listed from the most significant bit down. A transfer on a valid/ready port happens at the rising edge that
ends a cycle in which both valid and ready are 1, and we call that cycle the transfer's cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 900 MHz (1.111 ns). Slices, dispatch, class table, merge and counters.
   * - ``bus_clk``
     - in
     - 1,000 MHz (1.000 ns). The two stages of the receive bus.
   * - ``csr_clk``
     - in
     - 100 MHz (10 ns). Register port.
   * - ``core_rst_n``
     - in
     - Active low, asynchronous to every clock. Resets the ``core_clk`` domain.
   * - ``bus_rst_n``
     - in
     - Active low, asynchronous. Resets the ``bus_clk`` domain.
   * - ``csr_rst_n``
     - in
     - Active low, asynchronous. Resets the ``csr_clk`` domain.

The three clocks are asynchronous to each other. Each reset is synchronized on both edges inside its own domain by a
three-stage chain, so a reset takes effect only on clock edges. A domain's clock must run while its reset is asserted
for at least 4 cycles of that clock. Outside its reset, ``csr_clk`` may stop while ``csr_req`` and ``csr_ack`` are 0,
and ``bus_clk`` at any time, ``bus_out`` then holding its value.

The ports of a domain close one cycle before its logic enters reset and open after the logic has left it. In detail,
counting from the first rising edge that samples the pin's new level, when a reset pin falls the domain's port gate
falls at the third edge, every ready, every output valid and ``csr_ack`` of the domain are 0 from then on, and the
domain's registers are cleared from the fourth edge on. When the pin rises, the registers leave reset at the third
edge and the ports open at the fourth edge at the earliest. The core reset reaches the slices' registers through two
more registers, so they are cleared and leave reset two edges later than the top's. A transfer that completes before
the port gate falls is taken by the logic and then lost in the reset, exactly as if it had been accepted just before
the reset.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Every flow record, send-time ring, queue, class entry, the class staging register and every counter returns to
       its reset value. Stream ports are closed. After release every slice initializes its memories (256 cycles), and
       the stream ports open once every slice has finished, about 270 cycles after release. A register access that
       arrives while the core domain is in reset or initializing waits and completes afterwards. An access in progress
       when the pin falls completes before the reset or is done again after initialization, and which of the two is
       free. A read then returns the value from before or after the reset, and a write of a class word 3 that is done
       again commits the staging register's reset words with it.
   * - ``bus_rst_n``
     - Both bus stages clear to 0, so ``bus_out`` is 0 from the fourth edge after the pin falls. It carries data
       again from the fifth edge after the pin rises, starting with the ``bus_in`` of the cycle that ends at the
       fourth. Nothing else changes.
   * - ``csr_rst_n``
     - The register port's handshake returns to idle and ``csr_ack`` is 0. An access in progress is abandoned, and
       the master must start it again. A request still up when the port opens is taken as a new access, so a write
       that the core had already done is done again. A class write that the core domain had already taken stays
       done. Flow state, class table and counters are not touched.

Stream ports
------------

All stream ports are in the ``core_clk`` domain. Ready outputs are driven from registers, so a sender may hold valid
without looking at ready first, and ready never depends on valid in the same cycle. A sender must hold valid and
data until the transfer completes.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - description
   * - ``snd0_valid``, ``snd0_ready``, ``snd0_data``
     - in, out, in
     - 1, 1, 48
     - south
     - Send stream 0 from the transmit path.
   * - ``snd1_valid``, ``snd1_ready``, ``snd1_data``
     - in, out, in
     - 1, 1, 48
     - south
     - Send stream 1.
   * - ``rpl0_valid``, ``rpl0_ready``, ``rpl0_data``
     - in, out, in
     - 1, 1, 64
     - south
     - Reply stream 0 from the receive parser.
   * - ``rpl1_valid``, ``rpl1_ready``, ``rpl1_data``
     - in, out, in
     - 1, 1, 64
     - south
     - Reply stream 1.
   * - ``wup0_valid``, ``wup0_ready``, ``wup0_data``
     - out, in, out
     - 1, 1, 32
     - north
     - Window-update stream 0 to the transmit scheduler.
   * - ``wup1_valid``, ``wup1_ready``, ``wup1_data``
     - out, in, out
     - 1, 1, 32
     - north
     - Window-update stream 1.

.. list-table:: Field layout
   :header-rows: 1

   * - stream
     - fields, most significant first
   * - send (48)
     - flow [47:37], sequence [36:24], send time [23:0]
   * - reply (64)
     - flow [63:53], class [52:49], sequence [48:36], receive time [35:12], remote dwell [11:0]
   * - window update (32)
     - flow [31:21], window [20:0]

Timestamps count in the NIC's timestamp unit and wrap at 2^24. The window is in the scheduler's window units. Every
send and reply whose flow is below 256 times ``NUM_SLICES`` is taken. A flow at or above that limit is accepted, counted
as a drop on its stream and otherwise ignored. The block is built with six slices, so it takes flows 0 to 1,535 and
drops flows 1,536 to 2,047.

Every reply that matches its probe with a positive delay gives exactly one window update, and every other reply gives
none. Window updates of one flow leave in the order of that flow's replies at the ports, whichever stream they use.
A later update of a flow becomes valid only after the earlier one has been transferred. Updates of different flows
may leave in any order and on either stream.

Replies of one flow are processed in the order in which they were accepted. Two replies of one flow accepted in the
same cycle are taken stream 0 first. Sends are written in the same order, so where two probes of a flow share a ring
slot the later one is kept. Sends and replies of one flow also reach the rings in the order in which they were
accepted, however long backpressure holds either of them, and a send and a reply of one flow accepted in the same
cycle may be taken in either order. So a send accepted after a reply of its flow never changes what that reply finds.
A reply finds its probe when the probe's send was accepted in an earlier cycle, no later probe of that ring slot was
accepted before the reply or in its cycle, and no earlier reply with the same sequence bits 8 to 0 has hit it and so
cleared it (the specification's Reply processing gives the slot and tag of a probe).

While ``wup0_ready`` and ``wup1_ready`` are 0, replies collect in the block. A send whose flow has an older reply
still waiting is then held until that reply has been processed, and so are the sends behind it on its stream and in
its slice. ``snd0_ready`` and ``snd1_ready`` can therefore stay 0 for as long as the window-update outputs stall, and
the scheduler must never make ``wup0_ready`` or ``wup1_ready`` wait for a send to be accepted.

Receive bus
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - description
   * - ``bus_in``
     - in
     - 528
     - south
     - Receive bus from the MAC, ``bus_clk`` domain.
   * - ``bus_out``
     - out
     - 528
     - north
     - The same bus to the packet buffer, two ``bus_clk`` cycles later.

The bus carries no handshake. ``bus_out`` in cycle k+2 equals ``bus_in`` in cycle k, bit for bit.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``csr_req``
     - in
     - 1
     - Request, held until ``csr_ack`` rises.
   * - ``csr_we``
     - in
     - 1
     - 1 for a write. Stable while ``csr_req`` is 1.
   * - ``csr_addr``
     - in
     - 10
     - Word address. Stable while ``csr_req`` is 1.
   * - ``csr_wdata``
     - in
     - 32
     - Write data. Stable while ``csr_req`` is 1.
   * - ``csr_ack``
     - out
     - 1
     - Acknowledge.
   * - ``csr_rdata``
     - out
     - 32
     - Read data, valid while ``csr_ack`` is 1 after a read, and 0 otherwise.

All register-port signals are in the ``csr_clk`` domain and are on the west edge. The handshake has four phases:
the master raises ``csr_req``, the block raises ``csr_ack`` when the access is done, the master lowers ``csr_req``,
and the block lowers ``csr_ack``. The master starts the next access only after ``csr_ack`` is 0. An access takes about
10 ``csr_clk`` cycles. Writes to read-only or unused addresses are acknowledged and have no effect. Reads of unused
addresses return 0.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x50434345
   * - 0x001
     - ``CONFIG``
     - RO
     - [3:0] ``NUM_SLICES``
   * - 0x002
     - ``STATUS``
     - RO
     - [0] every slice has finished its initialization
   * - 0x040 + 4c + w
     - ``CLASS[c].WORD[w]``
     - RW
     - Class c (0 to 15), word w (0 to 3), below
   * - 0x100 + 8s + k
     - ``SLICE[s].COUNT[k]``
     - RO
     - Counter k (0 to 6) of slice s, below; k = 7 reads 0
   * - 0x180 + 2m + j
     - ``STREAM[m].COUNT[j]``
     - RO
     - Stream m: 0 ``snd0``, 1 ``snd1``, 2 ``rpl0``, 3 ``rpl1``, 4 ``wup0``, 5 ``wup1``; j = 0 transfers, j = 1 drops
       (always 0 for ``wup``)

.. list-table:: Class entry
   :header-rows: 1

   * - word
     - bits
     - field
     - reset value
   * - 0
     - [23:0]
     - target delay ``T``
     - 0x000800
   * - 0
     - [26:24]
     - filter gain ``g`` (the smoothed delay moves by 2^-g of the error)
     - 3
   * - 1
     - [15:0]
     - additive increase ``a``
     - 0x1000
   * - 1
     - [23:16]
     - decrease factor ``beta``, in 1/256
     - 0x80
   * - 1
     - [31:24]
     - maximum decrease factor ``fmax``, in 1/256
     - 0x40
   * - 2
     - [20:0]
     - window minimum ``wmin``; a write of 0 stores 1
     - 1
   * - 2
     - [31:21]
     - gradient threshold ``gth``, signed, in 1/256
     - 0x400 (-4.0)
   * - 3
     - [20:0]
     - window maximum ``wmax``
     - 0x1FFFFF

Unlisted bits read 0. Words 0 to 2 of any class are written into one staging register and are not yet used. A write
of word 3 of class c writes the staging register's three words and the new word 3 into class c together, in one
``core_clk`` cycle. A reply therefore sees either the whole old entry or the whole new one. Reads return the entry in
use, never the staging register. Software writes words 0, 1, 2 and 3 of one class in that order. The staging register
is cleared to the reset entry by a core reset.

A reply uses the class entry as it stands in the cycle in which it moves from the top's input register to the dispatch
register. That is the cycle after its transfer, or later while its slice's reply queue is full or while the input
stage holds it for the order of its flow. A class write completes on the register port a few ``core_clk`` cycles after
it takes effect, so in a block without backpressure replies accepted within about 10 ``csr_clk`` cycles before
``csr_ack`` rises may see either entry.

.. list-table:: Slice counters
   :header-rows: 1

   * - k
     - counts
   * - 0
     - replies issued
   * - 1
     - matches: replies that found their probe with a positive delay
   * - 2
     - misses: no probe with the reply's tag, or a delay of zero or less
   * - 3
     - increases
   * - 4
     - decreases
   * - 5
     - guard holds: decreases refused because one happened within the last round trip
   * - 6
     - sends written to the rings

Every counter is 32 bits, starts at 0 after a core reset and wraps. A read takes a snapshot at one ``core_clk``
cycle during the access. Stream transfers count at the port; ``rpl``, ``snd`` drops count flows out of range.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - description
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable; also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 in test. Takes each reset from its pin and not from the synchronizer. Every register resets synchronously,
       so a reset pin then acts at the next rising edge of its clock, on the registers and on the port gate alike.
       The slices' registers take the core reset two edges later, since it is registered once in their row and once
       in the slice.
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - west
     - Chain inputs.
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - east
     - Chain outputs.

In functional use ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is ignored. Each slice has its own chains on
their own port pairs. Chains hold at most 400 flops and never mix clock domains. ASAP7's scan flop has only an
inverted output, so the data at ``scan_out`` is the complement of the flop contents for an odd count of inversions
along the chain. The chain map is generated with the netlist.

Slice ports
-----------

``cce_slice`` sits in the top's columns, with all functional pins on the edge facing the spine and its scan pins on
the outer edge. Every port is registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - Clock and the top's synchronized core reset, active low, re-registered per row
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Test controls
   * - ``rpl0_valid``, ``rpl0_data``
     - in
     - 1, 165
     - Reply from stream 0, with its class entry
   * - ``rpl1_valid``, ``rpl1_data``
     - in
     - 1, 165
     - Reply from stream 1
   * - ``rpl_credit``
     - out
     - 2
     - Bit s: one entry of reply queue s was freed
   * - ``snd0_valid``, ``snd0_data``
     - in
     - 1, 41
     - Send from stream 0
   * - ``snd1_valid``, ``snd1_data``
     - in
     - 1, 41
     - Send from stream 1
   * - ``snd_credit``
     - out
     - 1
     - One entry of the send queue was freed
   * - ``upd_valid``, ``upd_data``
     - out
     - 1, 29
     - Window update: local index [28:21], window [20:0]
   * - ``upd_credit``
     - in
     - 1
     - One entry of the top's merge queue for this slice was freed
   * - ``cnt_sel``
     - in
     - 3
     - Counter select
   * - ``cnt_data``
     - out
     - 32
     - Selected counter, two cycles after ``cnt_sel``
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SLICE_SCAN_CHAINS``
     - Scan chains

.. list-table:: Slice data fields
   :header-rows: 1

   * - port
     - fields, most significant first
   * - reply (165)
     - local index [164:157], sequence bits 8 to 0 [156:148], receive time [147:124], dwell [123:112],
       class entry [111:0] as words 3, 2, 1, 0 below
   * - class entry (112)
     - ``wmax`` [111:91], ``gth`` [90:80], ``wmin`` [79:59], ``fmax`` [58:51], ``beta`` [50:43], ``a`` [42:27],
       ``g`` [26:24], ``T`` [23:0]
   * - send (41)
     - local index [40:33], sequence bits 8 to 0 [32:24], send time [23:0]

The local index of flow f is f div ``NUM_SLICES`` and its slice is f mod ``NUM_SLICES``. The slice holds two reply
queues of 8 entries (one per stream) and one send queue of 8 entries. The top keeps one credit counter for each queue
of each slice, which starts at 0 after reset. A slice returns the first credits after its initialization, one per
cycle per queue until each queue's 8 credits are out. The slice keeps one credit counter for the top's merge queue
of 6 entries, which starts at 6.
