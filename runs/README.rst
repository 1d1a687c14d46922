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
   * - slice-09
     - 985132e (flow at 1257dbf)
     - each scan output on a BUFx12f at its pin, for the top's crossings
     - routed, sign-off run: slew 3% over at FF
     - +43.4 (flow)
     - 0
     - 
     - 0 (global route)
     - 0 (router)
     - 6674
     - `Slice sign-off <slice_signoff.rst>`_
   * - slice-10
     - 985132e (flow at 1bf375e)
     - slew repair margin 25% from the clock tree on
     - routed, SIGNOFF PASS
     - +40.9
     - 0
     - +30.8 / +9.7
     - 0 (global route)
     - 0 (router), 0 (DRC deck)
     - 6674
     - `Slice sign-off <slice_signoff.rst>`_
   * - slice-11
     - 7444f27 (flow at 21cce9f)
     - RTL four-state fix (same function), slice built again from synthesis
     - routed, sign-off run: electrical fails (17 pins up to 334 ps at FF)
     - +39.6
     - 0
     - +29.3 / +9.7
     - 0 (global route)
     - 0 (router), 0 (DRC deck)
     - 6644
     - `Slice sign-off <slice_signoff.rst>`_
   * - slice-12
     - 7444f27 (flow at ac17075)
     - slew repair margin 40% from the clock tree on
     - routed, SIGNOFF PASS
     - +50.2
     - 0
     - +31.4 / +7.5
     - 0 (global route)
     - 0 (router), 0 (DRC deck)
     - 6670
     - `Slice sign-off <slice_signoff.rst>`_; built again by ``make signoff`` of 83260ac, same bytes
   * - slice-13
     - 7444f27, flow 058d18e, built by ``make signoff`` from a clean checkout
     - slice outline fixed at 121.392 x 133.920 um (52.88% starting utilization)
     - routed, SIGNOFF PASS
     - +47.1
     - 0
     - +23.9 / +6.8
     - 0 (global route)
     - 0 (router), 0 (DRC deck)
     - 6706
     - this table
   * - slice-13 ECO
     - ECO revision (eco/), flow 750dfa5
     - immediate decrease patched into slice-13: 128 cells added, 15 swapped to SLVT after the route
     - routed, SIGNOFF PASS (29 checks)
     - +47.5
     - 0
     - +24.2 / +5.4
     - 0 (incremental global route)
     - 0 (router), 0 (DRC deck)
     - 6720
     - `Slice ECO <slice_eco.rst>`_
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

Each row is one run of the top flow. Up to top-08 the runs end at the placed database, on the slice's placed
views, at the slow corner with placement parasitics and ideal clocks, and the overflow is the placer's. From top-09
the clocks are propagated, hold is given at SS / FF, and the overflow is global route's. top-09 runs on the placed
slice's views, and from top-10 the top is synthesized again on the routed slice's views. WNS is the worst of all
clocks at SS, core_clk's unless the row says otherwise, with bus_clk's in parentheses up to top-08.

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
     - DRC, router violations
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
   * - top-09
     - ba285b0 (six slices)
     - clock tree by the tree builder with the slices on the clock net, placed slice's views
     - clock tree, stopped before repair
     - -1042.4
     - -860714
     - -997.2 / -770.3
     - 
     - not routed
     - 5691
     - `Top back end <top_route.rst>`_
   * - top-10
     - ba285b0 (six slices)
     - routed slice's views, slice clock pins on a trunk of their own balanced to the view's insertion delay
     - clock tree
     - -46.3
     - -2202
     - +22.1 / +14.7
     - 
     - not routed
     - 6055
     - `Top back end <top_route.rst>`_
   * - top-11
     - ba285b0 (six slices)
     - clock gates moved up the tree to the ungated registers' arrival
     - global route
     - -89.1
     - -456
     - +24.4 / +14.9
     - 0
     - not routed
     - 6127
     - `Top back end <top_route.rst>`_
   * - top-12
     - ba285b0 (six slices)
     - one buffer at the spine edge on each slice chain crossing, crossing nets not yet kept from repair
     - global route
     - -83.7
     - -159
     - +24.5 / +14.1
     - 0
     - not routed
     - 6143
     - `Top back end <top_route.rst>`_
   * - top-13
     - ba285b0 (six slices)
     - crossing nets kept from repair; fill and detailed route
     - global route; detailed route stopped in its second iteration
     - -3.7
     - -3.7
     - +24.5 / +14.1
     - 0
     - 16,577 router violations after the first iteration
     - 6118
     - `Top back end <top_route.rst>`_
   * - top-14
     - 985132e (six slices)
     - signed-off slice's views (slice-08), 60% of M2 and 50% of M3 reserved at global route
     - global route; detailed route converging, not finished
     - +8.6
     - 0
     - +27.6 / +8.6
     - 0
     - 0 router violations after the route ended (it had saved its database; see top-15)
     - 6174
     - `Top back end <top_route.rst>`_
   * - top-15
     - 985132e (six slices)
     - top-14's routed database: final stage, GDS, views, sign-off run in two parts (four threads)
     - routed; sign-off: slack and electrical fail
     - -42.7 (register-port crossing)
     - -109.2
     - -15.7 / -5.1 (func); -136.2 (shift, SS)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6174
     - `Top back end <top_route.rst>`_
   * - top-16
     - 985132e, flow 1bf375e
     - slice-10's views; port buffers, slew and load reserve, flow margins for the crossing, chain inputs and resets
     - routed, whole sign-off run: slack, electrical and routing fail
     - -39.6 (output scan_out[49])
     - -47.4
     - met at every corner in both modes
     - 0
     - 1 (router, M3 spacing)
     - 6219
     - `Top back end <top_route.rst>`_
   * - top-17
     - 985132e, flow 412d67b
     - rows along the die's west and east edges for the chain ports' and crossings' buffers, slew reserve 25%;
       built by ``make signoff`` from a clean checkout
     - routed, whole sign-off run: slack and electrical fail
     - -15.7 (register-port crossing)
     - -17.8
     - -8.3 (FF, one shift path); met at SS
     - 0
     - 0 (router), 0 (DRC deck)
     - 6173
     - `Top back end <top_route.rst>`_, `make signoff <make_signoff.rst>`_
   * - top-17e
     - 7444f27 (judged), layout of top-17; ECO passes at c4edcc6 and 84f0566
     - two ECO passes on the routed database: slew, setup and hold repair on extracted parasitics, changed nets
       routed again
     - routed, SIGNOFF PASS
     - +17.3
     - 0
     - +26.4 / +6.2
     - 0
     - 0 (router), 0 (DRC deck)
     - 6190
     - `Top ECO <top_eco.rst>`_, `Top sign-off <top_signoff.rst>`_
   * - top-19
     - 7444f27, slice-12's views, flow at da65304
     - register port's crossing bounded to 860 ps in the flow; two ECO passes in the chain
     - detailed route, 0 router violations (6,255 s, peak 41.4 GB); built again by ``make signoff`` of 83260ac,
       same routed database
     - +10.1 (global route)
     - 0 (global route)
     - +36.0 / +11.3 (global route)
     - 0
     - 0 (router)
     - 
     - this table
   * - top-19e
     - 7444f27, flow 83260ac, built by ``make signoff`` from a clean checkout
     - top-19 after two ECO passes (217 and 29 cells added)
     - routed, SIGNOFF PASS
     - +6.2
     - 0
     - +32.0 / +5.4
     - 0
     - 0 (router), 0 (DRC deck)
     - 6193
     - `make signoff <make_signoff.rst>`_
   * - top-20
     - 7444f27, slice-12's views, flow at 465bdd9
     - each row's slices balanced against the top registers on their boundary paths (27 balance buffers)
     - global route; slices' registers by the view -11 to +5 ps from their boundary registers
     - +10.7 (global route)
     - 0 (global route)
     - +30.0 / +7.7 (global route)
     - 0
     - 
     - 
     - this table
   * - top-21
     - 7444f27, slice-13's views, flow 058d18e, built by ``make signoff`` from a clean checkout
     - fixed slice outline (die 321.408 x 466.560 um, channels 10.800 um) and the balance of 465bdd9
     - detailed route, 0 router violations (4,373 s at 12 threads, peak 32.5 GB); first ECO pass's route retried
       after DRT-1231 three times
     - +10.1 at global route; after the route -53.9 on a max-delay bound of the flow (core_clk +21.0)
     - 0 at global route; -549.8 after the route
     - +29.7 / -14.1 at global route; +2.6 / -22.1 after the route
     - 0
     - 0 (router)
     - 
     - this table
   * - top-21e
     - 7444f27, layout of top-21; ECO passes from 56bfa96, swap stage 8465ea0
     - two ECO passes that each route every signal net again (198 and 22 cells added), then SLVT swaps of 2 drivers
       for the last slew miss
     - routed, whole sign-off run: clocks fail (5 clock pins over 60 ps at TT)
     - +15.6
     - 0
     - +25.2 / +6.6
     - 0
     - 0 (router), 0 (DRC deck)
     - 6274
     - `make signoff <make_signoff.rst>`_
   * - slice-14
     - 7444f27, flow d1cc8aa, built by ``make signoff`` from a clean checkout
     - inputs closed at the views' 240 ps input slew (clock 80 ps) in place of a BUFx4 drive
     - routed, whole sign-off run: slack fails (hold at FF on input paths under the sign-off's BUFx4 drive)
     - +50.2
     - 0
     - +28.6 / -15.8 (sign-off at FF)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6597
     - `make signoff <make_signoff.rst>`_
   * - slice-14 ECO
     - 7444f27 with the ECO patches, flow d1cc8aa
     - immediate decrease patched into slice-14 (128 cells changed)
     - routed, whole sign-off run: slack fails (the same input hold paths)
     - +6.0
     - 0
     - -15.5 (sign-off at FF)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6610
     - `make signoff <make_signoff.rst>`_
   * - top-22
     - 7444f27, slice-14's views, flow d1cc8aa, built by ``make signoff`` from a clean checkout
     - leaf moves of far registers, TT clock report, layer values from the correlation, slice input limits, one
       ECO pass (25 cells added, 2 resized) that routes only the nets it changed
     - routed, whole sign-off run: slack, clocks and electrical fail (2 hold endpoints, port skew 0.05 ps over,
       4 crossing slew pins); clock slew at TT passes (52.0 ps)
     - +24.0
     - 0
     - +21.5 / -6.1
     - 0
     - 0 (router), 0 (DRC deck)
     - 6359
     - `make signoff <make_signoff.rst>`_, `correlation <top_correlation.rst>`_
   * - slice-15
     - 7444f27, flow 79c7345, built by ``make signoff`` from a clean checkout
     - hold repaired at a zero input slew (``set_input_transition -min 0``), setup at 240 ps
     - routed, whole sign-off run: SIGNOFF PASS, 27 checks
     - +41.1
     - 0
     - +28.7 / +8.4 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6685
     - `make signoff <make_signoff.rst>`_
   * - slice-15 ECO
     - 7444f27 with the ECO patches, flow 79c7345
     - immediate decrease patched into slice-15 (128 cells added)
     - routed, whole sign-off run: SIGNOFF PASS, 29 checks
     - +9.4
     - 0
     - +29.5 / +7.2 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6698
     - `make signoff <make_signoff.rst>`_
   * - top-23
     - 7444f27, slice-15's views, flow 79c7345, built by ``make signoff`` from a clean checkout
     - two repeaters on each chain crossing at the spine's edges; leaves with late port registers fed from higher
       in the tree; a full global route after each repair; one ECO pass (63 cells added, 3 resized)
     - routed, whole sign-off run: slack fails (hold -7.8 ps at FF on 48 input endpoints of the stream-0 skid);
       slew, port skew and clock slew pass
     - +9.3 (sign-off, with the ECO slice)
     - 0
     - +23.5 / -7.8 (sign-off)
     - 0
     - 0 (router)
     - 6315
     - `make signoff <make_signoff.rst>`_, `port registers <top_port_registers.rst>`_, `chain crossings
       <top_chain_crossings.rst>`_
   * - slice-16
     - 7444f27, flow 66777b7, built by ``make signoff`` from a clean checkout
     - none in the slice's flow (the run of 66777b7 changed the top's), so the same build as slice-15
     - routed, whole sign-off run: SIGNOFF PASS, 27 checks; release run SIGNOFF PASS, 29 checks
     - +41.1
     - 0
     - +28.7 / +8.4 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6685
     - `make signoff <make_signoff.rst>`_, `release runs <release.rst>`_
   * - slice-16 ECO
     - 7444f27 with the ECO patches, flow 66777b7
     - immediate decrease patched into slice-16 (128 cells added)
     - routed, whole sign-off run: SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 31 checks
     - +9.4
     - 0
     - +29.5 / +7.2 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6698
     - `make signoff <make_signoff.rst>`_, `release runs <release.rst>`_
   * - top-24
     - 7444f27, slice-16's views, flow 66777b7, built by ``make signoff`` from a clean checkout
     - constraints read once, after the parasitics, in the global route and the ECO (port budgets on the sign-off's
       reference register); one ECO pass (116 cells added, 5 resized)
     - routed, whole sign-off run: slack fails (hold -4.4 ps at FF on 6 class-table scan endpoints) and electrical
       (one input-port net at 321.9 ps); port skew, clock slew and the skid inputs pass
     - +28.4 (sign-off)
     - 0
     - +30.7 / -4.4 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6308
     - `make signoff <make_signoff.rst>`_, `port reference <top_port_reference.rst>`_
   * - slice-17
     - 7444f27, flow 0e7bf5a, built by ``make signoff`` from a clean checkout
     - none in the slice's flow, so the same build as slice-16
     - routed, whole sign-off run: SIGNOFF PASS, 27 checks; release run SIGNOFF PASS, 29 checks
     - +41.1
     - 0
     - +28.7 / +8.4 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6685
     - `make signoff <make_signoff.rst>`_, `release runs <release.rst>`_
   * - slice-17 ECO
     - 7444f27 with the ECO patches, flow 0e7bf5a
     - immediate decrease patched into slice-17 (128 cells added)
     - routed, whole sign-off run: SIGNOFF PASS, 29 checks; release run SIGNOFF PASS, 31 checks
     - +9.4
     - 0
     - +29.5 / +7.2 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6698
     - `make signoff <make_signoff.rst>`_, `release runs <release.rst>`_
   * - top-25
     - 7444f27, slice-17's views, flow 0e7bf5a, built by ``make signoff`` from a clean checkout
     - the port-register buffer of the clock tree fed from a buffer of its own; ECO slew margin 10%; one ECO pass
       (35 cells added, none resized)
     - routed, whole sign-off run: every timing, electrical and physical item passes, SIGNOFF FAIL only on the two
       stale ``signoff/pending`` rows of top-24's misses; release run SIGNOFF PASS, 30 checks (31 with the ECO slice)
     - +9.3 (sign-off)
     - 0
     - +31.4 / +4.8 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6298
     - `make signoff <make_signoff.rst>`_, `release runs <release.rst>`_
   * - slice-17 rebuilt
     - 7444f27, flow 0e7bf5a, built by ``make signoff`` of commit 99e39c5 (``v1.0``) from a clean checkout
     - none: slice-17 and slice-17 ECO built again; netlist and DEF byte for byte slice-17's
     - routed, whole sign-off run: SIGNOFF PASS, 27 checks (ECO revision 29 checks)
     - +41.1 (ECO revision +9.4)
     - 0
     - +28.7 / +8.4 (ECO revision +29.5 / +7.2; sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6685
     - `make signoff <make_signoff.rst>`_
   * - top-25 rebuilt
     - 7444f27, slice-17's views, flow 0e7bf5a, built by ``make signoff`` of commit 99e39c5 (``v1.0``) from a clean
       checkout
     - none: top-25 built again (the same ECO pass of 35 cells); netlist and DEF byte for byte top-25's
     - routed, whole sign-off run: SIGNOFF PASS, 28 checks (29 with the ECO slice)
     - +9.3 (sign-off)
     - 0
     - +31.4 / +4.8 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6298
     - `make signoff <make_signoff.rst>`_
   * - slice-18
     - 2cabd08 (sends ordered against replies), flow 0e7bf5a, built by ``make signoff`` from a clean checkout
     - send queue records the waiting replies of each send's flow (128 flops), issue rule 6; 46,081 cells from
       synthesis against 43,935
     - routed, whole sign-off run: SIGNOFF PASS, 27 checks
     - +34.6 (sign-off)
     - 0
     - +21.5 / +8.7 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 7006
     - `make signoff <make_signoff.rst>`_
   * - slice-18 rebuilt
     - 2cabd08, flow 50e53a8 (the ECO route's retry), built by ``make signoff`` of commit 50e53a8 from a clean
       checkout
     - none: slice-18 built again, with the same figures
     - routed, whole sign-off run: SIGNOFF PASS, 27 checks
     - +34.6 (sign-off)
     - 0
     - +21.5 / +8.7 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 7006
     - `make signoff <make_signoff.rst>`_
   * - top-26
     - 2cabd08, slice-18's views, flow 50e53a8, built by ``make signoff`` of commit 50e53a8 from a clean checkout
     - the input stage orders sends against replies of one flow; 43,775 cells placed at global route
     - global route; the run was stopped 28 minutes into detailed route, for want of time
     - +6.3 (global route, SS)
     - 0
     - +33.8 / +1.6 (global route, SS / FF)
     - 0
     - not reached
     - not read
     - `make signoff <make_signoff.rst>`_
   * - slice-18 ECO
     - 2cabd08 with the ECO patch, flow 50e53a8, built by ``make signoff`` of commit 50e53a8 from a clean checkout
     - the immediate decrease patched on slice-18's routed database (128 cells added, 28 resized); the ECO route's
       second try routed every signal net from its guides
     - routed, whole sign-off run: SIGNOFF FAIL, 28 checks pass; ``electrical`` fails on slew (31 scan-enable pins at
       FF, worst 357 ps)
     - +37.9 (sign-off)
     - 0
     - +9.6 at FF (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 7020
     - `make signoff <make_signoff.rst>`_
   * - slice-19
     - 2cabd08, flow 249a455 (outline for 53%), built by ``make signoff`` of commit 249a455 from a clean checkout
     - slice outline 124.416 x 134.460 um (52.99% starting utilization) for the RTL of 2cabd08
     - routed, whole sign-off run: SIGNOFF PASS, 27 checks
     - +43.0 (sign-off)
     - 0
     - +21.7 / +9.0 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6991
     - `make signoff <make_signoff.rst>`_
   * - slice-19 ECO
     - 2cabd08 with the ECO patch, flow 249a455, built by ``make signoff`` of commit 249a455 from a clean checkout
     - the immediate decrease patched on slice-19's routed database (128 cells added, none resized or moved); the
       ECO route's first try routed the touched nets with every other wire kept; the timing stage swapped nothing
       (its margin was given in the wrong unit, corrected in commit 3e73be2)
     - routed, whole sign-off run: SIGNOFF PASS, 29 checks
     - +4.1 (sign-off)
     - 0
     - +22.2 / +9.7 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 7004
     - `make signoff <make_signoff.rst>`_
   * - slice-19 ECO rebuilt
     - 2cabd08 with the ECO patch, flow 3e73be2 (the timing stage's margin in ps), built by ``make signoff`` of
       commit 828780b on the build folder of the run of 249a455
     - the same patch, placement and route as slice-19 ECO; the timing stage swapped 16 cells to SLVT in one round
       (+4.1 to +45.3 ps at SS on the flow's constraints)
     - routed, whole sign-off run: SIGNOFF PASS, 29 checks (128 cells added, worst slew 227 ps at SS)
     - +42.5 (sign-off)
     - 0
     - +22.2 / +9.7 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 7004
     - `make signoff <make_signoff.rst>`_
   * - top-27
     - 2cabd08, slice-19's views, flow 249a455, built by ``make signoff`` of commit 249a455 from a clean checkout
     - die 326.592 x 466.560 um around the slice-19 outline; 42,571 cells placed after the clock tree
     - detailed route up to its eighth iteration (commit 2164d8b); the ECO stage after it not run to its end
     - +0.5 (global route, SS)
     - 0
     - +27.6 / +4.8 (global route, SS / FF)
     - 0
     - 39 (router), all on M3 against the pads of the power vias under the M7 straps; DRC deck not run
     - not read
     - `make signoff <make_signoff.rst>`_
   * - slice-19 again
     - 2cabd08, flow fe0188c (the slice's flow unchanged since 3e73be2), built by ``make signoff`` of commit 6a2edef
       from a clean checkout and signed off in the same command's run of fe0188c
     - none; the same outline, netlist and route as slice-19, and the same ECO revision
     - routed, whole sign-off runs: SIGNOFF PASS, 27 checks (ECO revision 29 checks, 128 cells added, 16 swapped to
       SLVT)
     - +43.0 (sign-off; ECO revision +42.5)
     - 0
     - +21.7 / +9.0 (sign-off; ECO revision +22.2 / +9.7)
     - 0
     - 0 (router), 0 (DRC deck)
     - 6991 (ECO revision 7004)
     - `make signoff <make_signoff.rst>`_
   * - top-28
     - 2cabd08, slice-19's views, flow fe0188c, built by ``make signoff`` of commit fe0188c on the build folder of the
       run of 6a2edef
     - top M7 straps 0.288 um wide every 2.72 um, at most two cuts across each strap in the stacks from the M2 rails;
       ECO stage 123 cells added and 12 resized, its route's second try clean
     - routed, whole sign-off run: SIGNOFF PASS, 28 checks (with the ECO slice: SIGNOFF PASS, 29 checks)
     - +24.8 (sign-off)
     - 0
     - +22.8 / +3.8 (sign-off)
     - 0
     - 0 (router, first route and ECO route), 0 (DRC deck)
     - 6429
     - `make signoff <make_signoff.rst>`_
