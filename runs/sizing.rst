Slice count
===========

The plan sets ``NUM_SLICES`` (6 to 8) to the count that brings the placed cell total nearest 208,000. We counted
cells on the first full-size runs of both levels, with the RTL of commit 129c693 for the slice and 9508b31 for the
top, built at eight slices.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - flops
     - placed standard cells
     - run
   * - ``cce_slice``
     - 35,184
     - 5,569
     - 39,621
     - slice-03
   * - ``pukeko_cce`` (eight slices)
     - 32,255
     - 8,822
     - 35,264
     - top placement run

The top shrinks a little with fewer slices (merge queues, row taps, trunk), so its count at eight slices bounds it.

.. list-table::
   :header-rows: 1

   * - ``NUM_SLICES``
     - placed total, estimated
     - distance from 208,000
   * - 6
     - 6 x 39,621 + 35,264 = 273,000
     - +65,000
   * - 7
     - 7 x 39,621 + 35,264 = 312,600
     - +104,600
   * - 8
     - 8 x 39,621 + 35,264 = 352,200
     - +144,200

We build six slices. The slice is about 65% above the plan's estimate of 24,000 cells, mostly from the reply queues,
which hold each reply with its 112-bit class entry (2 x 8 x 165 flops), and from the timing repair of the recurrence.
At six slices the block keeps 1,536 flows and still carries two replies and two sends a cycle, which the model tests
show at 6, 7 and 8 slices.

The restructured recurrence (commit 134de39 and later) made the slice larger: run slice-06 placed 46,689 cells and
carried 56,512 after the clock tree and repair. With the top's 32,468 placed cells at six slices (run top-07) the
total is about 371,000, and six slices remains the count nearest 208,000. The count stays an open item.
