Top sign-off runs
=================

Top-17e: SIGNOFF PASS
---------------------

The whole sign-off run of the top of run top-17e: top-17's layout after the two passes of the ECO stage (`ECO
record <top_eco.rst>`_), on slice-10's views, judged against the RTL of commit 7444f27. It was made with
``signoff run signoff/pukeko_cce.toml -j 8 --record`` in 47 minutes, the DRC check ending at 2,399 s, after the
pending rows of slack and electrical had been removed. Slice-10 had passed a whole run of its own against the same
RTL just before (SIGNOFF PASS, 28 checks), which the levels check asks for. The figures are in ``signoff.csv``. The
summary lines, cut at 160 characters:

.. code-block:: text

   signoff 1.6d: pukeko_cce (block, asap7); logs in /var/cache/pukeko-build/signoff/pukeko_cce
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 23 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  macros       7 of 7 items passed, 130 s
   PASS  crossings    8 of 8 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 158 s
   PASS  slack        30 of 30 items passed, 159 s
   PASS  corners      11 of 11 items passed, 298 s
   PASS  rtl          6 of 6 items passed, 340 s
   PASS  power        5 of 5 items passed, 341 s
   PASS  gatesim      24 of 24 items passed, 381 s
   PASS  lvs          7 of 7 items passed, 551 s
   PASS  clocks       22 of 22 items passed, 555 s
   PASS  constrained  19 of 19 items passed, 555 s
   PASS  exceptions   3 of 3 items passed, 555 s
   PASS  sdc          24 of 24 items passed, 557 s
   PASS  routing      6 of 6 items passed, 704 s
   PASS  ir           2 of 2 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 1612 s
   PASS  drc          3 of 3 items passed, 2399 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pukeko_cce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against top-17, the register port's crossing meets its 1 ns bound with +23.8 ps (flat run of the same netlist), the
shift path between the dispatch trunk taps meets hold, and no pin is over the slew limit. The worst setup slack of
the run is +17.3 ps at SS and the worst hold slack +6.2 ps at FF. The top has 41,952 cells, 205 more than top-17.

Top-17
------

The whole sign-off run of the top of run top-17 (RTL 985132e, flow of commit 412d67b, slice-10's views), made with
``signoff run signoff/pukeko_cce.toml -j 10 --record`` in 38 minutes on the layout that ``make signoff`` had built
from a clean checkout (`run record <make_signoff.rst>`_), the DRC check ending at 2,286 s. Its figures are in
``signoff.csv``. The summary lines, cut at 160 characters:

.. code-block:: text

   signoff 1.6d: pukeko_cce (block, asap7); logs in /var/cache/pukeko-build/signoff/pukeko_cce
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 28 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  crossings    8 of 8 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 137 s
   OPEN  electrical   7 of 13 items passed, 138 s
           fail slew/func/SS: 8 pins over; worst scan_repeater_8412131/A 0.3992 ns (at most 0.32), crossing_buffer_2219257/A 0.3918 ns (at most 0.32) [open: 8 pins
           fail slew/func/TT: 6 pins over; worst scan_repeater_8412131/A 0.3932 ns (at most 0.32), crossing_buffer_2219257/A 0.3856 ns (at most 0.32) [open: 8 pins
           fail slew/func/FF: 6 pins over; worst scan_repeater_8412131/A 0.3915 ns (at most 0.32), crossing_buffer_2219257/A 0.3842 ns (at most 0.32) [open: 8 pins
           fail slew/shift/SS: 8 pins over; worst scan_repeater_8412131/A 0.3992 ns (at most 0.32), crossing_buffer_2219257/A 0.3918 ns (at most 0.32) [open: 8 pin
           fail slew/shift/TT: 6 pins over; worst scan_repeater_8412131/A 0.3932 ns (at most 0.32), crossing_buffer_2219257/A 0.3856 ns (at most 0.32) [open: 8 pin
           fail slew/shift/FF: 6 pins over; worst scan_repeater_8412131/A 0.3915 ns (at most 0.32), crossing_buffer_2219257/A 0.3842 ns (at most 0.32) [open: 8 pin
   OPEN  slack        26 of 30 items passed, 140 s
           fail setup/func/SS: -0.015686 ns (at least 0), u_csr_port/hold_addr_q[3]$_DFFE_PP_/QN to u_csr_port/read_hold_q[25]$_SDFFCE_PP0P_/D; 2 of 18255 endpoint
           fail hold/func/FF: -0.00831 ns (at least 0), u_dispatch_trunk/g_row[1].u_tap/slice_snd_data[61]$_DFF_P_/QN to u_dispatch_trunk/g_row[2].u_tap/slice_snd_
           fail setup/shift/SS: -0.015686 ns (at least 0), u_csr_port/hold_addr_q[3]$_DFFE_PP_/QN to u_csr_port/read_hold_q[25]$_SDFFCE_PP0P_/D; 2 of 18255 endpoin
           fail hold/shift/FF: -0.00831 ns (at least 0), u_dispatch_trunk/g_row[1].u_tap/slice_snd_data[61]$_DFF_P_/QN to u_dispatch_trunk/g_row[2].u_tap/slice_snd
   PASS  corners      11 of 11 items passed, 141 s
   PASS  macros       7 of 7 items passed, 167 s
   PASS  rtl          6 of 6 items passed, 267 s
   PASS  power        5 of 5 items passed, 361 s
   PASS  gatesim      24 of 24 items passed, 390 s
   PASS  exceptions   3 of 3 items passed, 632 s
   PASS  clocks       22 of 22 items passed, 632 s
   PASS  constrained  19 of 19 items passed, 633 s
   PASS  sdc          24 of 24 items passed, 639 s
   PASS  lvs          7 of 7 items passed, 700 s
   PASS  routing      6 of 6 items passed, 782 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  mutants      2 of 2 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 2286 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pukeko_cce (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against top-16, the chain ports meet their budgets, the router left no violation, and the slew misses fell from 50
to 8. What is left is a setup miss of 15.7 ps on the register port's crossing, which lost at least 86 ps between
global route and extraction, a hold miss of 8.3 ps at FF on one shift path between two dispatch trunk taps, and
slew at the far end of six chain wires through the channels and at two other pins. All three are for repair on
the routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - top-16
     - top-17
   * - setup, worst (SS)
     - -39.6 ps (scan_out[49])
     - -15.7 ps (register-port crossing)
   * - hold, worst (FF)
     - met
     - -8.3 ps (one shift path)
   * - pins over the slew limit (SS)
     - 50
     - 8
   * - router violations
     - 1
     - 0
   * - wire length
     - 832,114 um
     - 803,655 um

Top sign-off run: top-16
------------------------

The whole sign-off run of the top of run top-16 (RTL 985132e, flow of commit 1bf375e, slice-10's views), made with
``signoff run signoff/pukeko_cce.toml -j 12 --record`` in about 27 minutes, the DRC check ending at 1,571 s. Its figures
are in ``signoff.csv``. The summary lines, cut at 160 characters:

.. code-block:: text

   signoff 1.6d: pukeko_cce (block, asap7); logs in /var/cache/pukeko-build/signoff/pukeko_cce
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 22 s
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  crossings    8 of 8 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  macros       7 of 7 items passed, 89 s
   OPEN  electrical   7 of 13 items passed, 91 s
           fail slew/func/SS: 50 pins over; worst wire18575/A 0.5059 ns (at most 0.32), crossing_buffer_4918512/A 0.4771 ns (at most 0.32) [open: 50 pins over the 
           fail slew/func/TT: 14 pins over; worst wire18575/A 0.4753 ns (at most 0.32), crossing_buffer_4918512/A 0.4629 ns (at most 0.32) [open: 50 pins over the 
           fail slew/func/FF: 13 pins over; worst wire18575/A 0.4618 ns (at most 0.32), crossing_buffer_4918512/A 0.4575 ns (at most 0.32) [open: 50 pins over the 
           fail slew/shift/SS: 50 pins over; worst wire18575/A 0.5059 ns (at most 0.32), crossing_buffer_4918512/A 0.4771 ns (at most 0.32) [open: 50 pins over the
           fail slew/shift/TT: 14 pins over; worst wire18575/A 0.4753 ns (at most 0.32), crossing_buffer_4918512/A 0.4629 ns (at most 0.32) [open: 50 pins over the
           fail slew/shift/FF: 13 pins over; worst wire18575/A 0.4618 ns (at most 0.32), crossing_buffer_4918512/A 0.4575 ns (at most 0.32) [open: 50 pins over the
   PASS  parasitics   3 of 3 items passed, 92 s
   OPEN  slack        28 of 30 items passed, 96 s
           fail setup/func/SS: -0.00783 ns (at least 0), scan_in[36] to g_slice[2].u_slice/scan_in[4]; 1 of 18255 endpoints miss, by 0.00783 ns in all [open: setup
           fail output_setup/func/SS: -0.039649 ns (at least 0), g_slice[3].u_slice/scan_out[1] to scan_out[49]; 1 of 755 endpoints miss, by 0.03965 ns in all [ope
   PASS  corners      11 of 11 items passed, 97 s
   PASS  rtl          6 of 6 items passed, 150 s
   PASS  gatesim      24 of 24 items passed, 276 s
   PASS  power        5 of 5 items passed, 329 s
   PASS  exceptions   3 of 3 items passed, 491 s
   PASS  clocks       22 of 22 items passed, 492 s
   PASS  constrained  19 of 19 items passed, 492 s
   PASS  sdc          24 of 24 items passed, 493 s
   PASS  lvs          7 of 7 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 735 s
   PASS  ir           2 of 2 items passed, 750 s
   OPEN  routing      5 of 6 items passed, 764 s
           fail rules/Metal_Spacing/M3: 1 in /var/cache/pukeko-build/signoff/pukeko_cce/routing/violations.txt: VSS and net3016 at 191.061 97.716 um [open: one M3 
   PASS  drc          3 of 3 items passed, 1571 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pukeko_cce (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   rc=0

The open rows of ``signoff/pending`` give each miss's cause. The project's own checks on the same layouts
(``make`` targets, one run each):

.. code-block:: text

   check-scan-shift-top     124 chains passed, 0 failed, 495 shift cycles
   check-fourstate-gates    FOURSTATE PASS: no control output unknown in 600 core cycles after reset
   check-clock-skew         slice registers +18.7 to +42.0 ps from the top's port-side registers, limit 55.6 ps
   check-flat-timing        FAIL func setup slow: WNS -119.2 ps; PASS func hold fast +0.2 ps, shift setup +54.2 ps,
                            shift hold fast +0.5 ps
   check-ir-drop            total VDD 0.788% + 1.073% = 1.861%, VSS 0.753% + 0.965% = 1.718%, limit 3%
   check-cell-count         FAIL cells_placed: 352469 cells, +69.5% against about 208000
   check-channels           widest 10.800 um, limit 12 um
   check-die-outline        die 321.408 x 466.560 um as specified, 6 slices in two columns
   check-slvt-share         15.1% at each level and over the block, limit 35%

The top's IR drop is static, with the supply ideal on each of its 87 M7 pin shapes, as the sign-off run reads it;
the package's bump positions are not modelled, so the figure is a lower bound of what bumps would give. Hold in
the functional mode at FF is met by 0.2 ps.
