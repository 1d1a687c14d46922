Implementation runs
===================

Each row is one run of the slice flow. Up to placement, timing is at the slow corner (SS,
0.63 V, 100 C) on placement parasitics with ideal clocks, so hold there is only indicative.
From the clock tree on, clocks are propagated and setup and hold are given at SS and FF, on
placement parasitics after the tree, global-route parasitics after global route and extracted
parasitics after detailed route. Every figure carries 5% OCV, the 10% SRAM derate and 33 ps of
setup uncertainty, and figures that pass through the SRAMs rest on their typical-only views,
so they are estimates. Hold columns give SS / FF.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - change
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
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
   * - slice-04
     - 129c693, placed as slice-03
     - clock tree, SRAM clocks hung on the nearest register leaf net
     - clock tree, stopped in hold repair
     - -237.5 before repair
     - 
     - -12.7 at stop (RSZ-0060)
     - 
     - not routed
     - 
     - `Clock tree <slice_clock_tree.rst>`_
   * - slice-05
     - 129c693, placed as slice-03
     - SRAM clocks on their own buffers, hold margin 15 ps, scan_en setup dropped
     - global route
     - -95.5
     - -1966
     - +35.3 / +15.0
     - 0 (global route)
     - not routed
     - 6279
     - `Clock tree <slice_clock_tree.rst>`_
   * - slice-06
     - 9b23a91, restructured recurrence
     - synthesis to GDS in a clean clone, every Vt's fillers before detailed route
     - routed, 0 router violations, GDS and views written
     - -15.3
     - -204
     - +30.2 / +7.5
     - 0 (global route)
     - 0 (router)
     - 7220
     - `Slice route <slice_route.rst>`_
   * - slice-07
     - 4572df5
     - setup repair to 20 ps beyond zero at the tree and global route; first whole sign-off run
     - routed, signed-off run: equivalence, gate-level bench, slew and port buffers fail
     - +28.4
     - 0
     - +29.5 / +6.5
     - 0 (global route)
     - 0 (router), 0 (DRC deck)
     - 6662
     - `Slice sign-off <slice_signoff.rst>`_
   * - slice-08
     - 985132e
     - scan outputs and ports on buffers of their own, slew repair margin, age matrix as a packed array
     - routed, SIGNOFF PASS
     - +32.0
     - 0
     - +30.6 / +10.4
     - 0 (global route)
     - 0 (router), 0 (DRC deck)
     - 6667
     - `Slice sign-off <slice_signoff.rst>`_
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

Top level
---------

Each row is one run of the top flow from synthesis to the placed database, at the slow corner with placement
parasitics and ideal clocks, on the slice's placed views. WNS is core_clk's, with bus_clk's in parentheses.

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
   * - top-01
     - f1e07c7 (eight slices)
     - first run on the placed slice's view and the flow constraints, top chain ports in the south band
     - placed
     - -556.6 (bus_clk -67.4)
     - -4983
     - -5.7
     - 0.10
     - not routed
     - 5856
     - `Top scan ports <top_scan_ports.rst>`_
   * - top-02
     - 8b86da9 (eight slices)
     - top chain ports beside the chain ends, slice chain ports lost behind buffers
     - placed
     - -584.2 (bus_clk +65.5)
     - -10173
     - 11.7
     - 0.10
     - not routed
     - 6021
     - `Top scan ports <top_scan_ports.rst>`_
   * - top-03
     - 8b86da9 (eight slices)
     - slice chain ports found through buffers
     - placed
     - -67.9 (bus_clk +65.8)
     - -4074
     - 11.7
     - 0.10
     - not routed
     - 5993
     - `Top scan ports <top_scan_ports.rst>`_
   * - top-04
     - 8b86da9 (eight slices)
     - slice view without insertion delay, window-update pins together, setup repair
     - placed
     - -162.6 (bus_clk +46.9)
     - -762
     - 11.2
     - 0.10
     - not routed
     - 5984
     - `Top slice view <top_slice_view.rst>`_
   * - top-05
     - 8b86da9 (eight slices)
     - second setup repair after legalization
     - placed
     - -48.6 (bus_clk +46.9)
     - -258
     - 11.2
     - 0.10
     - not routed
     - 5986
     - `Top slice view <top_slice_view.rst>`_
   * - top-06
     - 8b8271b (six slices)
     - six slices by default
     - placed
     - -72.1 (bus_clk +129.8)
     - -398
     - 11.4
     - 0.10
     - not routed
     - 5366
     - `Top chain crossings <top_chain_crossings.rst>`_
   * - top-07
     - 8b8271b (six slices)
     - a repeater in the spine for each slice chain that crosses the die
     - placed
     - +3.4 (bus_clk +129.8)
     - 0
     - 11.4
     - 0.10
     - not routed
     - 5366
     - `Top chain crossings <top_chain_crossings.rst>`_
   * - top-08
     - 8b8271b (six slices)
     - via arrays of the rail stacks at a 78 nm cut pitch
     - placed
     - +3.4 (bus_clk +129.8)
     - 0
     - 11.4
     - 0.10
     - not routed
     - 5366
     - `Top floorplan <top_floorplan.rst>`_
