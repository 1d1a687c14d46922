Top placement: slice chains that cross the die
==============================================

Each slice has its scan pins on its outer edge, and the top's chain inputs are on the west
edge and its outputs on the east edge. A chain of an east slice therefore starts at the west
edge, and a chain of a west slice ends at the east edge. Both cross the die in the channel or
band nearest to the slice's scan pin, through the spine. The channels hold no cells, so the
only place for a buffer between the slice and the far edge is the spine, 120 um from either.

With six slices (top-06) nine chain outputs of the west slices missed the functional budget
of the chain ports, 40% of the period. Placement had put the first buffer of slice 0's
chain 10 into the south-west corner of the south band, 115 um below the slice pin, and the
chain then ran back up to the spine:

.. code-block:: text

   g_slice[0].u_slice/scan_out[10] (cce_slice)   255.1   255.1
   place11475/Y (BUFx6f_ASAP7_75t_SL)            107.2   362.3   at (3.672, 19.440)
   wire2847/Y (BUFx16f_ASAP7_75t_SL)             263.0   625.3   at (140.292, 156.060)
   scan_out[10] (out)                             80.4   705.7
   -72.1   slack (VIOLATED)

Each crossing now gets a repeater of its own (a BUFx12f) in the middle of the spine at the
height of its port. The placement stage removes the buffers that global placement put on the
crossing, inserts the repeater and keeps repair off the two nets. There are 96 crossings at
six slices, 16 for each slice.

A first version took the buffers out by editing the database, and ``repair_design`` then
stopped with a segmentation fault in ``sta::dbNetwork::findFlatDbNet``. The buffers are now
removed with ``remove_buffers``, each name checked first, since a name that matches nothing
makes it remove every buffer of the design.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - failing endpoints
     - bus_clk WNS (ps)
   * - top-06
     - six slices, crossings buffered by repair
     - -72.1
     - -398
     - 9
     - +129.8
   * - top-07
     - a repeater in the spine for each crossing
     - +3.4
     - 0
     - 0
     - +129.8

top-07 meets every setup check at the slow corner on placement parasitics:

.. code-block:: text

   core_clk  WNS      3.4 ps  TNS        0.0 ps  failing endpoints     0  hold    11.4 ps
   bus_clk   WNS    129.8 ps  TNS        0.0 ps  failing endpoints     0  hold    40.9 ps
   csr_clk   WNS   5031.2 ps  TNS        0.0 ps  failing endpoints     0  hold    40.8 ps
   cells 32468, cell area 5365.8 um2, SLVT 17.9%

The worst paths by unit:

.. code-block:: text

   dispatch trunk   +331.6 ps  from the core reset synchronizer to a row tap
   merge             +18.4 ps  from wup0_ready to a merge queue's count
   bus stages       +129.8 ps  at bus_out[526], +270.3 ps into the south stage
   input stage        +3.4 ps  inside the send skid buffer
   class table      +408.6 ps  from the register port's held address
   into a slice     +555.4 ps  counter select
   out of a slice   +309.1 ps  counter data into the read register

The worst path of the top now runs inside the input stage, from a flow bit at the head of
the send skid buffer (``head_data[43]``) through about 25 cells of slice decode and credit
check to the skid buffer's own load. The repeaters' nets were estimated, not routed, and the
chains were not shifted in simulation. Hold was read with ideal clocks only.

A clean rebuild of top-07 from synthesis into a separate folder gave the same figures. With
four threads the stages took 98 s (synthesis), 15 s (floorplan), 182 s (power grid), 272 s
(placement) and 24 s (report).
