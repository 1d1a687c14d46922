Implementation runs
===================

Each row is one run of the slice flow from synthesis to the placed database. Timing is at the
slow corner (SS, 0.63 V, 100 C) with the flow constraints, which carry 5% OCV, the 10% SRAM
derate and 33 ps of setup uncertainty, on placement parasitics and ideal clocks. Hold is
therefore only indicative. No run was routed, so no DRC count exists yet. Figures that pass
through the SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - change
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold, ideal clocks (ps)
     - placement overflow
     - DRC
     - standard-cell area (um2)
     - record
   * - slice-01
     - recurrence before its commit 129c693
     - first run, ABC speed script
     - placed
     - -109.2
     - -10294
     - not recorded
     - 0.10
     - not routed
     - 5079
     - `ABC script <slice_abc_script.rst>`_
   * - slice-02
     - same as slice-01
     - ABC area script, SLVT recovery
     - placed
     - -42.3
     - -686
     - -7.5
     - 0.10
     - not routed
     - 5467
     - `ABC script <slice_abc_script.rst>`_
   * - slice-03
     - 129c693
     - second repair after legalization, supplies of repair cells connected
     - placed, checks pass
     - -31.3
     - -527
     - -7.5
     - 0.10
     - not routed
     - 5468
     - `Placement repair <slice_place_repair.rst>`_
   * - ci-01
     - 129c693
     - ``make ci-flow`` in a fresh clone
     - placed, checks pass
     - -31.3
     - -527
     - -7.5
     - 0.10
     - not routed
     - 5468
     - `Placement repair <slice_place_repair.rst>`_
   * - check-01
     - 129c693
     - floorplan and scan check with each planted fault
     - check
     - 
     - 
     - 
     - 
     - 
     - 
     - `Floorplan check <floorplan_check.rst>`_

The target after placement is a ``core_clk`` WNS no worse than -56 ps. slice-03 meets it with
25 ps to spare.
