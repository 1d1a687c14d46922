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

Two repeaters for each crossing
-------------------------------

From top-16 on, the global-route stage also puts one buffer on each crossing beside the
slice's outer edge, so a crossing ran from that buffer or the chain port to the repeater in
the middle of the spine and on, about 160 um a leg, through a channel. The make signoff of
commit d1cc8aa (top-22) ended with four such inputs over the kit's 320 ps, which the ECO on the
routed database could not repair, since a channel holds no cell and the ECO's buffers were
legalized away from the wire:

.. code-block:: text

   extracted  global-route estimate   pin (slow corner, top-22 correlation report)
       399.6     296.7  scan_repeater_8416412/A   from crossing_buffer_8424453 at x 1.1 um, repeater at x 161.0 um
       391.9     300.6  crossing_buffer_2324392/A from scan_repeater_2316351 at x 159.1 um, buffer at x 318.2 um
       390.6     298.8  crossing_buffer_4324412/A
       378.7     299.6  crossing_buffer_2824397/A

Each crossing now has two repeaters, one 3 um inside each edge of the spine (x 127.4 and
191.8 um), so that the legs are the slice column with its strip, about 127 um, and the spine,
about 64 um. The stage inserts both on the port's net, finds each new repeater as the buffer
that the crossing did not have before (the insertion command adds a suffix of its own to the
name), puts the one beside the port on the port's side of the spine, and stops if a crossing
does not reach its slice pin through exactly three nets. On top-22's placed database the
stage gave, for example:

.. code-block:: text

   scan_in[20]  (x 0):  scan_repeater_916597 at x 127.4 -> scan_repeater_816596 at x 191.8
                        -> g_slice[1].u_slice/scan_in[4]
   scan_out[0]  (x 321.3): g_slice[0].u_slice/scan_out[0] -> scan_repeater_9616684 at x 127.4
                        -> scan_repeater_9716685 at x 191.8 -> scan_out[0]

For a wire whose slew is set by its own resistance and capacitance, the slew grows with the
square of the length, so 127 um legs should take about 0.63 of the 160 um legs' slew. On the
global-route database of the trial build of commit b818c6f the worst crossing input was ``scan_repeater_917258/A``
at 248 ps (top-22 at the same stage: about 300 ps). In the make signoff of commit 79c7345 (top-23) no pin of the
routed top is over 320 ps (swap stage: 0 pins over before its swaps), and sign-off's slew items pass on both top
levels.
