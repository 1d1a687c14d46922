Top placement: ports of the top's own scan chains
==================================================

The top stitches its own flops into 28 chains after global placement (24 on ``core_clk``,
three on ``bus_clk``, one on ``csr_clk``), and the flow constraints time every chain port
with 40% of its clock's period in the functional mode. In the first run with the slice's
view and the flow constraints (top-01) the floorplan put these 28 port pairs on the west and
east edges of the south band. Chains cut from the north band and the upper spine then sent
both ends down the spine, and the chain outputs missed by up to 557 ps:

.. code-block:: text

   core_clk  WNS   -556.6 ps  TNS    -4983.2 ps  failing endpoints   102  hold    11.4 ps
   bus_clk   WNS    -67.4 ps  TNS     -153.0 ps  failing endpoints     3  hold    41.6 ps
   scan_out[151] (output)                633.60 1190.17 -556.57 (VIOLATED)

We changed two things. A chain now runs along strips 20 rows high inside its band and ends
on an eastward strip, and after stitching the placement stage moves each of the top's chain
ports into the channel or band nearest to the chain's first or last flop. In top-02 the move
also took the slices' chain ports along, because global placement had put buffers on their
nets and the query no longer reached the slice pin. The port of slice 7's chain 15 ended up
in the south band, 560 um from its pin:

.. code-block:: text

   g_slice[7].u_slice/scan_in[15] (cce_slice) 1024.19 1608.44 -584.24 (VIOLATED)

The query now follows buffers from the port to the slice pin, and the slices' chain ports
stay beside their pins (top-03).

.. list-table::
   :header-rows: 1

   * - run
     - top chain ports
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - bus_clk WNS (ps)
     - worst endpoint
   * - top-01
     - south band
     - -556.6
     - -4983
     - -67.4
     - ``scan_out[151]``
   * - top-02
     - beside the chain ends, slice ports lost behind buffers
     - -584.2
     - -10173
     - +65.5
     - ``g_slice[7].u_slice/scan_in[15]``
   * - top-03
     - beside the chain ends
     - -67.9
     - -4074
     - +65.8
     - ``u_merge/g_queue[7].u_queue/count_q[3]``

Between top-01 and top-02 the slice grew from 114.480 x 126.360 um to 117.072 x 129.600 um
and the top RTL lost about 4,500 cells, so not all of the change comes from the scan ports.
The slack of top-03 was later found to be optimistic on every path out of a slice (see "Top
placement: insertion delay in the placed slice's view"). Nothing was routed, and the chains
were not shifted in simulation.
