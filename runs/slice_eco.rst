Slice ECO: the immediate decrease
=================================

The ECO revision adds the immediate decrease to the routed base slice (slice-13, built by ``make signoff`` of commit
058d18e and signed off). The RTL of the revision only sets ``ECO_DECREASE``, and its synthesis differs from the
base's by two registers, ``immediate_i3`` and ``take_full_i4`` in the window unit. The base slice already computes
the clamped full decrease in ``full_window_i4``, so the patch needs only the case itself:

.. list-table::
   :header-rows: 1

   * - logic
     - cells
   * - delay > 2 x target in I2, a carry chain of SLVT majority gates on the targets' QN
     - 24
   * - the two new registers, on the clock leaf, scan enable and chain of a register of their stage
     - 2
   * - the case gates of I3 (first sample ahead, then the new case, then the others)
     - 6
   * - ``tdec_next`` takes ``rx``: a NAND2 and an OA21 a bit, a select with a buffer for each half
     - 51
   * - the full decrease joins ``window_next`` (a NOR2 and an OR2 a bit) and counts as a decrease
     - 45
   * - total
     - 128

Every patched register keeps its base D logic and gets the new case in front of its D pin, so each next-state
function is exactly the revised RTL's for every register value, not only for reachable ones. The base registers of
I3 and I4 drive their logic from QN alone, which is why most new gates take inverted inputs.

Run
---

``make views-cce_slice_eco`` runs ``flow/cce_slice_eco/eco.tcl`` on ``build/cce_slice/final.odb`` with every base
cell locked, routes the 152 nets whose pins changed, extracts, repairs setup by SLVT swaps alone and writes the
views. The first trial of the patch had the 23-stage compare in LVT (37 ps a stage at SS, 18 ps of slack left on the
global route) and one NOR3 driving the 48 loads of the ``tdec`` select, which the routed slice showed as 49 slew
misses (541 ps against 320) and a setup miss of -16.7 ps on ``tdec_next[9]``, where the base ``tdec_next_i3`` already
arrives late. The compare chain went to SLVT, the select got two buffers and its final cell is SLVT, and a timing
stage after the route swaps the cells of failing paths to their SLVT twins, which have the same outline and pins.

.. code-block:: text

   eco: 128 cells added, 0 resized, 0 moved; 280 nets touched, 152 unrouted
   detailed route 1,602 s at 8 threads, 761 violations after the first pass, 0 at the end, peak 16.8 GB
   timing: round 1, slow setup -5.4 ps
   timing: slow setup 47.5 ps, hold 24.2 ps
   timing: fast setup 414.3 ps, hold 5.4 ps
   timing: 15 cells swapped to SLVT

.. list-table::
   :header-rows: 1

   * - figure
     - slice-13
     - slice-13 ECO
   * - setup WNS at SS (ps)
     - +47.1
     - +47.5
   * - hold WNS at SS / FF (ps)
     - +23.9 / +6.8
     - +24.2 / +5.4
   * - slew and load misses
     - 0
     - 0

The streamed GDS of the first full route lacked four M2 patches of the router (``lvs`` gds/wires), because the timing
stage extracted in the session that wrote its database. Extraction now runs in a stage of its own.

A detailed route of the slice takes about 15 GB and the top's about 28 to 41 GB, so the two must not run at once on
this machine. ``make signoff`` builds the ECO slice before the top for that reason.

Sign-off
--------

``signoff run signoff/cce_slice_eco.toml -j 4 --record`` on commit 750dfa5 gave SIGNOFF PASS with 29 checks, among
them equivalence with the revised RTL's synthesis, the frozen outline, pins, clock tree and base placement, the bench
with the ECO cases on the gate netlist, and the goal of at most 200 cells:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 107 s
   PASS  frozen       5 of 5 items passed, 129 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  gatesim      24 of 24 items passed, 838 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... cell_area_um2=6719.6 ... setup_slack_ns=0.047487 hold_slack_ns=0.005429 ... eco_cells_changed=128
   SIGNOFF PASS cce_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make check-scan-shift-eco`` flushed all 16 chains of the ECO slice (366 to 368 flops, 5,873 scan flops, the two
new registers on chains 5 and 9). Its second half, the chains inside the top, needs the top's final netlist and was
not run here.

The recorded mutant draw puts no mutant on the new compare, so commit 2d18699 adds a planted fault to both ECO
configurations that moves the immediate decrease to exactly twice the target. ``signoff run
signoff/cce_slice_eco.toml --only faults`` caught it in the bench (``PASS faults 1 of 1 items passed, 63 s``). The
full run above predates that entry.

The 15 swapped cells count as resized, not as added or moved, and the frozen check passes with them. The top's
ECO revision (the base top's layout streamed with this slice) had not been signed off when this record was written.
