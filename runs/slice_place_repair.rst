Slice placement: repair after legalization
==========================================

In slice-02 the repair on global-placement parasitics ended at -30.8 ps, and the placed
database read -42.3 ps. Legalization moves cells by 0.3 um on average and up to 10 um, and
stretches the wire length by 7%, which cost the recurrence's I4 cycle about 12 ps. The
placement stage now estimates parasitics again after legalization, repairs once more and
legalizes incrementally. In slice-03 the second repair started from -64.8 ps and ended at
-31.3 ps:

.. code-block:: text

   [INFO DPL-0020] ... legalized HPWL 148809.2 u, delta HPWL 7 %
      0* | ... | -64.777 | -1940.7 | -1586.9 | 96 | u_recurrence/update_window\[4\]$_DFF_P_/D
   1276* | ... | -31.286 | -1082.8 |  -546.0 | 96 | u_recurrence/update_window\[4\]$_DFF_P_/D

The flow check of slice-02 also found 5,420 supply pins open, all on the buffers and clones that
repair had added after the power grid stage (``u_recurrence/u_window/place2708/VDD`` and so on).
The placement stage now runs ``global_connect`` at its end, and the check passes.

Results of slice-03
-------------------

RTL 129c693: 39,026 cells from synthesis (5,569 flops, 48 clock gates, 5 SRAMs), 39,621
standard cells after placement, 5,468 um2 of standard cells, 22.4% SLVT. The outline is
117.072 x 129.600 um with a core of 116.208 x 128.520 um at 52.9% starting utilization.

.. code-block:: text

   wns_ps -31.3
   tns_ps -527.4
   u_recurrence/update_window[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1041.03 1072.33  -31.30 (VIOLATED)
   u_recurrence/update_window[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1040.91 1070.93  -30.02 (VIOLATED)
   u_recurrence/update_window[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1041.19 1070.96  -29.77 (VIOLATED)
   u_recurrence/update_window[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1040.90 1070.36  -29.47 (VIOLATED)
   u_recurrence/update_window[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1041.13 1070.36  -29.23 (VIOLATED)
   u_recurrence/update_window[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1041.62 1070.50  -28.88 (VIOLATED)
   u_recurrence/update_window[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1041.65 1069.63  -27.99 (VIOLATED)
   u_recurrence/update_window[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1054.21 1081.03  -26.82 (VIOLATED)
   u_recurrence/update_window[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1041.24 1067.89  -26.65 (VIOLATED)
   u_recurrence/update_window[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1054.99 1081.27  -26.28 (VIOLATED)

Slack of the recurrence by the cycle whose logic loads each register:

.. code-block:: text

   cycle    registers worst_slack_ps  failing
   I0             167          273.2        0
   I1             458           15.3        0
   I2             367            1.3        0
   I3             216            2.0        0
   I4             236          -31.3       20

Every failing endpoint of the slice is a bit of ``update_window``, loaded at the end of I4. The
worst path starts at ``u_window/factor_low_i4``, has 48 cells and arrives at 1072 ps against
1041 ps required (1111 ps less 33 ps of uncertainty and 37 ps of setup). I4 holds the product
of W and the decrease factor, the select among the window cases and the clamp, and it is the
cycle with the least margin. It meets the placement target, but the clock tree, the fast-corner
hold buffers and routing still have to come out of 25 ps, so the RTL authors should move work
out of I4 if they can do so without changing the cycle of any output. I2 and I3 have almost no
margin either.

The loop itself closes with room to spare. From the forwarding register through the record
multiplexer, the leading-one search and the reciprocal table into the I2 registers, the worst
path has 25 cells and 134 ps of slack. From the record SRAM's read data along the same logic
the worst slack is 24.3 ps, an estimate, since it rests on the SRAM's typical-only view with
its 10% derate:

.. code-block:: text

   Startpoint: u_recurrence/writeback_record[91]$_DFF_P_
   Endpoint: u_recurrence/u_window/srtt_reciprocal_i2[1]$_DFF_P_
                                134.3   slack (MET)
   Startpoint: u_record_ram/u_sram
   Endpoint: u_recurrence/u_filter/base_reciprocal_i2[5]$_DFF_P_
    239.80  239.80 v u_record_ram/u_sram/rd_out[58] (fakeram_256x128)
             24.33   slack (MET)

Runtimes on 8 threads: synthesis 1.7 min, floorplan 14 s, power grid 3 s, placement 9.2 min,
report 21 s and flow check 54 s. A rerun of placement after a change to a comment only gave
the same WNS and TNS to 0.1 ps. The global placer has no seed option in this OpenROAD, so we
rely on the fixed thread count for runs that repeat.

``make ci-flow`` in a fresh clone of the repository (ci-01) rebuilt everything from the RTL in
12 min 41 s, passed the flow check, the floorplan check and all its planted faults, and gave the
same netlist and the same WNS and TNS as slice-03.

Not checked here: hold with a clock tree, routing, DRC, and the shift mode.
