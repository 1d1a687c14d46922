Slice synthesis: ABC script
===========================

The first placement of the slice (slice-01) missed the -56 ps target by 53 ps. All 317 failing
endpoints were in the recurrence, most of them in the window and filter cycles and in the
forwarding register:

.. code-block:: text

   u_recurrence/update_window[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1041.72 1150.89 -109.17 (VIOLATED)
   u_recurrence/update_window[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1054.46 1155.86 -101.40 (VIOLATED)
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path runs from ``u_window/factor_low_i4`` through the product W times the decrease
factor, the subtraction and the clamp, about 37 cells, nearly all SLVT already. Repair could
not shorten it, so we went back to synthesis. ORFS offers two ABC scripts, and its area script
maps for delay as well. We synthesized the same RTL both ways and timed each netlist alone
(no wires, unbuffered fanouts), which is enough to compare the two mappings:

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells
     - standard-cell area (um2)
     - SLVT
     - netlist WNS (ps)
     - netlist TNS (ps)
     - placed WNS (ps)
     - placed TNS (ps)
   * - speed (slice-01)
     - 35,184
     - 4,599
     - 33.7%
     - -246.0
     - -1,861
     - -109.2
     - -10,294
   * - area (slice-02)
     - 39,026
     - 4,966
     - 35.8%
     - -27.9
     - -27.9
     - -42.3
     - -686

The area script costs 8% of cell area and gains more than 200 ps in the recurrence, so
``ABC_AREA = 1`` is now set in the slice's configuration. Its netlist comes out at 35.8% SLVT,
over the 35% cap, because ABC takes SLVT wherever it is fastest. The placement stage now moves
SLVT cells with more than 300 ps of slack back to LVT. In slice-02 that moved 4,358 cells and
left 22.4% SLVT after repair.

slice-01 and slice-02 ran on the recurrence RTL as it stood just before its commit (129c693),
so their absolute figures are not comparable with later runs. Hold was not recorded for
slice-01.
