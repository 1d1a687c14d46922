Top clock tree: leaves with late port registers
===============================================

Sign-off holds every register on a path from or to a functional port within 5% of the period
of the mean clock arrival of its clock's registers, at every corner: 55.55 ps for ``core_clk``.
The make signoff of commit d1cc8aa (top-22) missed this by 0.05 ps at FF, on the input skid
buffers of stream 0, and the same registers took the top's only two hold misses:

.. code-block:: text

   port_skew/func/FF/core_clk  0.055596 ns (at most 0.05555),
       u_input_stage/g_skid[0].u_rpl/next_data[45]$_DFFE_PP_/CLK at 0.4121, mean 0.3565;
       3 of 666 port registers over
   hold/func/FF  -0.006141 ns, rpl0_valid to u_input_stage/g_skid[0].u_rpl/head_data[51]$_DFFE_PP_/D;
       2 of 18252 endpoints miss

The flow's stage reports show the offset growing from stage to stage (``core_clk`` port
register offset, slow and fast corner):

.. list-table::
   :header-rows: 1

   * - stage of top-22
     - parasitics
     - slow (ps)
     - fast (ps)
   * - clock tree
     - placement estimate
     - 35.2
     - 36.2
   * - global route
     - global-route estimate
     - 50.4
     - 52.5
   * - routed, before the ECO
     - extracted
     - 53.9
     - 55.9
   * - final
     - extracted
     - 53.6
     - 55.6

Cause
-----

The capture clock path of ``g_skid[0].u_rpl/head_data[51]`` at FF on top-22's final database
(flow constraints, extracted parasitics) against that of the same register of stream 1:

.. code-block:: text

   stream 0                                      stream 1
   clkbuf_2_0_0_core_clk/Y   21.87   284.37      clkbuf_2_1_0_core_clk/Y   19.56   282.05
   clkbuf_3_0_0_core_clk/Y   59.54   343.91      clkbuf_3_2_0_core_clk/Y   22.20   304.26
   clkbuf_4_0__f_core_clk/Y  20.05   363.95      clkbuf_4_5__f_core_clk/Y  21.34   325.60
   clkbuf_leaf_151_core_clk/Y 77.85  441.80      clkbuf_leaf_101_core_clk/Y 60.94  386.54

Both skid buffers sit in the south band, at y 2 to 15 um, on either side of the spine. The
tree builder put ``clkbuf_3_0_0`` at (141, 69) and ``clkbuf_4_0__f`` at (138, 50), and the
latter drives 17 leaves spread from y 6 to 51 um, so the stream-0 registers come two long hops
after their branch: 55 ps after those of stream 1.

Fix
---

The clock-tree stage now finds, after the tree and its leaf moves, every leaf that holds a
port register more than 25 ps after its clock's mean (slow corner, placement estimates). Such
leaves are fed from one new buffer at their centre, driven from the net three levels above
the leaf (for stream 0, the output of ``clkbuf_2_0_0``). That takes one level of the tree and
its long wire off their path. The 25 ps leaves room for the 20 ps that the offset gained
between the tree's estimates and extraction on top-22.

Both versions of the step were tried on top-22's clock-tree database (``5_cts.odb`` of the
d1cc8aa run) by a scratch script that ran the step and then the stage report, with the flow
constraints and placement estimates, not in a flow run:

.. list-table::
   :header-rows: 1

   * - version
     - buffers
     - ``core_clk`` port register offset, slow (ps)
     - fast (ps)
     - ``core_clk`` skew, slow / fast (ps)
   * - top-22 as built
     - 0
     - 35.2 (stream 0 skid)
     - 36.2 (stream 0 skid)
     - 72.8 / 64.1
   * - a new buffer for each late leaf, fed two levels above it
     - 11
     - 27.2 (``init_done``)
     - 31.2 (stream 0 skid)
     - 102.1 / 86.0
   * - one buffer for the late leaves, fed three levels above them (kept)
     - 1
     - 28.1 (``init_done``)
     - 21.5 (``u_merge/port_open_q``)
     - 69.6 / 53.9

The first version hung eleven new buffers on ``clkbuf_3_0_0``, whose other leaves then came
later (the slow skew rose to 102 ps), and it left the stream-0 skid at 31 ps. The kept version
moved ten leaves (180 port registers) onto ``clkbuf_port_0``; the worst port register is no
longer in the skid buffer. 
In the make signoff of commit 79c7345 (top-23) the step moved ten leaves onto ``clkbuf_port_0``, driven from
``clknet_3_0_0_core_clk``. The ``core_clk`` port register offset (slow / fast, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - top-22
     - top-23
   * - clock tree
     - 35.2 / 36.2
     - 30.4 / 25.7
   * - global route
     - 50.4 / 52.5
     - 36.3 / 31.3
   * - routed, before the ECO
     - 53.9 / 55.9
     - 41.5 / 34.7
   * - final
     - 53.6 / 55.6
     - 41.9 / 34.9

Sign-off's port skew items pass on both top levels. The skid of stream 0 still misses hold by 7.8 ps at FF on 48
input paths after the post-route ECO (``make signoff`` record): ``clkbuf_port_0`` drives ten leaves spread across
the south band, a 97 ps hop at FF.
