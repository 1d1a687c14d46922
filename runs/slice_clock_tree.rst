Slice clock tree: SRAM clocks and hold buffers
==============================================

The first tree (slice-04, on the placed database of slice-03) took the nine SRAM clock pins
off ``core_clk`` before ``clock_tree_synthesis`` and hung each of them afterwards on the
nearest ungated leaf net of the register tree. There are only 19 such leaves for 294 ungated
flops, so the SRAMs landed 38 to 64 um from their leaf buffer, five pins on one net. The ring
SRAM clock then arrived 250 ps after the registers with a 406 ps slew, and every loop path
that starts at a ring's read data lost that much:

.. code-block:: text

   476.73 source latency g_ring[0].u_ring_ram/u_sram/rclk ^
  -222.73 target latency u_recurrence/u_filter/delay_i2[13]$_DFF_P_/CLK ^
    0* | ... | -237.520 | -3066.6 | -24936.7 | 944 | u_recurrence/u_window/excess_low_i2\[21\]$_DFF_P_/D

The same late clock widened the hold window of every SRAM input. Hold repair stopped at the
stock limit of 20% of the cell count with 8,628 buffers and -12.7 ps left
(``RSZ-0060 Max buffer count reached``).

In slice-05 each SRAM gets a ``BUFx12f`` of its own, placed beside its clock pins just outside
the keep-out and fed one level above the nearest ungated leaf. The SRAM clocks now arrive with
the registers (mean 260 ps at SS, 51 ps between the earliest and latest register). Every SRAM
input still needs its 50 ps of hold at each corner, about four buffers, so hold repair may now
use 40% of the cell count, and the hold margin is 15 ps. It inserted 7,502 buffers and met
hold at both corners.

The flow SDC leaves ``scan_en`` free, so that the shift paths get their hold repair. At the
functional period its setup to the 5,600 scan enables and the clock gates' test enables read
-112 ps and took the first setup repair. Neither sign-off mode has that path (``scan_en`` is
held at 0 in func and times at 10 ns in shift), so the stages after placement drop the setup
check from ``scan_en`` and ``test_mode`` and keep their hold check.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clocks
     - WNS SS before repair (ps)
     - WNS SS after (ps)
     - hold SS / FF (ps)
     - hold buffers
   * - slice-04
     - shared leaf net
     - -237.5
     - not reached
     - -12.7 at stop
     - 8,628, stopped
   * - slice-05
     - own buffer, one level above the leaf
     - -112.5
     - -54.1
     - +33.3 / +14.6
     - 7,502

Setup after the tree is 23 ps worse than after placement, all of it on the recurrence's
``update_window`` bits. The launch and capture flops sit behind different clock gates
(``u_gate_i4`` and ``u_gate_i5``), so the 5% clock derate covers most of the two branches and
CRPR gives back only 19 to 21 ps. At global route (slice-05) the same paths read -108.9 ps
before repair and -95.5 ps after it. Usage was 36% on M2 and M3 and under 15% above, with no
overflow, so the loss comes from the routed lengths and layers of a 50-cell path and not from
congestion. The restructured recurrence (134de39) was placed and routed next as slice-06.
