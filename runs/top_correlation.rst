Top: global-route estimates against extraction
==============================================

On top-21 the first ECO pass after the route found setup -53.9 ps on the register port's
crossing, hold -22.1 ps at FF and 7 slew pins over 320 ps, and with the flow's margins it added
198 cells, resized 158 and routed 7,577 nets again. The repair before the route had not seen
what extraction sees. We compared the two on the same nets, endpoints and pins, as Physical
Design Q&A recommends for pre-route and post-route correlation (Q231: the same path reported at
both stages, and the reasons of the few paths that fail) and for post-route correlation with
extraction (Q232, item 3: scaling factors of the parasitics).

``make correlation-pukeko_cce`` reads the global-route database with the flow's layer values and
its estimates (``estimate_parasitics -global_routing``), and the routed database with its
extracted parasitics (``extract_parasitics`` on the kit's rules, as the flow's ECO reads them). It
writes the wire capacitance and resistance of every net, the slack of every endpoint and the
slew of every pin at both stages, and ``flow/pukeko_cce/correlation.py`` compares them. Nets are
grouped by the layer that carries at least 60% of their routed length.

Before: the kit's layer values, top-21
--------------------------------------

.. code-block:: text

   layer    nets  length um  C median   C p10   C p90  R median   R p10   R p90
   M2        495      33340     0.736   0.533   0.928     0.666   0.641   0.724
   M3       2890     171262     0.878   0.662   1.090     0.849   0.784   0.914
   M4        934      67503     0.701   0.561   0.991     0.900   0.827   0.981
   M5       2591     237720     1.031   0.720   1.290     0.948   0.877   0.984
   M6        271      17435     0.968   0.831   1.172     1.017   0.926   1.284
   M7        467      58295     1.165   0.856   1.467     0.974   0.915   1.005

   setup slack: 26882 endpoints on both; 423 under 50 ps after extraction
     extracted minus estimate on those: median +16.6 ps, p10 +7.9, p90 +25.1
        -53.9      21.5  u_csr_port/read_hold_q[10]$_SDFFCE_PP0P_/D
   hold slack: 19010 endpoints on both; 12747 under 50 ps after extraction
     extracted minus estimate on those: median -1.0 ps, p10 -4.8, p90 +1.2
        -22.1      -8.4  u_input_stage/g_skid[0].u_snd/head_data[6]$_DFFE_PP_/D
   slew: 142256 pins on both; 1279 over 240 ps after extraction, 460 over 320
     extracted over estimate on those: median 1.066, p10 0.803, p90 1.331
        880.9    1451.1  g_slice[4].u_slice/test_mode

The ratios are extracted over estimated, so the kit's values overstate M2 to M4 and understate
M7's capacitance by 17%. Overall the estimates are pessimistic on the paths near the limit
(setup 16.6 ps better after extraction), and the post-route misses have specific causes:

- Register port crossing (setup). Two nets of the path came out longer than their estimates: the
  wire from ``u_csr_port/place11714`` grew from 29.0 to 34.6 fF and its next stage from 76 to
  107 ps, and ``u_class_table/_09411_``, an OR3x1, drives 12.1 fF against 7.3 fF estimated (63 to
  102 ps of slew). The path lost 75 ps to extraction. It is the only group of endpoints that
  moved this far.
- Input skid registers (hold). These already missed at global route (-8.4 ps at FF): hold repair
  cannot delay the shared input logic (``place8368``, fanout 11) without taking the setup of the
  skid's compare path (40 ps) under its margin, and the registers sit 40 ps after the port
  reference of the tree. Extraction took another 14 ps.
- Slew. Most of the 460 pins over 320 ps are slice input pins, which had no limit in the slice's
  views (``test_mode`` 881 ps, reply data up to 544 ps), so nothing repaired them. Of the rest,
  7 are over 320 ps, drivers of long wires that the repair left just under its 240 ps target
  (25% reserve), and extraction raised by up to 33% (1.75 on two bus-stage wires).

Layer values
------------

Taking every layer's median factor brought the medians to 0.98 to 1.07, but it made the
estimates of the paths near the limit optimistic (extracted minus estimate median -10.3 ps,
p10 -21.5) and of the high slews more so (extracted over estimate median 1.200, p90 1.549), since
the long, critical nets are the ones that extraction makes worse than the median. So the flow
(``flow/pukeko_cce/layer_rc.tcl``, read by the global-route stage, the ECO and this comparison)
raises only the values that were low, M5's capacitance by 3.1%, M6's resistance by 1.7% and
M7's capacitance by 16.5%, and keeps the kit's pessimism on M2 to M4. On the same top-21
databases:

.. list-table::
   :header-rows: 1

   * - top-21, same nets, endpoints and pins
     - kit's values
     - every layer scaled
     - low values raised (flow)
   * - M7 capacitance, extracted over estimate (median)
     - 1.165
     - 1.066
     - 1.041
   * - setup, extracted minus estimate, endpoints under 50 ps (median, p10)
     - +16.6, +7.9 ps
     - -10.3, -21.5 ps
     - +18.6, +9.8 ps
   * - hold, the same (median, p10)
     - -1.0, -4.8 ps
     - -0.5, -3.9 ps
     - -1.0, -4.8 ps
   * - slew over 240 ps after extraction, extracted over estimate (median, p90)
     - 1.066, 1.331
     - 1.200, 1.549
     - 1.043, 1.310
   * - register port crossing, estimate against -53.9 ps extracted
     - +21.5 ps
     - +58.6 ps
     - +7.6 ps

With the slice pins now limited to 240 ps in the slice's views (held to 180 ps by the top's 25%
reserve) and the ECO's own margins cut to 5% of slew and load, 2 ps of setup and 5 ps of hold,
the ECO should find only the crossing, the skid registers and a few slews. The layer values do
not cover the detours of single nets; the hold margin (15 ps) covers hold's spread (p10 -4.8 ps)
and the slew reserve (25%) most of slew's (p90 1.31).

After: top-22
-------------

Top-22 was built with these layer values, the slice views' 240 ps input limits and the clock-tree fix, in the
``make signoff`` of commit d1cc8aa. The same comparison on its global-route and routed databases (``make
correlation-pukeko_cce``):

.. code-block:: text

   layer    nets  length um  C median   C p10   C p90  R median   R p10   R p90
   M5       2800     234585     1.029   0.713   1.280     0.948   0.884   0.980
   M7        477      53378     1.069   0.786   1.383     0.972   0.924   0.999
   setup slack: 26882 endpoints on both; 394 under 50 ps after extraction
     extracted minus estimate on those: median +13.3 ps, p10 +4.7, p90 +22.1
        -24.1      64.5  u_csr_port/read_hold_q[7]$_SDFFCE_PP0P_/D
   hold slack: 19010 endpoints on both; 13593 under 50 ps after extraction
     extracted minus estimate on those: median -1.1 ps, p10 -6.9, p90 +0.8
        -6.9      18.7  u_input_stage/g_skid[0].u_snd/head_data[14]$_DFFE_PP_/D
   slew: 145469 pins on both; 325 over 240 ps after extraction, 9 over 320
     extracted over estimate on those: median 1.238, p10 0.980, p90 1.728
        399.6     296.7  scan_repeater_8416412/A

.. list-table::
   :header-rows: 1

   * - after the route, before the ECO
     - top-21
     - top-22
   * - pins over 240 ps / over 320 ps
     - 1,279 / 460
     - 325 / 9
   * - setup misses (flow's constraints), worst
     - 32 endpoints, -53.9 ps
     - 7 endpoints, -24.1 ps
   * - hold at FF, worst
     - -22.1 ps, 132 endpoints
     - -6.9 ps, 45 endpoints
   * - ECO cells added / resized
     - 198 / 158, then 22 / 22 in a second pass
     - 25 / 2, one pass
   * - ECO detailed route
     - every signal net, 5,910 s and 5,820 s
     - 776 nets, 1,792 s (second try)

The first try of the ECO's route stopped after four minutes on DRT-1231 at
``u_class_table/entry\[704\]$_DFF_P_/SE``, an unchanged flop whose net kept its wires, as the stage's comment
explains. The second try took up that cell's nets too and ended with 0 violations.

Two groups still miscorrelate, and they are what top-22's sign-off misses. The register port's crossing reads 64.5 ps
of slack on the estimates and -24.1 ps extracted, the same 80 to 90 ps as on top-21, so the layer values are not its
cause; its nets run the length of the south band and the spine, and their routed length against the guides is the
next thing to read. The reply and send skid registers of the input stage lose 25 ps of hold between estimate and
extraction, which is their clock: they sit on a leaf whose routed clock wire comes late (port skew 55.6 ps at FF in
sign-off). And the chain crossings' slew grows 35% from estimate to extraction on wires that repair may touch only in
the ECO. Setup improved by 13.3 ps from the estimates at the median, so the estimates stay pessimistic for everything
else.
