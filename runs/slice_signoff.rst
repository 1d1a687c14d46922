Slice sign-off: first whole runs
================================

slice-07 takes the slice from synthesis to GDS with setup repair aimed 20 ps beyond zero at the
clock tree and at global route, since slice-06 read 16 ps worse after extraction than at global
route. That worked: the extracted slice met setup at SS with +28.4 ps, and hold with +29.5 ps
(SS) and +6.5 ps (FF). The run took 40 minutes on eight threads, 27 of them in detailed route,
which ended with no violation. The sign-off command then ran on it whole
(``signoff run signoff/cce_slice.toml -j 8``, 7 minutes).

.. code-block:: text

   FAIL  equiv        4 of 6 items passed
         fail registers: 166 of 5871 registers' next states differ from the synthesised netlist:
         u_counters.g_counter[0].value[25], u_recurrence.first_i2, ...
   OPEN  structure    6 of 7 items passed
         fail drivers: 16 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
   OPEN  gatesim      0 of 24 items passed
         ERROR same_flow: cycle 2383, wup0, flow 540: expected window 0x0fc000 (model cycle 2383),
         seen 0x100000 (first valid cycle 2383)
   OPEN  electrical   6 of 13 items passed
         fail slew/func/FF: 18 pins over; worst u_recurrence/u_window/u_factor_product/_4462_/A1
         0.3601 ns (at most 0.32)
         fail port_buffers: 15 ports meet logic with no buffer or pad between: rpl0_valid, ...

Equivalence against each stage's database placed the fault between global placement, which
passed, and the end of placement. Stitching the chains alone reproduced it. Before stitching,
each ``scan_out`` port hangs on a buffer of the single tie cell, on a net that carries the
port's name. The stitch moved the port to the last flop's output and left that net and its
buffer behind, so the written netlist had a second driver on the port's name, and every reader
joined the chain's last flop output to the tie. Sixteen flop outputs read 0, which is what the
equivalence check and the wrong windows in the gate-level bench show. The stitch now removes
the port's old net with its buffer and drives the port from the chain through a buffer of its
own, at both levels. Equivalence and structure then passed on the same placed database.

Three smaller faults came out of the same run:

- The gate-level bench compared window updates in the first core clock edge after power-on,
  before the reset had reached any flop, and failed from random starts on the synthesized
  netlist too. The bench now judges no update before the reset has reached the ports, as it
  already did not during a reset.
- Two input ports (``rpl0_valid`` and ``rpl1_valid``) met logic directly, and the scan outputs
  met the chain's last flop. After the stitch, every signal port without a buffer of its own
  gets one (474 ports).
- Extraction put 11 to 18 pins of the window unit's wide fanouts up to 12% over the 320 ps slew
  limit. Slew and capacitance are now repaired with 15% and 10% margins.

slice-08 carries these fixes. The sign-off check of the final netlist against the RTL then
failed alone:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed
         fail registers: 18 of 5920 registers' next states differ from the RTL:
         u_issue.older[1][0], u_issue.older[1][1], ...
         only in the final netlist: u_issue.older[0][8] ... u_issue.older[0][15]

The issue unit's age matrix was an unpacked array of eight 8-bit rows. Synthesis named its 64
flops ``older[0][0..15]`` and so on, while the check's reading of the RTL has
``older[0..7][0..7]``, so the pairs it matched by name were different bits. The equivalence of
the final netlist with the synthesized one and the gate-level bench both passed, so the netlist
was right and only the names disagreed. The matrix is now a packed array, whose bits keep the
same names in both readings. The slice was rebuilt from synthesis with that RTL (commit
985132e) and passed the whole run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS cce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

The kit has no antenna rules, so that check has nothing to judge, and the DRC deck ran on 37 of
the slice's 182 windows, drawn by the command. The run wrote its main figures to
``runs/signoff.csv`` (``--record``). Figures marked as estimates rest on the SRAMs' typical-only
views.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-06
     - slice-07
     - slice-08
   * - setup at SS, extracted (ps)
     - -15.3
     - +28.4
     - +32.0 (estimate)
   * - hold at SS / FF (ps)
     - +30.2 / +7.5
     - +29.5 / +6.5
     - +30.6 / +10.4
   * - cells after routing
     - 56,512
     - 51,709
     - 51,787
   * - standard-cell area (um2)
     - 7,220
     - 6,662
     - 6,667
   * - SLVT share
     - 
     - 13.0%
     - 15.1%
   * - outline (um)
     - 124.848 x 137.160
     - 121.392 x 133.380
     - 121.392 x 133.920
   * - static IR drop
     - 
     - not measured (bench failed)
     - 0.79%
   * - detailed route (s)
     - 3,941
     - 1,613
     - 1,983

The outline follows the synthesized cell count at 53% starting utilization, so the 333 cells
that the packed matrix added grew the slice by one row (0.54 um), and the top had to be placed
again on the new abstract.

Slice-09 and slice-10: scan outputs for the top
-----------------------------------------------

The first routed top (top-15) showed up to 671 ps of slew at the top's buffers that take a west slice's scan
output across the slice to the spine: each chain ended on a BUFx2 beside its last flop, which drove the wire to
the slice's outer edge and then, at the top, 121 um of M7 back over the slice. The placement stage of the slice now
turns each scan output's buffer into a BUFx12f at its pin (``ports: 16 scan output buffers made BUFx12f at their
pins``), and repair buffers the wire from the last flop to it. RTL, floorplan and outline are unchanged.

Slice-09 (placement to views, slew margin 15%) failed one check of its sign-off run:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 10 pins over; worst g_reply_queue[0].u_queue/g_entry[2].data[69]$_DFF_P_/SE 0.3213 ns (at most 0.32)
        fail slew/func/FF: 38 pins over; worst load_slew211/A 0.3301 ns (at most 0.32)
   SIGNOFF FAIL cce_slice (not signed off): 26 passed; failed: electrical

Slice-10 keeps 25% of slew in reserve from the clock tree on, and passes the whole run (``signoff run
signoff/cce_slice.toml -j 4 --record``, 11 minutes, beside the top's run):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
        slew/func/SS 0 pins over; worst g_reply_queue[0].u_queue/g_entry[2].data[69]$_DFF_P_/SE 0.31 ns (at most 0.32)
        slew/func/FF 0 pins over; worst ... 0.3129 ns (at most 0.32)
   SIGNOFF PASS cce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice-08
     - slice-10
   * - setup at SS, extracted (ps)
     - +32.0 (estimate)
     - +40.9 (estimate)
   * - hold at SS / FF (ps)
     - +30.6 / +10.4
     - +30.8 / +9.7
   * - cells after routing
     - 51,787
     - 51,811
   * - standard-cell area (um2)
     - 6,667
     - 6,674
   * - static IR drop (VDD / VSS)
     - 0.79%
     - 0.79% / 0.75%
   * - power at TT on the workload (mW)
     - 35.4
     - 35.4
   * - detailed route (s)
     - 1,983
     - 1,971

The worst slew is still within 3% of the limit on the scan enable's fanout in the reply queues.

Slice-11 and slice-12: the four-state fix in the RTL
----------------------------------------------------

The RTL four-state check stopped elaborating in Icarus 13.0 at the packed age matrix of commit 985132e: the issue
unit read ``older_next[slot0][head_slot[1]]``, two variable indices into a packed array in a continuous
assignment. Commit 7444f27 reads the same two bits from the row that the unit already selects,
``row_candidate[step][head_slot[1]]``. The function is the same, and Icarus now elaborates the RTL: ``make
check-fourstate`` passes and ``make check-fourstate-fault`` fails as it should. Synthesis of the new RTL gives 43,935
cells where 985132e gave 44,027, so the slice was built again from synthesis.

- slice-11 (RTL 7444f27, flow of commit 21cce9f). The clock-tree stage first stopped on the new netlist: its walk
  to the ungated leaf buffers met a dummy load of the tree builder, a buffer whose output has no net (commit 21cce9f
  skips it). Its whole sign-off run failed one check, electrical: 17 scan-enable pins of reply queue 0 over the
  320 ps slew limit at FF, worst 334 ps at ``load_slew107/A``. The global route had estimated that net at 215 ps,
  under the 240 ps that a 25% margin aims at.
- slice-12 (RTL 7444f27, flow of commit ac17075): slew repair with a 40% margin, from the clock tree on. Its whole
  sign-off run (``make signoff-cce_slice``) gave SIGNOFF PASS, 28 checks passed; the worst slew at FF is 205 ps.

The same RTL was also judged against slice-10's layout: a whole sign-off run of slice-10 with the RTL of commit
7444f27 gave SIGNOFF PASS, 28 checks passed, its equivalence check among them, so slice-10 stands for that RTL in
the top of run top-17e.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-10
     - slice-11
     - slice-12
   * - setup at SS, extracted (ps)
     - +40.9
     - +39.6
     - +50.2
   * - hold at SS / FF (ps)
     - +30.8 / +9.7
     - +29.3 / +9.7
     - +31.4 / +7.5
   * - cells after routing
     - 51,811
     - 51,446
     - 51,648
   * - standard-cell area (um2)
     - 6,674
     - 6,644
     - 6,670
   * - static IR drop
     - 0.79%
     - 0.76%
     - 0.76%
   * - power at TT on the workload (mW)
     - 35.4
     - 35.4
     - 35.4
   * - detailed route (s)
     - 1,971
     - not kept
     - 1,974
   * - sign-off
     - PASS
     - FAIL (slew at FF)
     - PASS
