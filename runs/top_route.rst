Top back end: clock tree and routing on the routed slice
========================================================

The top was synthesized again on the views of the slice routed from RTL ba285b0 (LEF, slow, typical and fast
Liberty and GDS, which the top reads as given files) and taken from placement through the clock tree and global
route to a started detailed route. The stages are ``make cts-pukeko_cce``, ``grt-pukeko_cce``,
``route-pukeko_cce``, ``final-pukeko_cce``, ``gds-pukeko_cce`` and ``views-pukeko_cce``, and
``make doc/images/pukeko_cce.png`` draws the picture, all with ``TOP_THREADS=6``. Each stage saves its database
and a report of both corners in ``build/pukeko_cce/reports``.

Clock tree
----------

The slice's view gives the delay from its clock pin to its registers as clock tree paths. The routed slice's view
reads 188 to 264 ps at SS and 118 to 162 ps at FF (rise and fall averaged):

.. code-block:: text

   timing_type : min_clock_tree_path;   values("186.94249");   values("189.70531");
   timing_type : max_clock_tree_path;   values("257.23083");   values("271.17007");

OpenROAD's tree builder reads only the maximum of these (``clkTreeDelay`` at ``MinMax::max``) and, with a macro
that has one, splits the clock into a tree for the macros and a tree for the registers, which it then delays to
match. It also counts every clock gate as a macro. On the first trial (top-09) it strung up to 80 delay buffers
behind the counter and class table gates, and ``core_clk`` reached the registers 1.92 ns after the port with 858
ps between the earliest and the latest:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 69 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3311 sinks.
   ...  u_stream_counters/delaybuf_455_core_clk/Y (BUFx12f_ASAP7_75t_L)   16.6 1871.5

The clock tree stage therefore takes the six slice clock pins off the net, builds the register trees of all three
clocks with ``-no_insertion_delay``, and gives the slices a trunk of their own. A buffer at the foot of the spine
drives a trunk up its middle with a repeater every 70 um, and a tap in each row drives the clock pins of that
row's two slices. The taps of the lower rows get delay buffers until every row matches the top row at SS, and the
script then adds buffers at the foot of the trunk or at the root of the register tree until the slices' registers
(pin arrival plus the middle of the view's minimum and maximum) sit at the mean of the top's registers:

.. code-block:: text

   cts: row 0 slices at 163.4 ps, 8 delay buffers
   cts: row 1 slices at 238.9 ps, 4 delay buffers
   cts: row 2 slices at 307.0 ps, 0 delay buffers
   cts: slice registers +184.4 ps from the top's mean
   cts: slice registers +11.6 ps from the top's mean
   cts: slice registers -4.1 ps from the top's mean
   cts: 24 balance buffers

With the gates hung on leaves like registers, the gated registers (class table, merge queue entries, counters) came
about 100 ps after the rest, the skew of ``core_clk`` was 142 ps at SS, and hold repair inserted 6,895 buffers,
most of them on scan inputs between gated and ungated neighbours (top-10). Each gate now moves up the tree one level
per pass while its registers are more than 20 ps behind the ungated ones. Three passes moved every gate up two
levels and 17 of them three, the skew fell to 84 ps, and hold repair needed 1,675 buffers (top-11):

.. code-block:: text

   cts: pass 0, ungated registers at 320.7 ps, 63 clock gates moved up
   cts: pass 1, ungated registers at 324.3 ps, 63 clock gates moved up
   cts: pass 2, ungated registers at 331.3 ps, 17 clock gates moved up
   cts: pass 3, ungated registers at 332.7 ps, 0 clock gates moved up

Sign-off holds every register on a port path within 5% of the period of its clock's mean arrival. The stage report
finds those registers by timing paths from and to the functional ports (624 of ``core_clk``, 1,056 of
``bus_clk``, 78 of ``csr_clk``), and after the tree the worst of them is 36.2 ps from the mean at SS and 38.9 ps at
FF, against 55.6 ps. ``bus_clk`` came out of the builder as two clusters, one per stage, with 25 ps of skew.

Slice chains that cross the die
-------------------------------

At the first global route (top-11) every setup miss was a scan output of a west slice, whose chain leaves the slice
on its outer edge and crosses the die to the port on the east edge. Repair and legalization had left up to eight
buffers on such a crossing, stacked along the spine's edge:

.. code-block:: text

     1   47.5  592.2  571.9  894.5 ^ g_slice[2].u_slice/scan_out[3] (cce_slice)
     1    1.7   36.5   90.7  985.1 ^ wire19650/Y (BUFx6f_ASAP7_75t_SL)
     ... six more buffers within 40 um of each other ...
     1   33.9   24.7   45.2 1196.4 ^ scan_repeater_6712222/Y (BUFx12f_ASAP7_75t_L)
               327.9  108.4 1304.8 ^ scan_out[35] (out)
                             -89.1   slack (VIOLATED)

The global route stage now takes every buffer off the 96 crossings except the repeater in the middle of the spine,
puts one BUFx12f at the spine's edge level with the slice pin, and marks the crossing's nets so that repair leaves
them alone, as the placement stage does. A second setup repair after legalization follows the first. Our first
version of this step picked the crossings of the wrong column, and the second did not mark the nets, because
``insert_buffer`` appends a number to the buffer name that we looked them up by. Repair then put three buffers back
on ``scan_out[3]`` and the crossing missed by 83.7 ps.

Results by stage
----------------

Setup and hold in ps at SS and FF in the flow constraints, with placement parasitics up to the clock tree,
global-route parasitics at global route and extracted parasitics after detailed route. Skew and insertion are those
of ``core_clk`` at the top's registers (slices left out), as the spread and the mean of their arrival. Every stage
of top-13 ran with six threads beside other jobs on the machine, so the runtimes are long.

.. list-table::
   :header-rows: 1

   * - run, stage
     - setup SS (WNS / TNS)
     - hold SS / FF
     - skew SS / FF
     - insertion SS / FF
     - cells
     - area (um2)
     - runtime (s)
   * - top-13, placement (ideal clocks)
     - +3.3 / 0
     - 
     - 
     - 
     - 30,565 synthesized
     - 
     - 266 (floorplan to placement)
   * - top-10, clock tree
     - -46.3 / -2202
     - +22.1 / +14.7
     - 141.6 / 91.8
     - 527.9 / 330.8
     - 40,725
     - 6,055
     - 499
   * - top-13, clock tree
     - -0.6 / -0.6
     - +15.3 / -23.6
     - 84.4 / 74.6
     - 533.8 / 336.1
     - 40,744
     - 6,050
     - 348
   * - top-11, global route
     - -89.1 / -456
     - +24.4 / +14.9
     - 89.1 / 81.6
     - 548.3 / 348.3
     - 41,583
     - 6,127
     - 1,281
   * - top-13, global route
     - -3.7 / -3.7
     - +24.5 / +14.1
     - 88.5 / 80.7
     - 548.3 / 348.3
     - 41,463
     - 6,118
     - 1,385

The one hold miss after the tree (-23.6 ps at FF, from ``scan_in[97]`` into the first flop of its chain) was mended
at global route. At global route ``bus_clk`` has 29 ps of skew at SS and its port registers are within 16 ps of the
mean, ``csr_clk`` within 4 ps. Global route used 34% of M3 and 27% of M5, the spine's two vertical layers below M7,
with no overflow on any layer:

.. code-block:: text

   M3             1693486        577566           34.11%             0 /  0 /  0
   M5             1258087        337797           26.85%             0 /  0 /  0
   M7              839977         53878            6.41%             0 /  0 /  0
   Total          7490782       1384011           18.48%             0 /  0 /  0

The slices' clock pins after the tree, at SS and FF, with the slice's registers by the view's clock tree paths,
against the mean of the top's registers:

.. code-block:: text

   slow g_slice[0].u_slice clock pin 290.8 ps, internal 479.1 to 555.0, top register mean 533.8
   slow g_slice[5].u_slice clock pin 306.9 ps, internal 495.2 to 571.1, top register mean 533.8
   fast g_slice[0].u_slice clock pin 175.5 ps, internal 293.7 to 337.8, top register mean 336.1
   fast g_slice[5].u_slice clock pin 195.8 ps, internal 314.1 to 358.1, top register mean 336.1

The antenna check after global route finds nothing, as the kit's technology LEF has no antenna rules, and repair has
no diode to place (``GRT-0246 No diode with LEF class CORE ANTENNACELL found``).

Detailed route
--------------

Fill went in ahead of the router, and detailed routing of top-13 started from the global-route database. Its first
iteration took 20 minutes on six threads and 21 GB, and left the layout with 16,577 violations, against 10,240 for
the slice after its own first iteration:

.. code-block:: text

       Completing 20% with 1072 violations.
       elapsed time = 00:02:41, memory = 18518.90 (MB).
       ...
       Completing 100% with 12074 violations.
       elapsed time = 00:20:00, memory = 21085.34 (MB).
   [INFO DRT-0199]   Number of violations = 16577.

Most of them sit on M2 and M3, which also carry 421 of the 794 mm of wire, while M6 holds 11 mm:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    322      0    170      0     13      0      4      0
   EOL                  0      0    664      0    245      0     80      0     18      0      1      0      0
   Metal Spacing      187      0    356      0    781      0    149      0    190      0     70      0      0
   Recheck             10      0   2417      0   1568      0    435      0     71      0      2      0      0
   Short                0      1   1253     59   2209      9    106     22    115      0      4      0      3
   eolKeepOut           0      0   3903      0    697      0    350      0     85      0      8      0      0

The second iteration had brought them to 15,435 at a fifth of its work after six and a half minutes. The run was
stopped there, since it could not finish together with the final stage, the GDS and the views in the time left. The top therefore has no routed database from this run, and ``final.tcl``,
``mode_timing.tcl``, the GDS rule and the picture rule have not run. ``views.tcl`` was tried on the clock-tree
database in place of the final one, with placement parasitics (a fast Liberty view and the abstract), and both came
out. Global route gave M3 34% and M6 2% of their capacity with the same adjustment of 0.25 on every layer. A global
route alone from the clock-tree database (no repair, no crossing change) with adjustments of 0.6 on M2, 0.5 on M3
and 0.2 above took a third of the demand off M3 and a quarter off M2, moved it to M5 to M7, and still had no
overflow, for 1% more wire:

.. list-table::
   :header-rows: 1

   * - demand (global-route units)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - wire (mm)
   * - 0.25 on every layer (top-13)
     - 168,028
     - 577,566
     - 226,734
     - 337,797
     - 20,008
     - 53,878
     - 864.8
   * - 0.6 on M2, 0.5 on M3, 0.2 above
     - 128,372
     - 380,757
     - 251,807
     - 458,781
     - 46,149
     - 124,387
     - 874.5

Those adjustments are the next change to the global route stage, to be judged by the router's first iterations.
They are not in ``backend.tcl`` yet, and their effect on timing was not measured.

Top on the signed-off slice (top-14)
------------------------------------

The slice's outline grew by one row (121.392 x 133.920 um) when its RTL changed for sign-off, so the top was
synthesized and placed again on the views of slice-08 (RTL 985132e), with the stages of this record at eight
threads. The clock tree gave +0.6 ps of setup at SS and hold of +20.6 ps (SS) and +13.6 ps (FF), with 81 ps of
``core_clk`` skew.

Global route now reserves 60% of M2 and 50% of M3, from the layer usage of top-13, and keeps the crossing nets from
repair. It moved demand up from M2 and M3 as the trial above predicted, with no overflow on any layer:

.. list-table::
   :header-rows: 1

   * - layer
     - demand, 0.25 everywhere
     - demand, 0.6 on M2 and 0.5 on M3
   * - M2
     - 171,710
     - 126,320
   * - M3
     - 597,720
     - 409,607
   * - M4
     - 228,700
     - 260,876
   * - M5
     - 327,723
     - 464,831
   * - M6
     - 22,252
     - 52,661
   * - M7
     - 60,204
     - 112,235

Before repair setup read -70.6 ps at SS. After repair the top met setup and hold at both corners on global-route
parasitics (1,216 s):

.. code-block:: text

   6_grt: slow_setup_wns_ps 8.6
   slow_hold_wns_ps 27.6
   fast_hold_wns_ps 8.6
   bus_clk_slow_setup_ps 201.2
   core_clk_slow_latency_ps mean 553.1 min 503.7 max 597.5 skew 93.7
   core_clk_slow_port_register_offset_ps 44.4 ... (0 of 624 beyond 55.6)
   standard_cells 41252

Detailed route of top-14 ran at fourteen threads. With M2 and M3 reserved, its first iteration left 12,640
violations where top-13 left 16,577, and the router then converged the way the slice's does:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12640.
   [INFO DRT-0199]   Number of violations = 2329.
   [INFO DRT-0199]   Number of violations = 2075.
   [INFO DRT-0199]   Number of violations = 126.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 18.

The run was 40 minutes in and still working on the last 18 violations when the session ended, so it saved no
routed database, and the final stage, extraction, GDS and views of the top have still not run.

Top-14 routed: top-15
---------------------

The detailed route of top-14 had in fact saved its database just before that session ended: the router ended with
no violation after 3,132 s at fourteen threads (``7_route.log``), and check_antennas found nothing:

.. code-block:: text

       Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 09:09:22, elapsed time = 00:50:33, memory = 26952.86 (MB), peak = 32231.01 (MB)

The final stage, the GDS, the abstract and the three Liberty views then ran on it at four threads (top-15). On
extracted parasitics in the flow's constraints setup fell from +8.6 ps at global route to -42.7 ps, on seven
read-hold registers of the register port behind the class table's read multiplexer, whose crossing is bounded to
1 ns (+11.2 ps at global route); hold read -15.1 ps (SS) and -5.1 ps (FF) on chain inputs:

.. code-block:: text

   8_final: slow_setup_wns_ps -42.7
   slow_hold_wns_ps -15.1
   fast_hold_wns_ps -5.1
   core_clk_slow_setup_ps 6.6
   bus_clk_slow_setup_ps 172.1
   core_clk_slow_latency_ps mean 515.9 min 464.9 max 560.9 skew 96.0

The first sign-off run of the top (every check but drc, then drc and lvs in a run of their own) passed lvs and
every check whose open row it found empty, and failed two:

.. code-block:: text

   OPEN  electrical   6 of 13 items passed
        fail slew/func/SS: 87 pins over; worst crossing_buffer_6718818/A 0.6714 ns (at most 0.32)
        fail port_buffers: 157 ports meet logic with no buffer or pad between: bus_rst_n, core_rst_n, csr_addr[0], ...
   OPEN  slack        22 of 30 items passed
        fail setup/func/SS: -0.042671 ns, u_csr_port/hold_addr_q[3]$_DFFE_PP_/QN to u_csr_port/read_hold_q[2]$_SDFFCE_PP0P_/D
        fail hold/func/SS: -0.015739 ns, scan_in[118] to u_merge/g_queue[5].u_queue/g_entry[3].entry_q[0]$_DFF_P_/SI
        fail hold/shift/SS: -0.13615 ns, core_rst_n to u_core_reset/stage1$_DFF_P_/D
   PASS  lvs          (GDS metal and vias traced to the cells' pins; the kit has no LVS deck)

Their causes, read from the reports and the database, and the changes made for them:

- Slew: 39 of the 87 pins are the top's crossing buffers of the west slices' scan outputs. Each slice chain ends on
  a BUFx2 beside its last flop, which drove the wire across the slice to its outer edge and, at the top, 121 um of
  M7 back over the slice to the spine (up to 671 ps). The slice now drives each scan output with a BUFx12f at the
  pin. The other 48 pins are top nets that repair left just under the limit on global-route parasitics; the top's
  repair now keeps 15% of slew and 10% of load in reserve, as the slice's does.
- Port buffers: the top's placement took every synthesis buffer out and put none back at the register port, the
  resets, four stream handshakes and the chain ports that reach a slice directly. The placement stage now gives
  every signal port a buffer of its own, as the slice's does.
- Setup: the register port's crossing lost 54 ps between global route and extraction. The flow now bounds it to
  940 ps, 60 ps under the crossing's 1 ns.
- Hold: the shift mode times the reset pins at their synchronizers, which the flow's constraints did not, and it
  times the chain inputs against a reference register up to 15 ps earlier than the flow's. The flow now keeps the
  reset pins' hold checks and gives the chain inputs and reset pins 30 ps less minimum input delay.

An ECO stage on the routed database (``make eco-pukeko_cce``: extraction in a session of its own, then repair on
those parasitics, legalization of the new cells with every other cell locked, and a detailed route of the changed
nets and their neighbours' nets) repaired top-15 to no slew miss, +14.4 ps setup and +5.1 ps hold in the flow's
constraints with 187 hold buffers and 66 repair buffers. Its detailed route stopped each time with

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge/g_queue\[3\].u_queue/g_entry\[2\].entry_q\[3\]$_DFF_P_/D does not have access point

first with the changed nets alone rerouted, then with the nets of every cell within 1 um of a changed cell, then
with the new cells kept a site from their neighbours. The flop, its neighbours and all its nets were unchanged and
still routed in the ECO's database (read from ``7_eco_placed.odb``, which the stage now writes before routing). A
route-only session on that database with ``pin_access`` run first stopped on the same pin; one with that flop's
nets unrouted as well was stopped before its router began, to free memory for top-16's route, so it was not
judged. The stage is therefore not in the chain to the final database, and the fixes above went into the flow
instead.

Top on the current flow: top-16
-------------------------------

Top-16 is the top of the flow of commit 1bf375e, built from synthesis on the views of slice-10 with
``make gds-pukeko_cce views-pukeko_cce TOP_THREADS=10`` (every stage at ten threads). Placement buffered 438 ports.
Clock tree and global route met timing in the flow's constraints, which now carry the margins above:

.. code-block:: text

   5_cts: slow_setup_wns_ps 1.3    slow_hold_wns_ps 30.0   fast_hold_wns_ps 14.0   (290 s)
   6_grt: slow_setup_wns_ps 10.0   slow_hold_wns_ps 34.7   fast_hold_wns_ps 13.6   (785 s)

The detailed route ran all 64 iterations (5,260 s, 30 GB at its peak) and left one violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11978.
   [INFO DRT-0199]   Number of violations = 2273.
   [INFO DRT-0199]   Number of violations = 1909.
   [INFO DRT-0199]   Number of violations = 116.
   ...
   [INFO DRT-0199]   Number of violations = 1.
   violation type: Metal Spacing   srcs: net:net3016 net:VSS   bbox = (191.0520, 97.7090) - (191.0700, 97.7230) on Layer M3

Its whole sign-off run (``signoff run signoff/pukeko_cce.toml -j 12 --record``) passed every check but three:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 50 pins over; worst wire18575/A 0.5059 ns (at most 0.32), crossing_buffer_4918512/A 0.4771 ns (at most 0.32)
   OPEN  slack        28 of 30 items passed
        fail setup/func/SS: -0.00783 ns (at least 0), scan_in[36] to g_slice[2].u_slice/scan_in[4]
        fail output_setup/func/SS: -0.039649 ns (at least 0), g_slice[3].u_slice/scan_out[1] to scan_out[49]
   OPEN  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M3: 1 ...: VSS and net3016 at 191.061 97.716 um

Hold now passes in both modes at every corner, the register port's crossing has +54 ps against its 1 ns, and every
port has a buffer. The remaining slack and slew misses are on the chain ports: a chain port that reaches a slice
directly has its pin on the die edge beside that slice, and the new port buffer, which has no row there, was
legalized into the spine 126 um away, so its wires cross the slice twice:

.. code-block:: text

   scan_in_36_port_buffer (BUFx2_ASAP7_75t_R) at 126.036,263.79   A: port scan_in[36] at 0.0,263.856
                                                                   Y: g_slice[2].u_slice/scan_in[4] at 3.456,166.32
   scan_out_49_port_buffer (BUFx3_ASAP7_75t_R) at 193.752,256.77  Y: port scan_out[49] at 321.324,256.656

The next change is to put those ports' pins where their buffers can stand (the gaps between the slices, as the
top's own chains do) or to buffer them beside the slice edge; the crossing buffers' inputs (up to 477 ps) are the
rest of the slew misses. Flat timing reads the same ports as the worst paths (-119.2 ps at scan_in[36]).

What was not done or not checked
--------------------------------

- Detailed route did not finish (see above), so there is no router violation count, extracted timing, GDS, Liberty
  view or picture of the routed top yet.
- The top has not been run through ``signoff``. Flat timing across the slices and the top was not run either, so
  every top figure times the slices by their Liberty views, and the slices' figures are their own run's.
- The row taps drive the slices alone. The spine's own flops hang on the tree builder's register tree, which is
  balanced to the slices' registers at the root, and ``bus_clk``'s two clusters are the builder's H-tree over the
  two bands rather than a structure of our own.
- The trunk balance reads the slow corner. At FF the slices' registers come 0 to 22 ps after the top's mean.
- ``constraints/pukeko_cce.common.sdc`` sets the driving cell together with the loads, derates and chain map, so
  the Liberty views are written from ``flow/pukeko_cce/view.sdc``, which repeats everything of the functional
  mode except the driving cell. A view file among the constraints would keep the two from drifting apart.
- Static IR drop of the top was not measured.

Edge strips: top-17
-------------------

Top-17 (flow of commit 412d67b, same RTL and slice views) gives the top rows of its own along the die's west and
east edges, between the die edge and the slices' outer edges: 2.376 um on the west and 3.672 um on the east, each
with a VDD and VSS pair of M7 straps, since the strips are narrower than the strap pitch. The core now spans the
die's width, and the column keep-outs start a halo away from the slices' outer edges. The port buffer of a chain
port that meets a slice now stands beside its pin:

.. code-block:: text

   top-16  scan_in_36_port_buffer at (126.036, 263.790)   pin at (0.000, 263.856), slice pin at (3.456, 263.856)
   top-17  scan_in_36_port_buffer at (  0.108, 263.790)

The crossing buffers moved the same way. In top-16 each stood at the spine's edge level with its slice pin, so the
slice's scan output drove the whole detour through the nearest channel (crossing_net_4918512: 45 um of M3, 127 um
of M4 and 44 um of M5, 4.5 kOhm and 54 fF, 466 ps of slew at the buffer). Each now stands in the strip at the height
of its port's channel or band, and drives the channel itself. The top's repair also keeps 25% of slew in reserve
in place of 15%, as the slice does.

Global route met the flow's constraints as top-16 did, with no overflow:

.. code-block:: text

   6_grt: slow_setup_wns_ps 10.5   slow_hold_wns_ps 34.3   fast_hold_wns_ps 10.8

Retried ECO route
-----------------

The ECO stage now writes ``7_eco_placed.odb`` and routes it in a stage of its own. When the router stops on a pin
without an access point (DRT-1231), the pin goes on a list and the next try takes up the wires of every net of that
pin's cell, keeping their guides. On top-15's ECO database (four threads) the first try stopped on the same flop as
before, and the second went past that point and was in its third iteration when it was stopped:

.. code-block:: text

   try 1: no access point on u_merge/g_queue\[3\].u_queue/g_entry\[2\].entry_q\[3\]$_DFF_P_/D
   eco route: 5 more nets unrouted
       Completing 80% with 729 violations.     (third iteration)

It was stopped to leave memory to top-17's route, so its end was not seen, and the stage is still not in the
chain to the final database.
