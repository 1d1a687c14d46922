Integration notes
=================

Pukeko-CCE is delivered as one hard macro, ``pukeko_cce``, with six copies of the hardened slice ``cce_slice`` inside.
This page gives what chip integration needs beyond the port list of the interface document.

Placement and edges
-------------------

The macro is a rectangle with its streams and the receive bus entering on the south edge and leaving on the north
edge, so it sits in the receive datapath with the MAC to its south and the packet buffer and transmit scheduler to its
north. The register port, ``csr_clk`` and ``csr_rst_n`` are on the west edge, and ``scan_in`` and ``scan_out`` on the
west and east edges. The macro routes on M1 to M7 and its supply pins are its M7 straps. Chip routing may cross the
macro above M7 only.

Clocks and resets
-----------------

The three clocks are asynchronous to each other and need no balancing against each other or against the chip's
other clocks. Port budgets are counted from the mean clock arrival at the macro's port registers, so the chip's clock
tree should deliver each clock to the macro's clock pin with its own insertion delay accounted for in the budgets
below.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input budget
     - output budget
   * - send and reply streams
     - ``core_clk``, 1.111 ns
     - 445 ps
     - 445 ps
   * - window updates
     - ``core_clk``
     - 555 ps
     - 555 ps
   * - ``bus_in``, ``bus_out``
     - ``bus_clk``, 1.000 ns
     - 450 ps
     - 450 ps
   * - register port
     - ``csr_clk``, 10 ns
     - 4.5 ns
     - 4.5 ns

Each budget is the time outside the macro, so the macro meets it with the rest of the period less uncertainty.
Inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 4 fF load.

The resets may be asserted and released at any time, each alone or together, as long as the domain's clock runs for
at least four cycles while the reset is low. After a core reset the stream ports stay closed for about 270 cycles
while the slices initialize their memories. Software can poll ``STATUS`` or simply issue its first register access,
which completes once the core is ready.

Software
--------

A class is programmed by writing its words 0, 1, 2 and 3 in that order. The entry changes in one step on the write of
word 3, so classes can be changed while traffic runs. The block keeps flows 0 to 1,535. Sends and replies for higher
flows are accepted and counted as drops on their stream.

Test
----

In test mode (``test_mode`` = 1) the three resets come straight from their pins. Every flop except the reset
synchronizers is on a scan chain of at most 400 flops, and no chain mixes clock domains. Each slice has 16 chains
on its own ``scan_in`` and ``scan_out`` bits, and the top has its own chains for each clock domain. ASAP7's scan flop
has only an inverted output, so a chain inverts its data for an odd number of flops. ``make check-scan-shift`` traces
the chain map (port bit, length and inversion) from the final netlists and flushes every chain in simulation.

Power
-----

The static IR-drop limit of 3% of the supply is shared out as 1.5% inside each slice and 1.5% in the top grid, since
the two drops add. Each 256x128 SRAM is taken at 2.5 mW and each 128x64 register file at 1.2 mW, on top of the logic's
power from the workload simulation.

Hand-off views
--------------

Each revision (base and ECO) of each level is handed over as GDS, abstract LEF, Liberty at the slow, typical and fast
corners, the gate netlist, SPEF and the SDC of each mode. ``make final-views-cce_slice`` writes the slice's into
``build/cce_slice/`` (``cce_slice.gds``, ``cce_slice.lef``, ``cce_slice_slow.lib``, ``cce_slice_typical.lib``,
``cce_slice_fast.lib``, ``final.v``, ``final.spef``), and ``make gds-pukeko_cce views-pukeko_cce`` the top's into
``build/pukeko_cce/``. The SDC of each mode is in ``constraints/``.

The ECO revision is the base layout with the immediate decrease patched into the slice. ``make views-cce_slice_eco``
writes the patched slice's views into ``build/cce_slice_eco/`` under the same names, and its abstract must equal the
base slice's, since outline and pins are frozen. The top's layout, netlist and abstract are the base revision's,
and ``make gds-pukeko_cce_eco`` streams its GDS with the patched slice into ``build/pukeko_cce_eco/final.gds``.
``make views-pukeko_cce_eco`` writes the top's Liberty views again with the patched slice's views into the same
folder, beside a copy of the base abstract. ``make eco-cells-cce_slice`` lists every cell that the ECO added,
resized, moved or took out of the slice (``build/cce_slice_eco/eco_cells.txt``), and the top has none. The README
gives the sign-off state of each revision.
