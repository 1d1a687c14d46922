Top clock leaves and the clock slew at TT
========================================

Sign-off of top-21e failed its clock check on five register clock pins at the typical corner,
against the kit's 60 ps:

.. code-block:: text

   clocks: slew/func/TT 179.77 ps (limit 60), 5 of 7809 pins

All five were dispatch-tap registers of the spine. The tree builder had put three of them (rows 1
and 2, y 253 to 265 um) on ``clknet_leaf_29_core_clk``, whose driver stands at y 363 um beside
its other sinks at y 398 um, and two (row 0) on ``clknet_leaf_8_core_clk``, 87 um from its driver.
The leaf's wire to them was 111 um long. A bound on the builder's cluster diameter (40 um, 12
sinks) left one of them 99.3 um from its leaf, so the clusters are not where the fault lies.

Fix
---

After the tree and the clock-gate moves, the clock-tree stage now moves every register that lies
more than 60 um from its leaf's driver to the nearest leaf of the same branch (the same clock gate
or clock port above it), within 60 um. Where there is none, the far registers get a new buffer at
their centre, driven from the leaf's own input. A new report at the typical corner
(``flow/pukeko_cce/clock_report.tcl``) gives the slew at every register, clock-gate and slice
clock pin and the span of every clock net, after the tree on its estimates and at the final
layout on extracted parasitics, and stops the flow on a register clock pin over 60 ps.

The report was first run on top-21e's final database and parasitics, where it gives sign-off's
five pins and figure:

.. code-block:: text

   clock slew, register pins: 7809, worst 179.8 ps at u_dispatch_trunk/g_row\[1\].u_tap/slice_snd_data\[21\]$_DFF_P_/CLK
   clock slew: 5 register clock pins over 60 ps
     over: 179.8 ps ...g_row\[1\].u_tap/slice_snd_data\[21\]$_DFF_P_/CLK on clknet_leaf_29_core_clk
     over: 179.6 ps ...g_row\[1\].u_tap/slice_snd_data\[29\]$_DFF_P_/CLK on clknet_leaf_29_core_clk
     over: 177.9 ps ...g_row\[2\].u_tap/slice_snd_data\[29\]$_DFF_P_/CLK on clknet_leaf_29_core_clk
     over: 71.0 ps ...g_row\[0\].u_tap/slice_snd_data\[3\]$_DFF_P_/CLK on clknet_leaf_8_core_clk
     over: 70.9 ps ...g_row\[0\].u_tap/slice_snd_data\[1\]$_DFF_P_/CLK on clknet_leaf_8_core_clk
   FAIL clock_slew: 5 register clock pins over 60.0 ps at the typical corner

On top-21's clock-tree database, on the tree's estimates, it fails on the same five pins (99.4 ps
worst), which is the failing input that it was seen to stop on. The stage was then run again on
top-21's placement with the slice-13 views, at four threads:

.. code-block:: text

   cts: u_dispatch_trunk/g_row\[2\].u_tap/slice_snd_data\[29\]$_DFF_P_ moves from clknet_leaf_29_core_clk (100.0 um) to clknet_leaf_28_core_clk (2.0 um)
   cts: u_dispatch_trunk/g_row\[1\].u_tap/slice_snd_data\[29\]$_DFF_P_ moves from clknet_leaf_29_core_clk (109.0 um) to clknet_leaf_27_core_clk (3.0 um)
   cts: u_dispatch_trunk/g_row\[1\].u_tap/slice_snd_data\[21\]$_DFF_P_ moves from clknet_leaf_29_core_clk (111.0 um) to clknet_leaf_27_core_clk (0.0 um)
   cts: u_dispatch_trunk/g_row\[0\].u_tap/slice_snd_data\[3\]$_DFF_P_ moves from clknet_leaf_8_core_clk (87.0 um) to clknet_leaf_7_core_clk (5.0 um)
   cts: u_dispatch_trunk/g_row\[0\].u_tap/slice_snd_data\[1\]$_DFF_P_ moves from clknet_leaf_8_core_clk (87.0 um) to clknet_leaf_7_core_clk (5.0 um)
   cts: 5 registers moved to a nearer leaf, 0 leaves split
   clock slew, register pins: 7809, worst 44.8 ps at u_merge/mid_data_q\[54\]$_DFF_P_/CLK
   PASS clock_slew: every register clock pin within 60.0 ps at the typical corner

.. list-table::
   :header-rows: 1

   * - top-21 placement, slice-13 views
     - before
     - after the leaf moves
   * - registers over 60 ps at TT, tree estimates
     - 5 (99.4 ps worst)
     - 0 (44.8 ps worst)
   * - longest register leaf
     - 111.0 um
     - under 60 um
   * - setup / hold after the stage's repair (SS / FF)
     - -13.0 / +12.7 ps
     - -13.0 / +12.7 ps
   * - core_clk skew at SS
     - 82.7 ps
     - 82.7 ps

The estimates read about half of the extracted slew on a stretched leaf (99 ps against 180), so
the report after the tree catches a leaf like these but not a pin a few ps over the limit: the
report at the final layout is the one that counts.

Not judged by the report
------------------------

The clock gates hang one level up the tree (the stage moves them up to balance their registers),
and their clock pins reach 109 ps at TT on top-21e's final wires, the slices' clock pins 53 ps.
Sign-off's clock check judges register clock pins, and its slew check holds every other pin to
its cell's limit (320 ps) or the slice view's (80 ps on the clock pin), so the report shows the
gates and slices without a verdict.
