Slice route: the restructured recurrence to GDS
================================================

slice-06 takes the restructured recurrence (RTL 9b23a91, with the Booth-coded reciprocals and
the carry-save window chain of 134de39) from synthesis to GDS in a clean clone, with the
stages of ``make final-views-cce_slice``. Synthesis gives 48,091 cells and 6,035 flops, 23%
more than before, so the floorplan grows to 124.848 x 137.160 um at 53.1% utilization. The
placed slice meets setup (+2.1 ps at SS) where the old recurrence read -31.3 ps.

Two faults of the new stages showed up on the way and were fixed before this run finished:
``filler_placement`` stopped at the first gap beside an SLVT cell (``DPL-0050 No fillers found
for SLVTN``), so fill now takes every Vt's decaps and fillers, and ``detailed_route`` refuses
``-bottom_routing_layer`` in this OpenROAD (``DRT-0509``), so it reads the layers from
``set_routing_layers``.

Global route used 37% of M2, 39% of M3 and under 14% above, with no overflow. The detailed
router needed five iterations, almost all of its work on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10240.
   [INFO DRT-0199]   Number of violations = 1171.
   [INFO DRT-0199]   Number of violations = 749.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 231235 um.
   Total number of vias = 498040.

Results by stage
----------------

Setup and hold in ps at SS and FF, with the parasitics of each stage. The port registers'
column gives the largest distance of a register on a port path from the mean clock arrival at
SS, against sign-off's 55.6 ps (5% of the period).

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - TNS SS
     - hold SS / FF
     - port registers
     - cells
     - area (um2)
     - runtime (s)
   * - placement
     - +2.1
     - 0
     - 
     - 
     - 46,689
     - 
     - 625
   * - clock tree
     - +3.0
     - 0
     - +34.0 / +14.3
     - 42.3
     - 56,134
     - 7,191
     - 238
   * - global route
     - +0.7
     - 0
     - +35.3 / +14.8
     - 43.0
     - 56,512
     - 7,220
     - 462
   * - detailed route, extracted
     - -15.3
     - -204
     - +30.2 / +7.5
     - 40.9
     - 56,512
     - 7,220
     - 3,941 and 126

Hold repair after the tree inserted 8,305 buffers, most of them on the SRAM inputs and the
input ports, whose minimum delay is 0 at the mean clock arrival. Extraction took 7 ps of the
15 ps hold margin at FF and 16 ps of setup at SS, all of it on ``update_window``, loaded at the
end of I4:

.. code-block:: text

   u_recurrence/update_window[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1287.86 1303.17  -15.31 (VIOLATED)
   u_recurrence/update_window[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1288.18 1301.86  -13.68 (VIOLATED)
   u_recurrence/update_window[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1287.75 1301.22  -13.47 (VIOLATED)

Global route read 16 ps better than extraction, so a setup margin at the global-route repair
is the next step. Detailed routing
takes an hour, mostly spent clearing M2 and M3 while M4 to M6 stay nearly empty. Raising the
global router's adjustment on M2 and M3 should move long wires up and shorten it.
