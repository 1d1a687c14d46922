Sign-off from a clean checkout
==============================

``make signoff`` was run on a fresh clone of commit 83260ac (RTL 7444f27), with its build folder empty, as

.. code-block:: text

   make signoff TOP_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

It started at 12:59 and ended at 18:51, 5 h 52 min later, with exit status 2 from the own checks. Both sign-off
runs gave SIGNOFF PASS and wrote their figures to ``runs/signoff.csv``.

Results
-------

The slice came out as slice-12: its placement, clock-tree and global-route databases have the same bytes as those
of the earlier slice-12 build at the same thread count, and its stage logs differ only in run times. The top's
synthesized netlist, placement and clock tree are byte for byte those of top-19, and its routed database has the
same size and the same router log. The two ECO passes then made top-19e.

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - time
     - result
   * - slice synthesis to GDS and views
     - 13:41
     - 42 min (route 1,707 s)
     - slice-12
   * - slice sign-off, beside the top's build
     - 13:48
     - 7 min
     - SIGNOFF PASS, 26 checks; setup +50.2 ps, hold +7.5 ps at FF
   * - top synthesis to detailed route
     - 15:40
     - 1 h 59 min (detailed route 6,016 s, peak 41.4 GB)
     - top-19, 0 router violations
   * - ECO pass 1
     - 17:11
     - 1 h 31 min (route 5,295 s, peak 27.9 GB)
     - 217 cells added, 112 resized; 6,617 nets routed again
   * - ECO pass 2
     - 17:56
     - 45 min (route 2,561 s, peak 26.7 GB)
     - 29 cells added, 14 resized; 994 nets routed again
   * - top final, GDS and views
     - 17:59
     - 3 min
     - top-19e
   * - top sign-off
     - 18:48
     - 49 min (DRC 2,619 s, mutants 1,588 s)
     - SIGNOFF PASS, 28 checks
   * - own checks
     - 18:51
     - 3 min, stopped at the cell count
     - four-state and scan shift pass; cell count fails

The top's sign-off figures:

.. code-block:: text

   setup/func/SS      0.006171 ns, wup0_ready to u_merge/wup1_data[12]$_DFFE_PP_/D
   hold/func/FF       0.005357 ns, u_merge/row_data_q[61]$_DFF_P_/QN to u_merge/mid_data_q[61]$_DFF_P_/D
   setup/shift/SS     0.11843 ns, u_csr_port/hold_addr_q[5]$_DFFE_PP_/QN to u_csr_port/read_hold_q[4]$_SDFFCE_PP0P_/D
   slew/func/SS       0 pins over; worst place10185/Y 0.2911 ns (at most 0.32)
   port_skew/func/SS/core_clk  0.046706 ns (at most 0.05555), 0 of 663 port registers over
   drop/VDD           1.0739 % (at most 1.5)
   SIGNOFF PASS pukeko_cce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Own checks
----------

The own checks run as one make target, which stopped at its first miss, so the die outline, IR drop, flat timing
and clock skew did not run in this run. They were run afterwards by their make targets on the same build folder,
from commit 3027d68 (the flat timing with the top's port reference of commit 868df63):

.. code-block:: text

   FOURSTATE PASS: no control output unknown in 600 core cycles after reset     (RTL and routed netlists)
   pukeko_cce: 124 chains of 79 to 367 flops, 7797 of 7797 own scan flops on them   (and the 16 slice chains, all flushed)
   PASS slice_utilization: 53.10%, target 53% within 1 point
   PASS channel_width: widest 9.180 um, limit 12 um
   PASS SLVT share block, 6 slices: 49470 of 351794 cells, 14.1%, limit 35%
   FAIL cells_placed: 351794 cells, +143794 (+69.1%) against about 208000 (within 10%)
   FAIL top_outline: die 321.408 x 462.240 um, specification 321.408 x 466.560 um
   PASS ir_drop total VDD: 0.759% + 1.074% = 1.833%, limit 3%
   PASS func setup slow: WNS 6.2 ps, TNS 0.0 ps
   PASS func hold fast: WNS 5.4 ps, TNS 0.0 ps
   PASS shift setup slow: WNS 118.4 ps, TNS 0.0 ps
   PASS shift hold fast: WNS 5.4 ps, TNS 0.0 ps
   PASS clock skew g_slice[5].u_slice: slice registers +31.6 ps from the top's port-side registers, limit 55.6 ps

The clock skew across the levels, which top-17e missed by 0.2 ps, is -13.8 to +31.6 ps here: top-19's tree put
the slices' clock pins 282 to 307 ps after the root against 321 to 331 ps on top-17e.

The die outline is new as a miss. The slice is sized from its synthesized netlist at 53%, and the RTL of commit
7444f27 synthesizes to 5,938.9 um2 of cells against 5,954.3, which took one pair of rows off the slice (133.380 um
against 133.920) and moved the rows of slices 9.180 um apart instead of 10.800. The channel and utilization targets
still hold.

Run of commit 058d18e
---------------------

A second ``make signoff`` was started at 19:35 on a fresh clone of commit 058d18e, as

.. code-block:: text

   make signoff TOP_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

It carries the fixed slice outline and the top clock tree of commit 465bdd9. Twelve threads for the top were chosen
to shorten its detailed routes, which were most of the earlier run. It was stopped at 23:41, in the fourth try of
the first ECO pass's detailed route, so that the full reroute of commit 2cfec1a could be tried on the same database
(below):

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - result
   * - slice synthesis to GDS and views
     - 20:16 (41 min, route 1,723 s)
     - slice-13, 52,258 cells, die 121.392 x 133.920 um at 52.88%
   * - slice sign-off, beside the top's build
     - 20:22
     - SIGNOFF PASS, 26 checks; setup +47.1 ps, hold +6.8 ps at FF
   * - top synthesis to global route
     - 20:35
     - setup +10.1 ps, hold +29.7 / -14.1 ps, no overflow; die 321.408 x 466.560 um
   * - top detailed route
     - 21:48 (4,373 s, peak 32.5 GB)
     - top-21, 0 router violations
   * - ECO pass 1, repair
     - 21:50
     - 198 cells added, 158 resized; 7,577 nets unrouted
   * - ECO pass 1, detailed route
     - stopped at 23:41
     - tries 1 to 3 stopped on DRT-1231 (21:58, 22:35 and 23:25); try 4 had 14,270 violations after its first
       iteration when it was stopped

Each stopped try named one flop D pin without an access point (in the merge queue, the class table and an input
skid buffer). On the database that the repair wrote, the nets on those pins kept their wires and the cells beside
them are unchanged, so the ECO's rule that unroutes the neighbours of changed cells did not reach them. The cause
is not found yet. The die-outline, channel, utilization, SLVT and cell-count checks were run on top-21's routed
database while the run went on:

.. code-block:: text

   PASS top_outline: die 321.408 x 466.560 um, specification 321.408 x 466.560 um
   PASS slice_utilization: 52.88%, target 53% within 1 point
   PASS channel_width: widest 10.800 um, limit 12 um
   FAIL cells_placed: 356156 cells, +148156 (+71.2%) against about 208000 (within 10%)
   PASS SLVT share block, 6 slices: 53980 of 356156 cells, 15.2%, limit 35%

Full reroute of the first ECO pass
----------------------------------

The route of commit 2cfec1a's second try was run by hand on the same database (``7_eco1_placed.odb`` of top-21),
with the list of stopped pins present, from 23:43 at 12 threads. It took up the wires of all 35,214 signal nets
that had them and routed from the guides, and passed the iterations in which the earlier tries had stopped, with
no DRT-1231. It was at 26 violations in its eighth iteration when the machine stopped.

Completion of top-21: top-21e
-----------------------------

From commit 56bfa96 the ECO route has one try, which routes every signal net again from its guides. The run was
continued with make targets at 12 threads in a build folder whose slice and top databases up to
``7_eco1_placed.odb`` have the same MD5 sums as those of the clean run above, so that make started at the first
pass's route. Both passes repaired on extracted parasitics and then routed every signal net:

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - result
   * - ECO pass 1, detailed route
     - 02:50 (5,910 s, peak 28.8 GB)
     - 0 router violations after 18 iterations
   * - ECO pass 2, repair
     - 02:52
     - misses on the first pass's database: the register port's crossing at -17.2 ps against the flow's 860 ps
       bound, 4 slew pins; 22 cells added, 22 resized
   * - ECO pass 2, detailed route
     - 04:29 (5,820 s, peak 28.8 GB)
     - 0 router violations after 9 iterations
   * - final, GDS and views
     - 04:33
     - 42,828 cells
   * - first sign-off runs of both top revisions, stopped
     - 04:57
     - electrical failed on one chain repeater input at 321.5 ps against 320 (``scan_repeater_8412180/A``,
       driven by ``wire21049``, a BUFx2 at the end of a crossing wire); clocks failed as below
   * - SLVT swap stage (commit 8465ea0), final, GDS and views again
     - 05:02
     - top-21e: 2 drivers swapped to SLVT, 0 pins over 320 ps on the flow's parasitics
   * - sign-off of top-21e and of the top's ECO revision, side by side
     - 06:00 and 06:06 (DRC 3,648 s, mutants 2,331 s)
     - top-21e: SIGNOFF FAIL, 28 checks pass, clocks fail; ECO revision: SIGNOFF FAIL, 29 checks pass, clocks fail
       and the frozen check stops (below)

The router followed the first route's convergence in both passes (9,614 and 9,731 violations after the first
iteration against 8,338), and each took 5,820 to 5,910 s against the first route's 4,373 s. On the final database the
flow's own report still shows the crossing at -9.9 ps against the flow's 860 ps bound, which is tighter than the
specification's 1 ns, and hold at +6.6 ps at FF.

Last slew miss and the swap stage
---------------------------------

The second pass repairs on the first pass's parasitics, and its own route then moves wires again, so the first
sign-off run of top-21e found one pin over the limit in both modes:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst scan_repeater_8412180/A 0.3215 ns (at most 0.32)

The flow's own timing on the final parasitics shows the same pin at 321.51 ps. The new stage after the second pass
swaps the drivers of standard-cell pins within 5% of the limit to their SLVT twins, which have the same outline and
pins, so no cell moves and no wire changes:

.. code-block:: text

   swap: 1 pins over 320 ps before the swaps
   swap: wire21049 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL for scan_repeater_8412180/A
   swap: place10140 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL for place10140/Y
   swap: 2 cells swapped to SLVT, 0 pins over 320 ps after the swaps
   swap: slow setup -9.9 ps, hold 25.2 ps
   swap: fast setup 199.1 ps, hold 6.6 ps

The slow setup figure is the register port's crossing against the flow's bound of 860 ps, which the sign-off
constraints bound at 1 ns. The tighter bound of the stage also reaches the slices' input pins, whose view carries no
limit, and 512 pins lie over 304 ps, nearly all of them slice inputs (up to 900 ps on ``test_mode``). The stage
leaves those alone, and the README lists them.

Clock slew at TT
----------------

Both top sign-off runs fail one item of the clock check:

.. code-block:: text

   fail slew/func/TT: 179.77 ps (at most 60), u_dispatch_trunk/g_row[1].u_tap/slice_snd_data[21]$_DFF_P_/CLK; 5 of 7809 pins over

The pin lies on ``clknet_leaf_29_core_clk``, which the tree builder made at the clock tree stage and which no later
stage changed (the same net and driver in ``5_cts.odb``, ``6_grt.odb`` and ``7_route.odb``). Its driver,
``clkbuf_leaf_29_core_clk``, stands at y 363.4 um. Ten of its thirteen sinks are merge registers at y 397 to 401 um,
and three are dispatch-tap registers of rows 1 and 2 in the spine at y 253 to 265 um, about 110 um away, at the
end of the net's longest wire. The stage reports judge the
tree at SS and FF against the skew and insertion targets, not the clock slew at TT, so the leaf passed every stage.
A probe that measures, for every clock net, the distance from its driver to its farthest sink ranks this leaf first
(111.0 um) and a second one, ``clknet_leaf_8_core_clk``, fourth (88.1 um, also to a dispatch-tap register of row 0).

A trial of the clock tree stage alone on ``4_place.odb`` with ``-sink_clustering_max_diameter 40
-sink_clustering_size 12`` added to ``clock_tree_synthesis`` (six threads, a scratch folder) raised the clusters of
``core_clk`` from 162 to 282, but the same register still hung 99.3 um from its leaf buffer
(``clknet_leaf_50_core_clk``). The stage run again without the change gave ``5_cts.odb`` byte for byte, also at six
threads. So the bound does not reach the cause: the taps' registers sit alone in the spine between the rows of
other sinks, and the builder joins them to the nearest leaf of its tree. The next fix splits such leaves after the
tree, with a buffer at the far sinks' centroid driven from the leaf's parent, as the balance buffers already are,
and adds the TT clock slew and the leaf span to the stage reports. It needs the top built again from the clock tree,
with both ECO routes, and was not run.

Sign-off figures of top-21e
---------------------------

.. code-block:: text

   setup/func/SS      0.015563 ns, u_input_stage/g_skid[0].u_rpl/head_data[56]$_DFFE_PP_/QN to .../next_data[1]$_DFFE_PP_/D
   hold/func/FF       0.00658 ns, u_input_stage/snd_valid[11]$_SDFF_PN0_/QN to u_dispatch_trunk/g_row[2].u_tap/slice_rpl_data[5]$_DFF_P_/SI
   setup/shift/SS     0.13013 ns, u_csr_port/hold_addr_q[3]$_DFFE_PP_/QN to u_csr_port/read_hold_q[20]$_SDFFCE_PP0P_/D
   slew/func/SS       0 pins over; worst scan_repeater_8412180/A 0.3062 ns (at most 0.32)
   port_skew/func/FF/core_clk  0.054102 ns (at most 0.05555), 0 of 665 port registers over
   drop/VDD           1.0756 % (at most 1.5)
   mutants            27 of 30 caught, 18 of 20 in control logic
   SIGNOFF FAIL pukeko_cce (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The top's ECO revision passes equivalence with the revised RTL, the bench with the ECO cases (17 items), its planted
fault (caught by the bench in 50 s), DRC and LVS of the GDS streamed with the ECO slice. Its frozen check stops:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL pukeko_cce_eco (not signed off): 29 passed; failed: frozen, clocks; not applicable: antenna, rebuilt, record

The revision's top layout is the base top's, so the start and the final layout are the same. With the database
copied into ``build/pukeko_cce_eco/`` the check stops the same way, since the copy is byte for byte equal. The row
stands in ``signoff/pending`` as a fault of the command for this case, and ``make check-top-eco-frozen`` compares
the revision's database, DEF and abstract with the base top's in its place (seen to fail on the database from
before the swap stage). A whole sign-off run of the revision with the copied database has not been made.

Own checks on slice-13 and top-21e
----------------------------------

Run by their make targets at commit 8465ea0, after the swap stage:

.. code-block:: text

   PASS slice_utilization: 52.88%, target 53% within 1 point
   PASS channel_width: widest 10.800 um, limit 12 um
   PASS SLVT share block, 6 slices: 54029 of 356376 cells, 15.2%, limit 35%
   FAIL cells_placed: 356376 cells, +148376 (+71.3%) against about 208000 (within 10%)
   PASS top_outline: die 321.408 x 466.560 um, specification 321.408 x 466.560 um
   PASS func setup slow: WNS 15.6 ps, TNS 0.0 ps                        (flat, both levels)
   PASS func hold fast: WNS 5.0 ps, TNS 0.0 ps
   PASS shift setup slow: WNS 130.1 ps, TNS 0.0 ps
   PASS shift hold fast: WNS 6.6 ps, TNS 0.0 ps
   PASS clock skew g_slice[3].u_slice: slice registers +26.9 ps from the top's port-side registers, limit 55.6 ps
   pukeko_cce: 124 chains of 79 to 367 flops, 7797 of 7797 own scan flops on them   (all flushed, and the ECO slice's)
   FOURSTATE PASS: no control output unknown in 600 core cycles after reset     (RTL and routed netlists)
   PASS ir_drop total VDD: 0.788% + 1.076% = 1.863%, limit 3%
   PASS top_eco_frozen: database, DEF and abstract of the top's ECO revision equal the base top's

What changed after this run
---------------------------

``make signoff`` now calls every own check with ``make -k``, so that a miss no longer stops the checks after it.
Two flow changes came after commit 83260ac and are not in this run: the flat timing's port reference (868df63) and
the top clock tree's balance against each row's boundary registers (465bdd9).

Earlier run: commit 412d67b
---------------------------

``make signoff`` was run once on a fresh clone of commit 412d67b, with its build folder empty, as

.. code-block:: text

   make signoff TOP_THREADS=8 SIGNOFF_JOBS=8

The slice's stages run at their fixed eight threads and the top's at the eight given. The run started at 01:15:55
and was stopped at 05:20, four hours in, at the start of its third part, the own checks.

The slice came out bit for bit as slice-10: its final netlist, DEF, abstract and Liberty views have the same SHA-256
as those of the slice signed off before. Its sign-off run gave SIGNOFF PASS, with 27 checks passed. The top, built
from synthesis on those views, is top-17. Its synthesized netlist equals the one of the earlier trial of the same
flow up to global route, and so do its placement and global-route figures.

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - time
     - result
   * - slice synthesis to GDS
     - 02:01
     - 46 min (route 1,984 s)
     - final netlist and DEF equal to slice-10's
   * - slice views and sign-off
     - about 02:17
     - about 16 min, two sign-off runs
     - SIGNOFF PASS
   * - top synthesis to GDS and views
     - 04:29
     - 2 h 11 min (global route 539 s, detailed route 6,573 s, peak 43.5 GB)
     - routed with 0 violations
   * - top sign-off
     - 05:13
     - 44 min (DRC 2,656 s)
     - SIGNOFF FAIL, see below
   * - own checks
     - stopped
     -
     - not run in this run

The top's sign-off run failed two checks for reasons of its inputs and not of the layout. The pending list still
had the routing row of top-16, and the router had left no violation this time. The record check compared the
figures with those of top-16 in ``signoff.csv``:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 702 s
           fail pending/*: nothing fails under the pending row pukeko_cce:routing: remove the row
   FAIL  record       15 of 18 items passed, 0 s
           fail core_area_um2: 1.4926e+05, recorded as 1.4605e+05 (within 2.92e+03)
           fail setup_slack_ns: -0.015686, recorded as -0.039649 (within 0.0222)
           fail wire_length_um: 8.0366e+05, recorded as 8.3211e+05 (within 1.66e+04)
   SIGNOFF FAIL pukeko_cce (not signed off): 25 passed; failed: routing, record; open: slack, electrical

With the pending list brought up to date, a second sign-off run of the same layout in the working tree, with
``--record``, gave SIGNOFF OPEN (see the `top sign-off run <top_signoff.rst>`_).


The own checks' target asked for the slice's views again, and that rule wrote them every time it ran. The top's
stages go by file dates, so the rewritten views made the top's synthesis and every stage after it out of date, and
the run began to build the top a second time (synthesis and floorplan had run, placement had started). It was
stopped there. The sign-off of the top also ran the slice's sign-off a second time, since it depended on that
target rather than on the slice's views.

Both are fixed. The views are now written only when the hash of their inputs changes, and the top's sign-off
depends on the slice's views alone. The own checks were then run by their make targets on the same layouts, which
the working tree holds as copies of this run's build folder:

.. code-block:: text

   make -k check-fourstate check-fourstate-gates own-checks

Their results stood in the README's targets table and in ``signoff/pending`` until the run above. ``check-fourstate``, on the RTL, fails
to elaborate in Icarus, which a whole ``make signoff`` would have reported as well.


Run of commit d1cc8aa: slice-14 and top-22
------------------------------------------

``make signoff`` was started on a fresh clone of commit 5d14e1e at 07:09, as

.. code-block:: text

   make signoff TOP_THREADS=12 SIGNOFF_FLAGS=--record

It built slice-14 (07:10 to 07:49) and was stopped twice in the top's clock tree, to take the leaf moves off the
clock gates (commit a0722ed) and to give the slice's sign-off modes their BUFx4 drive back (the sign-off command's
constraint check wants a driving cell on every input). The clone was brought to commit d1cc8aa, whose slice stage
inputs have the same bytes as those of 5d14e1e, and ``make signoff`` was started again at 08:18. It kept the slice
and built everything else. The slice part of the timeline below is that of the first start.

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - result
   * - slice synthesis to GDS and views (first start)
     - 07:49 (39 min, route 1,647 s)
     - slice-14, 51,189 cells; views with max_transition on 448 input pins and buses
   * - top clock tree, with the clock report
     - 08:22 (248 s)
     - 3 registers moved to a nearer leaf; worst register clock slew at TT 36.8 ps on the estimates
   * - top global route and repair
     - 08:31 (479 s)
     - setup -15.5 ps (the flow's crossing bound), hold +31.8 / +13.2 ps, no overflow
   * - top detailed route
     - 09:48 (4,671 s)
     - top-22, 0 router violations
   * - ECO repair on the extracted parasitics
     - 09:50 (79 s)
     - 25 cells added, 2 resized; 776 nets unrouted
   * - ECO detailed route
     - 10:24
     - try 1 stopped after four minutes on DRT-1231 (``u_class_table/entry\[704\]$_DFF_P_/SE``); try 2, with that
       cell's nets taken up too, 0 violations in 1,792 s (peak 29.3 GB)
   * - SLVT swap, final, GDS and views
     - 10:29
     - 4 drivers swapped; 4 crossing pins left over 320 ps; worst register clock slew at TT 52.0 ps extracted
   * - slice sign-off and slice ECO revision with its sign-off, beside the top
     - by 10:29
     - both SIGNOFF FAIL on input hold (below)
   * - sign-off of both top revisions, side by side
     - 11:11 (top), 11:17 (ECO top; DRC 3,630 s and mutants 1,404 s of the top's run)
     - both SIGNOFF FAIL (below)
   * - own checks and hand-off
     - 11:32 and 11:37
     - every own check passes but flat timing (hold -6.1 ps func, -6.7 ps shift at FF, the top's skid endpoints);
       hand-off of 80 files (`manifest <handoff_d1cc8aa.rst>`_); make exits with status 2

Sign-off figures:

.. code-block:: text

   cce_slice      SIGNOFF FAIL, 26 passed; failed: slack
                  fail hold/func/FF: -0.015754 ns (at least 0), rpl0_data[2] to g_input[0].reply_q[2]$_DFF_P_/D; 425 of 12496 endpoints miss
                  setup_slack_ns=0.050179
   cce_slice_eco  SIGNOFF FAIL, 28 passed; failed: slack (the same input paths, -0.015509 ns); setup_slack_ns=0.006011, eco_cells_changed=128
   pukeko_cce     SIGNOFF FAIL, 24 passed; failed: slack, clocks, electrical, levels
                  fail slew/func/SS: 4 pins over; worst scan_repeater_8416412/A 0.399 ns (at most 0.32)
                  fail hold/func/FF: -0.006141 ns, rpl0_valid to u_input_stage/g_skid[0].u_rpl/head_data[51]$_DFFE_PP_/D; 2 of 18252 endpoints miss
                  fail port_skew/func/FF/core_clk: 0.055596 ns (at most 0.05555), 3 of 666 port registers over
                  fail levels: cce_slice: build/signoff/cce_slice/report.json says FAIL
                  setup_slack_ns=0.023998 clock_slew_ps=52.047 ir_drop_pct=1.074

The whole run took 3 h 57 min of machine time: 39 min for the slice in the first start and 3 h 18 min from the
second start at 08:18 to the end of the hand-off at 11:37, inside the five hours that a working day allows. The top's
detailed route (78 min) is now the longest part, and the ECO route 30 min.

The clock slew at TT, the fault of top-21e, passes. The slice's hold miss comes from this session's input slew
limit: the flow closed the slice at 240 ps on every input for setup and hold alike, and sign-off drives the inputs
from a BUFx4, so input paths lost 15 to 17 ps of hold. From commit 7679446 the flow gives hold a zero input slew
(``set_input_transition -min 0``); a probe on slice-14 under that constraint reads the sign-off's -17 ps, which the
repair will then see. The top's three items are few pins each, and their causes are in the correlation record.

Run of commit 79c7345: slice-15 and top-23
------------------------------------------

``make signoff`` was run on a fresh clone of commit 79c7345, with its build folder empty, from 16:29:47, as

.. code-block:: text

   make signoff TOP_THREADS=12 SIGNOFF_FLAGS=--record

An earlier start on commit b818c6f stopped in the top's global-route stage with GRT-0116 after the incremental route
of the first repair; commit 79c7345 routes the whole design again after each repair (a full global route of that
repaired placement had no overflow), and the run was started again from an empty build folder.

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - result
   * - slice synthesis to GDS and views
     - 17:10 (40 min, route 1,715 s)
     - slice-15, 52,379 cells; flow setup +41.1 ps, hold +30.1 / +8.1 ps
   * - top synthesis, floorplan, power grid, placement
     - 17:14
     - 96 chain crossings, each with two repeaters at the spine's edges
   * - top clock tree, with the clock report
     - 17:19 (241 s)
     - 1 register moved to a nearer leaf; 10 leaves with late port registers on ``clkbuf_port_0``; worst register
       clock slew at TT 44.2 ps on the estimates
   * - top global route and repair
     - 17:32 (793 s)
     - setup -6.3 ps (the flow's crossing bound), hold +34.6 / +1.3 ps, no overflow; ``core_clk`` port register
       offset 36.3 / 31.3 ps (top-22: 50.4 / 52.5)
   * - top detailed route
     - 18:37 (3,887 s, peak 37.8 GB)
     - top-23, 0 router violations
   * - ECO repair on the extracted parasitics
     - 18:38 (78 s)
     - misses on the routed top: setup -22.7 ps, hold -3.2 ps, 9 slew pins; 63 cells added (15 slew buffers, 48
       hold buffers), 3 resized; 2,953 nets unrouted (133 on the changed cells, the rest their neighbours')
   * - ECO detailed route
     - 19:28 (2,988 s, peak 30.6 GB)
     - try 1, 0 violations
   * - SLVT swap, final, GDS and views
     - 19:34
     - no pin over 320 ps, no swap; flow setup -26.1 ps (``u_csr_port/read_hold_q``), hold -8.5 ps at FF on the
       flow's constraints; worst register clock slew at TT 50.2 ps extracted; ``core_clk`` port register offset
       41.9 / 34.9 ps
   * - slice sign-off and slice ECO revision with its sign-off, beside the top
     - 17:21 and 18:08
     - both SIGNOFF PASS (below)

Sign-off figures of the slices, and of the ECO top's slack, clocks and electrical groups (the rest of the top's two
sign-off runs, the own checks and the hand-off were still running when this part of the record was written):

.. code-block:: text

   cce_slice      SIGNOFF PASS, 27 passed; setup_slack_ns=0.041076 hold_slack_ns=0.00838 ir_drop_pct=0.788
   cce_slice_eco  SIGNOFF PASS, 29 passed; setup_slack_ns=0.009353 hold_slack_ns=0.007213 eco_cells_changed=128
   pukeko_cce_eco FAIL  slack        28 of 30 items passed
                  fail hold/func/FF: -0.007826 ns (at least 0), rpl0_data[40] to
                       u_input_stage/g_skid[0].u_rpl/next_data[40]$_DFFE_PP_/D; 48 of 18252 endpoints miss, by 0.1419 ns in all
                  fail hold/shift/FF: the same 48 endpoints
                  PASS  electrical   13 of 13 items passed
                  PASS  clocks       22 of 22 items passed
                  worst setup +9.3 ps (func, SS), +113.9 ps (shift, SS); worst hold +23.5 ps (SS), +5.6 ps (TT)

The chain crossings pass: no pin is over 320 ps, and the swap stage found none before its swaps. The port register
offset of ``core_clk`` stayed at 41.9 ps (SS) and 34.9 ps (FF) after extraction, against 55.55 ps.

The hold miss comes from the ECO. Before it, the routed top missed hold at FF by 3.2 ps on the flow's constraints;
the ECO added 48 hold buffers with a 5 ps margin, and the route of its 2,953 nets (133 on the changed cells, the rest
their neighbours', taken up against DRT-1231) ended with -8.5 ps on the flow's constraints and -7.8 ps in sign-off.
The failing paths run from ``rpl0_data`` through four or six hold buffers into the skid of stream 0, whose leaves
now hang on ``clkbuf_port_0``; that buffer's hop is 97 ps at FF, and its registers are captured 79 ps after the
register that the port budget refers to. A hold repair on the database after the ECO route, or a larger hold
margin for the input paths in the ECO, are the next steps.

The run ended at 20:38 with make's exit status 2, 4 h 08 min after its start:

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - result
   * - sign-off of both top revisions, side by side
     - about 20:20
     - both SIGNOFF FAIL on slack alone (hold at FF, the 48 paths above); 27 and 28 checks pass, ``levels`` passes
       now that both slices pass; setup +9.3 ps, IR drop 1.077%, mutants 28 of 30 and 18 of 20, DRC 0
   * - own checks
     - about 20:36
     - every own check passes but flat timing: hold at FF -7.8 ps (func) and -13.6 ps (shift, TNS -492 ps), setup
       +9.3 ps (func) and +113.9 ps (shift); cells as placed 357,818 (+0.5% of the plan); summed IR drop 1.865%
       (VDD); scan shift through all 16 slice chains and 124 top chains; the ECO top equals the base top
   * - hand-off
     - 20:38
     - 80 files of 4 levels, 2.04 GB (`manifest of commit 79c7345 <handoff_79c7345.rst>`_)

The run fits the five hours that a working day allows. The top's ECO route took 50 min of it, longer than top-22's
full reroute, since the ECO took up the wires of 2,883 neighbouring nets besides the 133 of its own cells.

Run of commit 66777b7: slice-16 and top-24
------------------------------------------

The cause that the record of 79c7345 gave for top-23's hold miss was wrong: the ECO had read the constraints before
the routed top's parasitics and so referred the port budgets to another register than sign-off does, and it never
saw the 48 paths as missing (`port reference <top_port_reference.rst>`_). Commit 66777b7 reads the constraints once,
after the parasitics, in the global route and in the ECO. A start on commit 7575c08, which read them repeatedly in
the global route, was stopped in the slice's route once a trial of that global route showed the repeated reads; the
run below started again from an empty build folder.

``make signoff`` was run on a fresh clone of commit 66777b7, with its build folder empty, from 21:41, as

.. code-block:: text

   make signoff TOP_THREADS=12 SIGNOFF_FLAGS=--record

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - result
   * - slice synthesis to GDS and views
     - 22:21 (40 min)
     - slice-16, the same figures as slice-15 (the slice's flow did not change)
   * - top synthesis, floorplan, power grid, placement, clock tree
     - 22:33 (clock tree 335 s)
     - 10 leaves with late port registers (up to 39.2 ps after the mean) on ``clkbuf_port_0``, driven from
       ``clknet_3_0_0_core_clk``; worst register clock slew at TT 44.2 ps on the estimates
   * - top global route and repair
     - 22:50 (1,010 s)
     - before repair setup -57.2 ps, hold -11.8 ps at FF (791 endpoints); 160 hold buffers; at the end setup -26.7 ps
       (the flow's read-hold bound), ``core_clk`` +7.9 ps, hold -11.6 ps at FF (TNS -347.6 ps)
   * - top detailed route
     - 23:57 (4,021 s, peak 40.0 GB)
     - top-24, 0 router violations
   * - ECO repair on the extracted parasitics
     - 23:58 (85 s)
     - misses on the routed top: setup -17.5 ps, hold -26.7 ps at FF (TNS -165.5 ps, 100 endpoints, now on the
       sign-off's reference), 2 slew pins; 116 cells added (12 slew buffers, 104 hold buffers), 5 resized; 1,804 nets
       unrouted (248 on the changed cells, the rest their neighbours')
   * - ECO detailed route
     - 00:35 (2,214 s)
     - try 1, 0 violations
   * - SLVT swap, final, GDS and views
     - 00:41
     - 1 pin over 320 ps, which the swap leaves (its driver is an input port); flow setup +2.5 ps, hold -4.4 ps at FF
       (TNS -12.4 ps); worst register clock slew at TT 51.7 ps extracted, clock gates up to 158.4 ps;
       ``core_clk`` port register offset 41.6 / 35.3 ps
   * - slice sign-off and slice ECO revision with its sign-off, beside the top
     - 00:41
     - both SIGNOFF PASS: ``cce_slice`` 27 checks, ``cce_slice_eco`` 29 checks
   * - sign-off of both top revisions, side by side
     - 01:29
     - both SIGNOFF FAIL: slack (hold at FF -4.4 ps, 6 endpoints ``u_class_table/entry[...]/SI`` in both modes) and
       electrical (slew 321.9 ps at ``u_bus_stage/wire5148/A``, on input port ``bus_in[451]``'s net); 26 and 27
       checks pass; setup +28.4 ps (func) and +142.5 ps (shift), hold +30.7 ps at SS and +10.7 ps at TT, clock slew
       51.7 ps, port skew 41.6 ps, IR drop 1.077%, mutants 28 of 30 and 18 of 20, DRC 0
   * - own checks
     - 01:54
     - every own check passes but flat timing: hold at FF -4.4 ps (func, the same six endpoints) and -2.0 ps
       (shift, one endpoint), setup +28.4 ps and +142.5 ps, the slice-boundary paths +16.2 ps of hold; cells as
       placed 357,726 (+0.5% of the plan); summed IR drop 1.865% (VDD); clock skew across the levels +14.2 to
       +36.4 ps; scan shift through all 16 slice chains and 124 top chains, base and ECO; the ECO top equals the
       base top
   * - hand-off
     - 02:00
     - 80 files of 4 levels, 2.04 GB (`manifest of commit 66777b7 <handoff_66777b7.rst>`_)

The run ended at 02:00 with make's exit status 2, 4 h 19 min after its start. The slices' release runs
(`release runs <release.rst>`_) ran beside it from the repository's checkout, at two cores each.

The ECO now sees the port paths as sign-off does: the 48 skid input paths that top-23 missed pass. What is left
comes from the ECO's own route. Both misses were inside the ECO's margins on the routed top and outside them after
its route, which takes up 1,675 neighbouring nets besides the 248 of the changed cells:

.. list-table::
   :header-rows: 1

   * - item, FF or SS as judged
     - routed top (``7_route``, flow constraints)
     - final
     - cause
   * - hold, ``entry[684]`` to ``entry[432]/SI``, FF
     - +8.7 ps
     - -4.4 ps
     - the capture clock's net ``clknet_3_0_0_core_clk`` carries the 100 um branch to ``clkbuf_port_0`` beside
       the class table's 16 clock gates; its wire delay to ``g_entry[12]``'s gate went from 37.4 to 49.3 ps and
       the slew there from 119.2 to 151.8 ps
   * - slew at ``u_bus_stage/wire5148/A``, SS
     - 295.1 ps
     - 321.9 ps
     - the net runs 152 um from the pin ``bus_in[451]`` on the south edge to its first repeater, driven by the
       port's ``BUFx4``; the ECO's slew margin of 5% left it as it was, and its route took the net up again

Commit 6340261 feeds ``clkbuf_port_0`` from a buffer of its own beside its branch's driver, so that the long wire no
longer loads the clock gates (a trial of the clock-tree stage on top-24's placement, at two threads: worst
clock-gate slew at TT on the estimates 94.1 ps against 112.2 ps, ``core_clk`` skew 60.0 ps against 72.4 ps, port
register offset 22.5 / 17.3 ps against 30.4 / 25.7 ps). Commit bc850f2 widens the ECO's slew margin to 10%. Neither
has been through a whole run.

Run of commit 0e7bf5a: slice-17 and top-25
------------------------------------------

Commit 0e7bf5a carries the two fixes that followed the run of 66777b7: the clock tree feeds the port-register buffer
``clkbuf_port_N`` from a buffer of its own placed at its branch's driver (6340261), and the ECO repairs slew within
10% of the limit (bc850f2). ``make signoff`` was run on a fresh clone of commit 0e7bf5a, with its build folder empty,
from 02:29, as

.. code-block:: text

   make signoff TOP_THREADS=12 SIGNOFF_FLAGS=--record

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - result
   * - slice synthesis to GDS and views
     - 03:25 (56 min)
     - slice-17, the same figures as slice-16 (the slice's flow did not change); every stage took about 40% longer
       than in the run of 66777b7 at the same thread counts (detailed route 2,384 s against 1,731 s), on the same
       machine
   * - top synthesis, floorplan, power grid, placement, clock tree
     - 03:36 (clock tree 292 s)
     - ``core_clk`` skew 60.0 ps at SS on the estimates, port register offset 22.5 / 17.3 ps (SS / FF), the figures
       of the clock-tree trial on top-24's placement
   * - top global route and repair
     - 03:51 (902 s)
     - before repair setup -72.9 ps, hold -32.0 ps at FF; 853 hold buffers; at the end setup +5.9 ps, hold -4.6 ps
       at FF (TNS -22.0 ps)
   * - top detailed route
     - 05:14 (4,965 s, peak 30.5 GB)
     - top-25, 0 router violations
   * - ECO repair on the extracted parasitics
     - 05:16
     - misses on the routed top: hold -13.5 ps at FF (TNS -24.4 ps), 1 slew pin, setup +8.5 ps; 35 cells added (14
       slew buffers on 15 nets within 10% of the limit, 21 hold buffers), none resized; 890 nets unrouted (68 on the
       changed cells, 857 on their neighbours)
   * - ECO detailed route
     - 06:00 (2,635 s)
     - try 1, 0 violations
   * - SLVT swap, final, GDS and views
     - 06:07 (219 min)
     - 0 pins over 320 ps before the swap, so no cell swapped; flow setup +7.6 ps, hold +31.4 ps at SS and +4.8 ps at
       FF; worst register clock slew at TT 47.2 ps extracted, clock gates up to 117.6 ps (158.4 ps on top-24);
       ``core_clk`` port register offset 27.5 / 24.3 ps
   * - slice sign-off and slice ECO revision with its sign-off, beside the top
     - before 06:07
     - both SIGNOFF PASS: ``cce_slice`` 27 checks, ``cce_slice_eco`` 29 checks (128 cells added, none resized)
   * - sign-off of both top revisions, side by side
     - 06:51 (263 min)
     - every timing, electrical and physical item passes; both SIGNOFF FAIL only on ``pending``: the rows of the hold
       and slew misses of top-24 in ``signoff/pending``, which the command fails once nothing under them fails
       ("nothing fails under the pending row pukeko_cce:slack:hold/*: remove the row"); 26 and 27 checks pass.
       Setup +9.3 ps (func) and +147.6 ps (shift) at SS, hold +31.4 ps at SS, +14.5 ps at TT, +4.8 ps at FF, no pin
       over its slew or load limit, clock slew 47.2 ps at TT, port skew 36.3 ps, IR drop 1.077%, mutants 28 of 30
       and 18 of 20, DRC 0
   * - own checks
     - 07:17 (288 min)
     - every own check passes: flat timing setup +9.3 ps (func) and +147.6 ps (shift) at SS, hold +2.4 ps at FF in
       both modes (on paths from slice 2's window-update outputs to the merge), the worst setup path across the slice
       boundary +62.6 ps; cells as placed 357,583 (+0.4% of the plan); summed IR drop 1.865% (VDD) and 1.721% (VSS);
       clock skew across the levels -3.8 to +16.7 ps; scan shift through all 16 slice chains and 124 top chains, base
       and ECO; the ECO top equals the base top
   * - hand-off
     - 07:22 (294 min)
     - 80 files of 4 levels, 2.04 GB (`manifest of commit 0e7bf5a <handoff_0e7bf5a.rst>`_)

The run ended at 07:22 with make's exit status 2, 4 h 54 min after its start, inside the five hours. The status 2
comes from the two top sign-off runs alone, which failed on nothing but the stale pending rows; commit 3510db1 takes
those rows out, and the release runs on this build then judge every item of both tops (`release runs
<release.rst>`_). The slices' release runs and the tops' ran beside the run from the repository's checkout, the
tops' from 06:56, once their sign-off runs in the clone had ended.

Both fixes hold: the class table's clock gates see at most 117.6 ps of clock slew at TT on the final top, against
158.4 ps on top-24, and the worst hold at FF is +4.8 ps on another class-table scan path; the ECO's wider slew margin
took 15 nets within 10% of the limit, and no pin is over its limit after the ECO's route. The ECO added 35 cells in one
pass and routed 925 nets, against 116 cells and 1,923 nets on top-24.

Run of commit 99e39c5 (release 1.0): slice-17 and top-25 rebuilt
-----------------------------------------------------------------

Commit 99e39c5 is release 1.0 (tag ``v1.0``). Against commit 0e7bf5a it changes documents and records, a record
script that no make target runs, and ``signoff/pending``, which holds no row. ``make signoff`` was run on a fresh clone
of commit 99e39c5, with its build folder empty, from 08:22, as

.. code-block:: text

   make signoff TOP_THREADS=12 SIGNOFF_FLAGS=--record

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - result
   * - slice synthesis to GDS and views
     - 09:03 (40 min)
     - slice-17 again (detailed route 1,749 s against 2,384 s in the run of 0e7bf5a, at the same thread counts; the
       machine ran faster today)
   * - top synthesis, floorplan, power grid, placement, clock tree
     - 09:12 (clock tree 233 s)
     - the figures of the run of 0e7bf5a
   * - top global route and repair
     - 09:25 (799 s)
     - at the end setup +5.9 ps, hold -4.6 ps at FF (TNS -22.0 ps), as in the run of 0e7bf5a
   * - top detailed route
     - 10:39 (4,447 s, peak 30.3 GB)
     - top-25 again, 0 router violations
   * - ECO repair on the extracted parasitics
     - 10:41 (81 s)
     - hold -13.5 ps at FF before the ECO; 35 cells added (21 hold buffers and 14 slew buffers), none resized; 890
       nets unrouted, 68 of them on the changed cells
   * - ECO detailed route
     - 11:16 (2,121 s)
     - try 1
   * - SLVT swap, final, GDS and views
     - 11:22 (180 min)
     - no pin over its slew limit before the swap
   * - slice sign-off and slice ECO revision with its sign-off, beside the top
     - 10:01
     - ``cce_slice`` SIGNOFF PASS, 27 checks; ``cce_slice_eco`` SIGNOFF PASS, 29 checks (the ECO revision built
       from 09:15 to 09:45)
   * - sign-off of both top revisions, side by side
     - 12:13 (230 min)
     - ``pukeko_cce`` SIGNOFF PASS, 28 checks; ``pukeko_cce_eco`` SIGNOFF PASS, 29 checks
   * - own checks
     - 12:34 (252 min)
     - every own check passes, with the figures of the run of 0e7bf5a: flat timing setup +9.3 ps (func) and +147.6
       ps (shift) at SS, hold +2.4 ps at FF in both modes; cells as placed 357,583 (+0.4% of the plan); summed IR
       drop 1.865% (VDD) and 1.721% (VSS); clock skew across the levels -3.8 to +16.7 ps; scan shift through all 16
       slice chains and 124 top chains, base and ECO; the ECO top equals the base top
   * - hand-off
     - 12:39 (257 min)
     - 80 files of 4 levels, 2.04 GB (`manifest of commit 99e39c5 <handoff_99e39c5.rst>`_)

The run ended at 12:39 with make's exit status 0, 4 h 17 min after its start, inside the five hours. Its own sign-off
runs gave SIGNOFF PASS at all four levels:

.. code-block:: text

   SIGNOFF PASS cce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cce_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS pukeko_cce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pukeko_cce_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

``lock`` and ``record`` are not applicable inside the clone's run, whose checkout has no locked limits beside it; the
release runs compare both (`release runs <release.rst>`_).

The thread counts are pinned, and the run repeats the run of 0e7bf5a exactly. Compared on the two build folders, the
final netlist and DEF of every level are byte for byte the same, the final SPEF differs only in its date line and the
GDS only inside the date fields of its library and cell records; every figure in the four sign-off reports is the same
but the bench's simulation time, and the ``runs/signoff.csv`` that the run's ``--record`` wrote equals the committed
file, so the clone's tree stayed clean. The run therefore rebuilt slice-17, its ECO revision and top-25, and
the figures in the README are this run's as well as that run's. The run took 257 minutes against 294 for the run
of 0e7bf5a; every build stage took less time at the same thread counts (the top sign-off runs took 51 minutes against
44), so the difference is the machine's speed on the day, not the flow.

Run of commit 2cabd08: slice-18 and top-26, sends ordered against replies
------------------------------------------------------------------------

Commit 2cabd08 changes the RTL of both levels: the input stage orders sends against replies of one flow, and the
slice's send queue records the replies that each send must wait for (specification, sections Top level and Slice).
Its flow and constraints are those of release 1.0. ``make signoff`` was run on a fresh clone of commit 2cabd08, with
its build folder empty, from 03:52, as

.. code-block:: text

   make signoff TOP_THREADS=12 SIGNOFF_FLAGS=--record

Until the slice's views were written, a CI run of 14 threads and a bench and mutant run of 4 threads went beside it,
so the slice's stages took longer than in earlier runs (detailed route 3,094 s against 1,749 s for slice-17).

.. list-table::
   :header-rows: 1

   * - part
     - ended at
     - result
   * - slice synthesis to GDS and views
     - 05:13 (80 min)
     - slice-18: 46,081 cells from synthesis (43,935 for slice-17), 54,730 as placed, 0 router violations; setup
       +37.4 ps at SS, hold +21.5 ps at SS and +8.3 ps at FF on the final database
   * - slice sign-off
     - 05:40
     - ``cce_slice`` SIGNOFF PASS, 27 checks: setup +34.6 ps (SS), hold +21.5 ps (SS) and +8.7 ps (FF)
   * - slice ECO revision
     - 05:52
     - the patch added 128 cells, as on slice-17, none moved or resized; its detailed route stopped in the first
       iteration on DRT-1231, so neither the ECO slice nor the top's ECO revision was built or signed off by the run
   * - top synthesis, floorplan, power grid, placement, clock tree
     - 05:33 (clock tree 484 s)
     - after the clock tree's repair setup +1.0 ps at SS, hold +25.9 ps at SS and +14.3 ps at FF
   * - top global route and repair
     - 06:03
     - setup +6.3 ps at SS, hold +33.8 ps at SS and +1.6 ps at FF (top-25: +5.9, and -4.6 ps at FF)

The slice's ECO route stopped in its first iteration with

.. code-block:: text

   [ERROR DRT-1231] Pin g_reply_queue\[0\].u_queue/g_entry\[5\].data\[95\]$_DFF_P_/D does not have access point

on a flop that the ECO did not touch, whose nets kept their wires, 11 um from the nearest ECO cell (read from
``7_eco_placed.odb``). The top's ECO route met the same case on top-15 and top-21 and retries with the stopping pin's
cell taken up. Commit 3383e31 gave the slice's ECO route that retry. On this run's build a second try, with the
flop's four nets taken up, stopped in its second iteration on ``u_recurrence/u_window/limit_high_i3[19]``'s SE pin,
and a third was stopped at 06:58, when the top's detailed route (28.7 GB) and the slice's (17.3 GB) left 2 GB of the
machine's 47 GB. Commit 592b859 therefore takes up every signal net in the second try, which then routes from its
guides, and the ECO slice was built again on the run's build from 06:59 with that flow.

The machine was replaced at about 08:00, which ended every run on it: the top's detailed route, which had three
violations left after its last logged iteration, and the slice's ECO route of the second try. The run left no top-26
database past global route, no ECO slice and no sign-off verdict of ``pukeko_cce`` or either ECO level, and its build
folder is gone. Its figures above are those of the logs read while it ran.
