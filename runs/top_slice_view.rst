Top placement: insertion delay in the placed slice's view
=========================================================

The top is timed through the slice's Liberty view, written by ``write_timing_model`` from
the placed slice with ideal clocks. In top-03 a path out of a slice started with a negative
arc, so every path that begins inside a slice looked about 1 ns better than it is:

.. code-block:: text

        0.0    0.0 ^ g_slice[7].u_slice/core_clk (cce_slice)
     -884.7 -884.7 ^ g_slice[7].u_slice/cnt_data[9] (cce_slice)

The view's arcs are measured with ideal clocks, but its clock tree paths are not. They came
out at 1078 ps, the delay of the unbuffered clock gates of the placed slice:

.. code-block:: text

   timing_type : max_clock_tree_path;
     values("1078.03406");

The top takes that figure as the slice's insertion delay and moves the slice's output arcs
earlier by it. Zero wire RC on the clock did not change it, so the delay sits in the
gates. The view script now sets both clock tree paths to zero after writing, which is what
an ideal clock means, and the same arc reads +193 ps. A view of the slice after its clock
tree would be written with propagated clocks and keep them.

With the true arcs, seven chain outputs of the west slices failed (top-04). Their route from
the slice's outer edge to the east edge runs through a channel, which holds no cells, so the
first buffer can only stand in the spine, 120 um from the slice pin. Setup repair placed
buffers along the wire, and legalization moved some of them up to 118 um. A second setup
repair after legalization sizes the buffers where they landed (top-05):

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -162.554 |        0.0 |     -762.3 |      7
       final |       0 |      75 |        0 |      0 |     0 |    +0.0% |  -48.582 |        0.0 |     -256.9 |      7
   [INFO RSZ-0051] Resized 75 instances: 53 up, 0 up match, 0 down, 22 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

In the same change the window-update pins moved next to each other in the middle of the north
edge, with the outgoing bus split on both sides.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - failing endpoints
     - bus_clk WNS (ps)
   * - top-03
     - view with 1078 ps of insertion
     - -67.9 (optimistic)
     - -4074
     - 125
     - +65.8
   * - top-04
     - view without insertion, one setup repair
     - -162.6
     - -762
     - 7
     - +46.9
   * - top-05
     - second setup repair after legalization
     - -48.6
     - -258
     - 7
     - +46.9

The worst paths of top-05 by unit, at the slow corner on placement parasitics:

.. code-block:: text

   dispatch trunk   +382.0 ps
   merge              +4.7 ps
   bus stages        +46.9 ps at bus_out[437], +171.9 ps into the south stage
   input stage       +44.6 ps
   class table      +291.9 ps
   into a slice     +467.4 ps
   out of a slice   +317.0 ps (to a flop)

The seven misses left are chain outputs of the west slices, which leave the slice 240 to
280 ps after the clock. A repeater for each crossing closed them later (see "Top placement:
slice chains that cross the die"). Hold was read with ideal clocks only, and nothing was
routed.
