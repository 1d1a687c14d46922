Top floorplan from the placed slice
===================================

The floorplan stage reads the slice's outline from its abstract and builds the die around
it: two columns of slices beside the spine, slice 2r west and 2r+1 east in row r, the east
copies mirrored, a south and a north band, and a margin of two x grid steps (3.456 um) on the
west and east. Corners of slices sit on a 1.728 um grid in x (site width and M7 pitch) and on
a 2.160 um grid in y (row height and the M4 pitch of the slice's pins). The row pitch is the
grid step nearest to the slice height plus 10 um.

The slice of the trial placement is 117.072 x 129.600 um, against the 100 x 110 um of the
first cut, because trial synthesis gave about 35,700 cells for each slice instead of 24,000.
With the default of six slices (top-06) the stage reports:

.. code-block:: text

   Die 312.768 x 453.600 um, slice 117.072 x 129.600 um
   Spine 71.280 um (x 120.528 to 191.808), channels 10.800 um, south band 21.600 um, north band 21.600 um
   Grid x 1.728 um, y 2.160 um, row pitch 140.400 um

.. list-table::
   :header-rows: 1

   * - figure
     - first cut (eight slices)
     - eight slices (top-05)
     - six slices (top-06)
   * - slice (um)
     - 100 x 110
     - 117.072 x 129.600
     - 117.072 x 129.600
   * - die (um)
     - 275 x 540
     - 312.768 x 594.000
     - 312.768 x 453.600
   * - spine (um)
     - 70
     - 71.280
     - 71.280
   * - channels (um)
     - 10, at most 12
     - 10.800
     - 10.800
   * - south and north band (um)
     - 20
     - 21.600
     - 21.600

The spine is 1.28 um wider than planned because the east column snaps up to the x grid.
Rows exist only in the spine and the bands, so the channels stay plain and the top's cells
cannot land beside or between slices. Taps and end caps go into those rows (2,936 taps and
4,384 end caps at eight slices).

The power grid joins every slice. At eight slices each supply has 28 M7 straps, 0.544 um
wide, and 2,016 via arrays from M7 down to the slices' M6 straps, and the grid check finds
every shape connected:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The first grids (up to top-07) left the stacked vias from the rails up to M7 with pdngen's
default arrays, whose V6 cuts stand 34 nm apart, against the 45 nm of the rule deck:

.. code-block:: text

   via6 544x54 name=via6_7_544_54_1_8_66_66 cuts=8 ... cutsize=32

From top-08 every array of that stack uses a cut pitch of 78 nm, as the arrays onto the
slices already did, and the placed timing is unchanged:

.. code-block:: text

   via6 544x54 name=via6_7_544_54_1_7_78_78 cuts=7 ... cutsize=32
   via6 544x288 name=via6_7_544_288_4_7_78_78 cuts=28 ... cutsize=32

Not checked here: static IR drop, routing of the pins and channels, and the rule deck on
the grid's vias.
