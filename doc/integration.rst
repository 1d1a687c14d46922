Integration notes
=================

Pukeko-CCE is delivered as one hard macro, ``pukeko_cce``, of 326.592 x 466.560 um at this commit (321.408 x 466.560
um in release 1.0). It holds six copies of the hardened flow-state slice ``cce_slice`` (124.416 x 134.460 um at this
commit, 121.392 x 133.920 um in release 1.0) in two columns beside a north-south spine. The dispatch, the class table,
the merge, the register port and the two stages of the receive bus sit in the spine and in bands along the south and
north edges. Both levels come in two revisions, the base and the ECO revision with the immediate decrease, and the
chip takes one of them.

Figures on this page name the run that made them, as the run table does. The latest are from the make signoff of
commit fe0188c: slice-19 and its ECO revision slice-19 ECO, which is slice-19 patched on its routed database, inside
top-28. This layout carries the RTL of commit 2cabd08, which orders sends against waiting replies of their flow;
the views of release 1.0 (commit 99e39c5, slice-17 inside top-25) do not. The release notes give what is signed off.
Older figures name slice-13 and top-21e, whose sign-off runs are those of commit 77bede1 for the slices and commit
8465ea0 for the top.

Placement and pins
------------------

The macro sits in the receive datapath with the MAC to its south and the packet buffer and transmit scheduler to its
north. Pins on the south and north edges are on M5, and pins on the west and east edges on M4. The macro routes on
M1 to M7, its abstract blocks M1 to M7 over the whole outline, and its supply pins are its M7 straps. Chip routing
may cross the macro above M7 only.

Ports
-----

The full port list is in the interface document. The groups are:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - bits in, out
     - edge
     - clock
   * - send streams
     - ``snd0_*``, ``snd1_*``
     - 98, 2
     - south
     - ``core_clk``
   * - reply streams
     - ``rpl0_*``, ``rpl1_*``
     - 130, 2
     - south
     - ``core_clk``
   * - window updates
     - ``wup0_*``, ``wup1_*``
     - 2, 66
     - north
     - ``core_clk``
   * - receive bus
     - ``bus_in``, ``bus_out``
     - 528, 528
     - ``bus_in`` south, ``bus_out`` north
     - ``bus_clk``
   * - register port
     - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``, ``csr_ack``, ``csr_rdata``
     - 44, 33
     - west
     - ``csr_clk``
   * - clocks and resets
     - ``core_clk``, ``bus_clk``, ``core_rst_n``, ``bus_rst_n``
     - 4, 0
     - south, at the foot of the spine
     - their own
   * - register clock and reset
     - ``csr_clk``, ``csr_rst_n``
     - 2, 0
     - west
     - their own
   * - test controls
     - ``scan_en``, ``test_mode``
     - 2, 0
     - south
     - static in functional use
   * - scan chains
     - ``scan_in``, ``scan_out``
     - 124, 124
     - ``scan_in`` west, ``scan_out`` east
     - the chain's own clock

The send streams wait on the window-update streams. While the scheduler holds ``wup0_ready`` and ``wup1_ready`` at
0, a send whose flow still has a reply waiting in the block is held, and with it every send behind it, so
``snd0_ready`` and ``snd1_ready`` can stay 0 until the updates move again. The scheduler must therefore take window
updates without waiting for the transmit path's sends to be accepted.

Clocks
------

The three clocks are asynchronous to each other and need no balancing against each other or against the chip's
other clocks. In scan shift every clock runs at 100 MHz.

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - setup uncertainty
     - hold uncertainty
     - logic
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 33 ps
     - 8 ps
     - slices, dispatch, class table, merge, counters
   * - ``bus_clk``
     - 1.000 ns
     - 10 ns
     - 30 ps
     - 8 ps
     - the two stages of the receive bus
   * - ``csr_clk``
     - 10 ns
     - 10 ns
     - 33 ps
     - 8 ps
     - register port

Each clock's insertion delay from its pin to the registers is in the Liberty views as the pin's
``min_clock_tree_path`` and ``max_clock_tree_path``. The chip's tree balances against the top's figures. The slice's
figures are what the top's own tree was balanced against, and ``make check-clock-skew`` found the slices' registers
+29.2 to +37.1 ps from the top's port-side registers in top-28 at SS, against a limit of 55.6 ps. Rising edges, in
ps, printed by ``flow/common/insertion_delays.py`` from the hand-off views of the make signoff of commit fe0188c
(slice-19 and top-28):

.. list-table::
   :header-rows: 1

   * - view
     - clock
     - SS min, max
     - TT min, max
     - FF min, max
   * - ``pukeko_cce_*.lib`` of top-28
     - ``core_clk``
     - 435.5, 551.9
     - 337.4, 435.2
     - 283.1, 371.8
   * - ``pukeko_cce_*.lib`` of top-28
     - ``bus_clk``
     - 149.5, 189.7
     - 120.5, 158.1
     - 104.1, 141.9
   * - ``pukeko_cce_*.lib`` of top-28
     - ``csr_clk``
     - 64.2, 72.1
     - 52.5, 58.3
     - 45.4, 50.1
   * - ``cce_slice_*.lib`` of slice-19
     - ``core_clk``
     - 184.6, 258.9
     - 140.1, 194.4
     - 115.0, 160.4
   * - ``cce_slice_*.lib`` of slice-19 ECO
     - ``core_clk``
     - 185.1, 259.5
     - 140.5, 194.7
     - 115.3, 160.8

The top's views of the ECO revision, written with the ECO slice's views, give the same figures as top-28's.

The top's ``core_clk`` minimum is not a register. The timing-model writer takes the six slices' clock pins as sinks
and does not add the slice's own insertion delay behind them, so the minimum is the arrival at the earliest slice
clock pin. A probe on top-23's final database (extracted parasitics, midpoint of the early and late arrivals at SS)
found the slices' clock pins at 248 to 278 ps and the top's earliest register at 465 ps, with the slices' own
registers a further 186 to 263 ps behind their pins. A chip tree that balances against the view's minimum would
therefore see the block's registers about 200 ps later than that figure at SS. The maximum is a register. In top-28's
views the minimum at SS is 435.5 ps, between the slices' clock pins (309 to 321 ps in the flow's final report) and the
top's earliest register (478.6 ps); which sink the writer took there was not traced. This stands open: the view
should carry the registers' minimum.

Port budgets
------------

A budget is the time outside the block. It is counted from the mean arrival of the port's clock at the block's own
registers, which the constraints take as the clock pin of the register nearest that mean, so the block meets the
budget with the rest of the period less uncertainty. Every port's minimum delay is 0 for hold. At the chip boundary
inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs see 4 fF.

.. list-table::
   :header-rows: 1

   * - boundary
     - ports
     - clock
     - input budget
     - output budget
   * - chip to ``pukeko_cce``
     - send and reply data and valid, their readies
     - ``core_clk``
     - 445 ps
     - 445 ps
   * - chip to ``pukeko_cce``
     - window-update data and valid, their readies
     - ``core_clk``
     - 555 ps
     - 555 ps
   * - chip to ``pukeko_cce``
     - ``bus_in``, ``bus_out``
     - ``bus_clk``
     - 450 ps
     - 450 ps
   * - chip to ``pukeko_cce``
     - register port
     - ``csr_clk``
     - 4.5 ns
     - 4.5 ns
   * - chip to ``pukeko_cce``
     - scan ports in functional mode
     - the chain's clock
     - 40% of its period
     - 40% of its period
   * - chip to ``pukeko_cce``
     - every port in scan shift
     - its domain's clock
     - 4 ns
     - 4 ns
   * - ``pukeko_cce`` to ``cce_slice``
     - every slice port
     - ``core_clk``
     - 444 ps (4 ns in shift)
     - 444 ps (4 ns in shift)

The slice boundary gives each side 40% of the period, since every slice port meets a register in the spine's row
across a short wire. The other 20% covers uncertainty and the difference between the clock arrivals of the two
levels. The reset pins carry a delay of 0 against their own clock only to mark their domain, since every functional
path from a reset pin ends at its synchronizer.

Resets
------

Each reset is active low and asynchronous to every clock, and is synchronized in its own domain. The domain's clock
must run for at least 4 cycles while its reset is low. Counted from the first rising edge that samples the pin's new
level, the domain's ports close at the third edge after the pin falls, its registers clear from the fourth, and after
the pin rises its registers leave reset at the third edge and its ports open at the fourth at the earliest. The
slices' registers take the core reset two edges later than the top's. No port takes a transfer while the logic behind
it is in reset, and a transfer taken before the ports close is lost in the reset like any other accepted transfer.

.. list-table::
   :header-rows: 1

   * - reset
     - at the ports
   * - ``core_rst_n``
     - Every ready of the send and reply streams and both window-update valids are 0. After release the slices
       initialize their memories for 256 cycles, and the stream ports open about 270 cycles after release. A register
       access that arrives meanwhile waits and completes afterwards. An access in progress when the pin falls
       completes before the reset or is done again after initialization, and which of the two is free. Flow state,
       class table, staging register and counters return to their reset values.
   * - ``bus_rst_n``
     - ``bus_out`` is 0 from the fourth edge after the pin falls. It carries data again from the fifth edge after the
       pin rises, starting with the ``bus_in`` of the cycle that ends at the fourth. Nothing else changes.
   * - ``csr_rst_n``
     - ``csr_ack`` is 0 and an access in progress is abandoned, so the master must start it again. A request still
       up when the port opens is taken as a new access, so a write that the core had already done is done again. A
       class write that the core domain had already taken stays done. Flow state, class table and counters are not
       touched.

In test mode (``test_mode`` = 1) the three resets come straight from their pins, past the synchronizers. Every
register resets synchronously, so a reset pin then acts at the next rising edge of its clock, on the registers and on
the port gate alike. The slices' registers take the core reset two edges later, since it is registered once in their
row and once in the slice.

Slice input slew
----------------

Every data and control input pin of ``cce_slice`` carries a ``max_transition`` of 240 ps in the slice's Liberty
views, and its clock pin ``core_clk`` one of 80 ps. These are the input transitions at which the slice's own
constraints close it, so the top's repair and sign-off hold the nets into each slice to what the slice was timed
with. The data and control pins keep a quarter of the kit's 320 ps below the limit for the wire to the first cell.
The clock pin's 80 ps lies above the kit's 60 ps clock limit, which holds at the typical corner, because the top's
trunk taps reach the slices' clock pins at 56 to 62 ps at the slow corner (top-21e). The top's repair works with its
25% slew reserve, so it takes a net into a slice data pin to about 180 ps. The chip sees none of these pins, since
the slices sit inside the top's macro.

The slice views of slice-17 carry these limits (on 448 pins), and the top's sign-off judged the top's nets into
the slices against them. The top's own views carry no ``max_transition`` on their pins.

Output port slew
----------------

Sign-off judges slew at cell pins against the Liberty limits, and the top's output ports carry no limit of their own,
so nothing holds the edge that leaves the macro. A probe on top-23's final database (flow constraints, extracted
parasitics, slow corner, the flow's port loads) found 12 output ports over the kit's 320 ps: the worst are
``scan_out[106]`` at 401 ps, ``bus_out[487]`` at 398 ps, ``scan_out[108]`` at 395 ps and ``bus_out[471]`` at 391 ps.
The chain outputs of the top's own chains and some receive-bus outputs are driven from the spine across a slice
column to the east or west edge. The chip's first cell on these nets should expect edges of up to about 400 ps at SS
until the top's repair holds its output ports to a limit; this stands open.

The receive bus inputs ``bus_in`` have no port buffer of their own. On top-24 the net from ``bus_in[451]`` ran
152 um from its pin on the south edge to its first repeater, driven by the ``BUFx4_ASAP7_75t_R`` that the constraints
assume at the chip boundary, and reached 321.9 ps at SS at that repeater, one of that run's two sign-off misses. On
top-25 the ECO repaired every pin within 10% of its limit (15 nets) and sign-off found no pin over 320 ps, but these
nets still hang on the chip's driver: a driver weaker than that cell gives slower edges there.

Revisions
---------

The base revision decreases a window at most once per round trip. The ECO revision adds one case ahead of the others
in the window unit: when a reply's delay exceeds twice its class target, the window decreases at once by the class's
maximum factor ``fmax``, and the decrease counts as usual, whatever the gradient and the once-per-round-trip guard
say. The specification gives the case exactly under "Reply processing".

In the RTL the case is the parameter ``ECO_DECREASE`` of ``cce_slice``, 0 in the base revision. ``make eco-sources``
writes the ECO revision's RTL, bench and cases into ``build/eco/src/`` with the patches of ``eco/``, which set the
parameter to 1 and nothing else in the RTL. In the layout the revision is chosen by taking one of the two hand-off
folders of each level. Both revisions have the same outline, pins and abstract, and the ECO top is the base top's
layout byte for byte (``make check-top-eco-frozen``), so only the slices' contents and the timing views differ. The
registers read the same in both revisions, so software cannot tell them apart.

The ECO was made as a script on slice-19's routed database with every base cell locked. Its list of cells
(``eco_cells.txt``) gives 128 cells added and 16 resized, the ECO's timing stage swapping them to SLVT in place, with
none moved or taken out; the same list holds in each of the six slice copies. The top itself has no changed cell.

.. list-table::
   :header-rows: 1

   * - run
     - sign-off verdict
     - setup WNS at SS, func
     - hold WNS at FF, func
   * - slice-19
     - SIGNOFF PASS, 27 checks
     - +43.0 ps
     - +9.0 ps
   * - slice-19 ECO
     - SIGNOFF PASS, 29 checks
     - +42.5 ps
     - +9.7 ps
   * - top-28
     - SIGNOFF PASS, 28 checks
     - +24.8 ps
     - +3.8 ps
   * - top-28 with slice-19 ECO
     - SIGNOFF PASS, 29 checks
     - +24.8 ps
     - +3.8 ps

The figures and verdicts are those of the make signoff of commit fe0188c; the release runs of that build are given in
the release notes.

Scan chains
-----------

Every flop except the reset synchronizers is on a scan chain of at most 400 flops, and no chain mixes clock domains.
The chain inputs are on the west edge and the outputs on the east edge. ``make check-scan-shift`` traces the chain
map from the final netlists and flushes every chain in simulation, and ``make check-scan-shift-eco`` does the same
with the ECO slice. On slice-19, slice-19 ECO and top-28 they found:

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - domain
     - chains
     - flops a chain, base
     - flops a chain, ECO
   * - 16s to 16s + 15, for slice s from 0 to 5
     - ``core_clk``, through slice s
     - 96
     - 374 to 375
     - 374 to 376
   * - 96 to 119
     - ``core_clk``, top
     - 24
     - 278 to 279
     - 278 to 279
   * - 120 to 122
     - ``bus_clk``
     - 3
     - 352
     - 352
   * - 123
     - ``csr_clk``
     - 1
     - 79
     - 79

A slice alone has 16 chains on its ``scan_in`` and ``scan_out`` bits 0 to 15. ASAP7's scan flop has only an
inverted output, so a chain inverts its data when it holds an odd number of inversions, and the check prints
whether each chain inverts. Shifting takes ``scan_en`` = 1 and ``test_mode`` = 1, and ``scan_en`` also opens every
clock gate.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the top's M7 straps, 0.288 um wide and alternating every 2.72 um over the
whole die. Inside, the M7 straps land on each slice's M6 straps, which are the slice's own supply pins. The static
IR-drop limit of 3% of the supply per rail is shared out as 1.5% inside the slice and 1.5% in the top grid, since
the two drops add. Both are analysed with an ideal supply at the top's M7 pins, so the chip's own grid down to those
pins is not in the figures.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - slice
     - 1.5%
     - 0.97%
     - 1.06%
     - slice-19 sign-off
   * - top
     - 1.5%
     - 0.48%
     - 0.47%
     - top-28 sign-off
   * - sum
     - 3%
     - 1.45%
     - 1.53%
     - ``make check-ir-drop``

The sign-off's power on the bench's sustained workload at TT is 36.0 mW for a slice (slice-19) and 237.4 mW for the
whole macro with its six slices (top-28).

Estimates
---------

Some figures rest on models rather than characterized data, and we mark them as estimates:

- The SRAMs (``fakeram_256x128`` and ``fakeregfile_128x64``) have typical-only timing views, which every corner
  uses. Their arcs carry a derate of 10%, twice the standard cells' 5%, and every path through an SRAM is an
  estimate. These paths lie inside the slice and reach the top only through the slice's Liberty views.
- The power and the IR drop take each 256x128 SRAM at 2.5 mW and each 128x64 register file at 1.2 mW, as given
  values, beside what their Liberty models state.
- The activity for power comes from a simulation without cell delays, so glitch power is left out.
- The top's sign-off times the slices through their Liberty views. ``make check-flat-timing`` times both levels flat
  on slice-19 and top-28, with setup +24.8 ps (func) and +124.6 ps (shift) at SS and hold +3.8 ps (func) and +4.6
  ps (shift) at FF, the same worst setup and hold as the top's sign-off. Across the slice boundary the worst hold
  path keeps +8.8 ps (the merge's credit return into slice 3) and the worst setup path +93.4 ps (func).

Software
--------

A class is programmed by writing its words 0, 1, 2 and 3 in that order. The entry changes in one step on the write of
word 3, so classes can be changed while traffic runs. The block keeps flows 0 to 1,535. Sends and replies for higher
flows are accepted and counted as drops on their stream. After a core reset, software can poll ``STATUS`` or simply
issue its first register access, which completes once the core is ready.

Hand-off
--------

``make handoff`` collects the views of both levels in both revisions into ``build/handoff/`` (the variable
``HANDOFF_OUT`` moves it), from the levels' build folders and their sign-off runs. It builds none of the levels and
writes only the delay files itself.
``make signoff`` runs it at its end. It fails when any input is missing or empty, and ``make handoff-fault`` shows
that with the list of ECO cells pointed at a file that does not exist. Nothing of the folder is committed.

.. list-table::
   :header-rows: 1

   * - corner
     - name in the files
     - process, supply, temperature
   * - SS
     - ``slow``
     - slow, 0.63 V, 100 C
   * - TT
     - ``typical``
     - typical, 0.70 V, 25 C
   * - FF
     - ``fast``
     - fast, 0.77 V, 0 C

Sign-off times setup and hold in both modes at all three corners, and takes power and clock slew at TT. The SRAM
views are typical only at every corner.

Each level has a folder of its own, ``cce_slice``, ``cce_slice_eco``, ``pukeko_cce`` and ``pukeko_cce_eco``, in
which DESIGN is ``cce_slice`` or ``pukeko_cce``:

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``DESIGN.gds``
     - layout
     - the flow's GDS stage
   * - ``DESIGN.lef``
     - abstract
     - the flow's view stage
   * - ``DESIGN_slow.lib``, ``DESIGN_typical.lib``, ``DESIGN_fast.lib``
     - Liberty at SS, TT and FF, with the level's own insertion delay
     - the flow's view stage, one corner to a session
   * - ``DESIGN.v``, ``DESIGN_pg.v``
     - final netlist, and the same with supply pins
     - the flow's final stage
   * - ``DESIGN_slow.spef``, ``DESIGN_typical.spef``, ``DESIGN_fast.spef``
     - parasitics at each corner
     - the sign-off's extraction
   * - ``DESIGN_slow.sdf``, ``DESIGN_typical.sdf``, ``DESIGN_fast.sdf``
     - delays at each corner in the functional mode
     - ``flow/common/write_sdf.tcl``, one corner to a session
   * - ``sdc/``
     - the SDC of each mode and every file it sources
     - the repository as checked out
   * - ``timing_summary.csv``
     - setup and hold WNS and TNS and the worst path of each mode and corner
     - the sign-off's timing reports
   * - ``eco_cells.txt`` (ECO folders)
     - the cells that the ECO added, resized, moved or took out
     - ``make eco-cells-cce_slice``

The top's ECO folder holds copies of the base top's layout files, since its layout is the base top's, while its
Liberty views and delays are its own, written with the ECO slice's views. Its ``eco_cells.txt`` is the slice's list,
which applies to every slice copy.

The sign-off extracts parasitics once with its rule deck and times every corner on them, so the three SPEF files of a
level hold the same extraction. The flow's own extraction (``final.spef`` of each build folder) is not handed over.
Each SDF is written from the level's final database with that corner's Liberty views (the top with the slice's view
of the same revision), the SPEF as handed over and the functional mode's SDC.

The SDC files keep the paths under which they source each other, so they are read with ``sdc/`` as the working
folder. They also source the sign-off command's clock-arrival helper by its installed path, ``/opt/signoff/sdc.tcl``,
and ``sdc/opt/signoff/sdc.tcl`` is a copy of it.

``timing_summary.csv`` takes each mode and corner from the sign-off's own report ``timing/MODE/CORNER/sta.tsv``. WNS
is the sign-off's worst slack, TNS is the sum of the negative endpoint slacks in the same report, and the worst path
is the endpoint with the least slack and its startpoint. Slacks are in ns, and the level's sign-off verdict is in
every row.

``MANIFEST.csv`` lists every file with its level, kind, corner, mode, size and sha256, the file it came from, the
repository commit (``git rev-parse HEAD``) and whether the checkout had changes (``git status --porcelain``), and
the log of the stage that made it with its date, or the source's date where no log exists. Its last column compares
each source with the checksums that the level's sign-off report records of the files it read: ``same``, ``changed``
since the sign-off run, or ``-`` where the sign-off did not read that file.

The target was run twice with ``HANDOFF_OUT`` outside the build folder, on the build folders of slice-13, slice-13 ECO
and top-21e and their sign-off runs. Each run collected 82 files (2.04 GB) in five to seven minutes at two threads.
The manifest marked the GDS of every level, the top's mode SDC and the databases behind the SDF of the base slice,
the ECO slice and the base top as ``same``. The slice's mode SDC came out ``changed``, since the slice's input slew
constraints were added after its sign-off run. ``make handoff-fault`` stopped on the missing list as intended. At
the end of the make signoff of commit 0e7bf5a, which release 1.0 comes from, it collected 80 files of 4 levels
(2.04 GB); its manifest marks 24 sources ``same`` as their sign-off read them and none ``changed``, and is printed
with the timing summaries in the run records (hand-off of commit 0e7bf5a).
